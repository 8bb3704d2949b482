// Read buses that run past every bank. Each bank puts its corrected row onto
// the A, B, C or spill bus through a multiplexer at its own position, and the
// buses are registered at E5 midway along the middle channel.
module trc_port_chain
  import trc_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // corrected rows of the banks at E4
  input  logic [ROW_BITS-1:0]  row_data [NUM_BANKS],
  input  logic [WORDS-1:0]     row_uerr [NUM_BANKS],
  input  row_tag_t             row_tag [NUM_BANKS],

  // spill halves of the banks
  input  logic                 spill_valid [NUM_BANKS],
  input  logic                 spill_hi [NUM_BANKS],
  input  logic [ROW_W-1:0]     spill_row [NUM_BANKS],
  input  logic [HALF_BITS-1:0] spill_data [NUM_BANKS],
  input  logic [3:0]           spill_poison [NUM_BANKS],

  // A, B and C rows at E5
  output logic                 port_valid [3],
  output logic [ROW_W-1:0]     port_row [3],
  output logic [ROW_BITS-1:0]  port_data [3],
  output logic                 port_uerr [3],

  // spill halves toward the writeback buffer
  output logic                 spill_out_valid,
  output logic                 spill_out_hi,
  output logic [ROW_W-1:0]     spill_out_row,
  output logic [HALF_BITS-1:0] spill_out_data,
  output logic [3:0]           spill_out_poison
);

  localparam int PORTS = 3;

  logic                 spill_bus_valid;
  logic                 spill_bus_hi;
  logic [ROW_W-1:0]     spill_bus_row;
  logic [HALF_BITS-1:0] spill_bus_data;
  logic [3:0]           spill_bus_poison;
  logic                 spill_gclk;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic                bus_valid;
    logic [ROW_W-1:0]    bus_row;
    logic [ROW_BITS-1:0] bus_data;
    logic [WORDS-1:0]    bus_uerr;
    logic                port_gclk;
    logic                valid_e5;
    logic [ROW_W-1:0]    row_e5;
    logic [ROW_BITS-1:0] data_e5;
    logic                uerr_e5;

    // Bus from bank 0 to the last bank. The scheduler gives a port at most
    // one bank per cycle, so each bank joins the bus with an AND-OR.
    always_comb begin
      bus_valid = 1'b0;
      bus_row = '0;
      bus_data = '0;
      bus_uerr = '0;
      for (int k = 0; k < NUM_BANKS; k++) begin
        if (row_tag[k].valid && row_tag[k].port == port_t'(p)) begin
          bus_valid = 1'b1;
          bus_row = bus_row | row_tag[k].row;
          bus_data = bus_data | row_data[k];
          bus_uerr = bus_uerr | row_uerr[k];
        end
      end
    end

    // E5 register, the row label reset so that it is never unknown
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_e5 <= 1'b0;
        row_e5 <= '0;
        uerr_e5 <= 1'b0;
      end else begin
        valid_e5 <= bus_valid;
        if (bus_valid) begin
          row_e5 <= bus_row;
          uerr_e5 <= |bus_uerr;
        end
      end
    end

    trc_clock_gate u_port_gate (
      .clk         (clk),
      .enable      (bus_valid),
      .test_enable (scan_en),
      .gclk        (port_gclk)
    );

    always_ff @(posedge port_gclk) begin
      data_e5 <= bus_data;
    end

    assign port_valid[p] = valid_e5;
    assign port_row[p] = row_e5;
    assign port_data[p] = data_e5;
    assign port_uerr[p] = uerr_e5;
  end

  // spill bus, at most one bank at a time
  always_comb begin
    spill_bus_valid = 1'b0;
    spill_bus_hi = 1'b0;
    spill_bus_row = '0;
    spill_bus_data = '0;
    spill_bus_poison = '0;
    for (int k = 0; k < NUM_BANKS; k++) begin
      if (spill_valid[k]) begin
        spill_bus_valid = 1'b1;
        spill_bus_hi = spill_bus_hi | spill_hi[k];
        spill_bus_row = spill_bus_row | spill_row[k];
        spill_bus_data = spill_bus_data | spill_data[k];
        spill_bus_poison = spill_bus_poison | spill_poison[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_out_valid <= 1'b0;
      spill_out_hi <= 1'b0;
      spill_out_row <= '0;
      spill_out_poison <= '0;
    end else begin
      spill_out_valid <= spill_bus_valid;
      if (spill_bus_valid) begin
        spill_out_hi <= spill_bus_hi;
        spill_out_row <= spill_bus_row;
        spill_out_poison <= spill_bus_poison;
      end
    end
  end

  trc_clock_gate u_spill_gate (
    .clk         (clk),
    .enable      (spill_bus_valid),
    .test_enable (scan_en),
    .gclk        (spill_gclk)
  );

  always_ff @(posedge spill_gclk) begin
    spill_out_data <= spill_bus_data;
  end

endmodule
