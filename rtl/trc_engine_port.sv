// East edge: the engine row registers at E6 and the data of the result queue.
// The scheduler keeps the queue's order and chooses which entry a new row
// takes and which row goes to a bank; this module holds the rows and puts the
// chosen one on the result write bus.
module trc_engine_port
  import trc_pkg::*;
#(
  parameter int RES_DEPTH = 5,
  localparam int RES_W = $clog2(RES_DEPTH)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // rows of the port chains at E5
  input  logic                  port_valid [3],
  input  logic [ROW_W-1:0]      port_row [3],
  input  logic [ROW_BITS-1:0]   port_data [3],
  input  logic                  port_uerr [3],

  // engine row outputs
  output logic                  eng_a_valid,
  output logic [ROW_W-1:0]      eng_a_row,
  output logic [ROW_BITS-1:0]   eng_a_data,
  output logic                  eng_a_uerr,
  output logic                  eng_b_valid,
  output logic [ROW_W-1:0]      eng_b_row,
  output logic [ROW_BITS-1:0]   eng_b_data,
  output logic                  eng_b_uerr,
  output logic                  eng_c_valid,
  output logic [ROW_W-1:0]      eng_c_row,
  output logic [ROW_BITS-1:0]   eng_c_data,
  output logic                  eng_c_uerr,

  // engine result input
  input  logic                  eng_res_valid,
  output logic                  eng_res_ready,
  input  logic [ROW_BITS-1:0]   eng_res_data,
  input  logic                  eng_res_err,

  // queue control from the scheduler
  input  logic                  res_room_idle,
  input  logic                  res_room_push,
  input  logic [RES_W-1:0]      res_push_entry,
  input  logic [RES_DEPTH-1:0]  res_take,

  // result write bus to the banks
  output logic [ROW_BITS-1:0]   res_data,
  output logic                  res_poison
);

  localparam int PORTS = 3;

  logic [PORTS-1:0] out_valid;
  logic [PORTS-1:0][ROW_W-1:0] out_row;
  logic [PORTS-1:0][ROW_BITS-1:0] out_data;
  logic [PORTS-1:0] out_uerr;
  logic [PORTS-1:0] out_clk;

  logic ready_q;
  logic res_push;
  logic [RES_DEPTH-1:0] entry_clk;
  logic [RES_DEPTH-1:0][ROW_BITS-1:0] entry_data;
  logic [RES_DEPTH-1:0] entry_err;

  // E6 row registers
  // Row and error bits take their reset through the gate's enable, the data
  // have none.
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    trc_clock_gate u_gate (
      .clk         (clk),
      .enable      (port_valid[p] || !rst_n),
      .test_enable (scan_en),
      .gclk        (out_clk[p])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid[p] <= 1'b0;
      end else begin
        out_valid[p] <= port_valid[p];
      end
    end

    always_ff @(posedge out_clk[p]) begin
      if (!rst_n) begin
        out_row[p] <= '0;
        out_uerr[p] <= 1'b0;
      end else begin
        out_row[p] <= port_row[p];
        out_uerr[p] <= port_uerr[p];
      end
    end

    always_ff @(posedge out_clk[p]) begin
      out_data[p] <= port_data[p];
    end
  end

  // The valids are also held low in the first cycle of a reset, before the
  // registers have cleared.
  assign eng_a_valid = out_valid[0] && rst_n;
  assign eng_a_row = out_row[0];
  assign eng_a_data = out_data[0];
  assign eng_a_uerr = out_uerr[0];
  assign eng_b_valid = out_valid[1] && rst_n;
  assign eng_b_row = out_row[1];
  assign eng_b_data = out_data[1];
  assign eng_b_uerr = out_uerr[1];
  assign eng_c_valid = out_valid[2] && rst_n;
  assign eng_c_row = out_row[2];
  assign eng_c_data = out_data[2];
  assign eng_c_uerr = out_uerr[2];

  // result ready
  assign eng_res_ready = ready_q && rst_n;
  assign res_push = eng_res_valid && eng_res_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b1;
    end else if (res_push) begin
      ready_q <= res_room_push;
    end else begin
      ready_q <= res_room_idle;
    end
  end

  // result queue rows
  for (genvar e = 0; e < RES_DEPTH; e++) begin : g_entry
    trc_clock_gate u_gate (
      .clk         (clk),
      .enable      (res_push && res_push_entry == RES_W'(e)),
      .test_enable (scan_en),
      .gclk        (entry_clk[e])
    );

    logic [ROW_BITS-1:0] data_q;
    logic err_q;

    always_ff @(posedge entry_clk[e]) begin
      data_q <= eng_res_data;
      err_q <= eng_res_err;
    end

    assign entry_data[e] = data_q;
    assign entry_err[e] = err_q;
  end

  // row to write
  always_comb begin
    res_data = '0;
    res_poison = 1'b0;
    for (int e = 0; e < RES_DEPTH; e++) begin
      if (res_take[e]) begin
        res_data = res_data | entry_data[e];
        res_poison = res_poison | entry_err[e];
      end
    end
  end

endmodule
