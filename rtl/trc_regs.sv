// Registers behind the APB slave, in the core clock domain. They answer the
// slave's handshake, hold the enable, the save-area base and the injection
// request, and log every corrected or uncorrectable row that a decoder reports.
module trc_regs
  import trc_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  input  logic              clk,
  input  logic              rst_n,

  // request from the APB slave, held while apb_req is high
  input  logic              apb_req,
  input  logic [11:0]       apb_req_addr,
  input  logic              apb_req_write,
  input  logic [31:0]       apb_req_wdata,

  // answer, held while apb_ack is high
  output logic              apb_ack,
  output logic [31:0]       apb_ack_rdata,
  output logic              apb_ack_err,

  // core reset indication and its echo
  output logic              core_in_reset,
  input  logic              core_reset_seen,

  // control
  output logic              ctrl_enable,
  output logic [BASE_W-1:0] base,
  input  logic              status_idle,
  input  logic              status_flushing,

  // error injection
  output logic              inject_arm,
  output logic              inject_target,
  output logic [2:0]        inject_word,
  output logic [6:0]        inject_bit0,
  output logic [6:0]        inject_bit1,
  output logic              inject_double,
  input  logic              inject_taken,

  // error log
  input  ecc_event_t        bank_ecc [NUM_BANKS],
  input  ecc_event_t        wb_ecc
);

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_BASE = 12'h008;
  localparam logic [11:0] ADDR_ECC_CORR = 12'h00C;
  localparam logic [11:0] ADDR_ECC_UNCORR = 12'h010;
  localparam logic [11:0] ADDR_ECC_LAST = 12'h014;
  localparam logic [11:0] ADDR_ECC_INJECT = 12'h018;
  localparam int COUNT_W = 16;
  localparam int SOURCES = NUM_BANKS + 1;

  // handshake
  logic               request;
  logic               reset_seen;
  logic               access;

  // decode
  logic               known;
  logic               refused;
  logic               write_enable;
  logic [31:0]        read_value;

  // registers
  logic [COUNT_W-1:0] corrected_count;
  logic [COUNT_W-1:0] uncorrectable_count;
  logic [24:0]        last_event;
  logic               last_valid;

  // error log inputs
  ecc_event_t         events [SOURCES];
  logic [2:0]         corrected_events;
  logic [2:0]         uncorrectable_events;
  logic               found_uncorrectable;
  logic               found_corrected;
  logic [24:0]        uncorrectable_fields;
  logic [24:0]        corrected_fields;

  // The request synchronizer leaves reset at 1, so that a request held over
  // a core reset is refused rather than carried out after it.
  trc_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apb_req),
    .q     (request)
  );

  trc_sync u_reset_seen_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_reset_seen),
    .q     (reset_seen)
  );

  // The core stays "in reset" toward the APB side until that side has seen
  // it and no request is pending, so even a short reset is never missed and
  // a refused request is never carried out later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_in_reset <= 1'b1;
    end else if (reset_seen && !request) begin
      core_in_reset <= 1'b0;
    end
  end

  assign access = request && !apb_ack && !core_in_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apb_ack <= 1'b0;
    end else if (access) begin
      apb_ack <= 1'b1;
    end else if (!request) begin
      apb_ack <= 1'b0;
    end
  end

  // address decode and read values
  always_comb begin
    known = 1'b1;
    read_value = 32'd0;
    case (apb_req_addr)
      ADDR_CTRL: read_value = {31'd0, ctrl_enable};
      ADDR_STATUS: read_value = {30'd0, status_flushing, status_idle};
      ADDR_BASE: read_value = base;
      ADDR_ECC_CORR: read_value = {16'd0, corrected_count};
      ADDR_ECC_UNCORR: read_value = {16'd0, uncorrectable_count};
      ADDR_ECC_LAST: read_value = {last_valid, 6'd0, last_event};
      ADDR_ECC_INJECT: read_value = {12'd0, inject_double, inject_bit1, inject_bit0, inject_word, inject_target, inject_arm};
      default: known = 1'b0;
    endcase
  end

  assign refused = apb_req_write && apb_req_addr == ADDR_BASE && !status_idle;
  assign write_enable = access && apb_req_write && known && !refused;

  // answer, held while apb_ack is high
  always_ff @(posedge clk) begin
    if (access) begin
      apb_ack_rdata <= (apb_req_write || !known) ? 32'd0 : read_value;
      apb_ack_err <= !known || refused;
    end
  end

  // CTRL and BASE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      base <= '0;
    end else if (write_enable) begin
      if (apb_req_addr == ADDR_CTRL) begin
        ctrl_enable <= apb_req_wdata[0];
      end
      if (apb_req_addr == ADDR_BASE) begin
        base <= apb_req_wdata;
      end
    end
  end

  // ECC_INJECT, a new write replaces an armed injection
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_arm <= 1'b0;
      inject_target <= 1'b0;
      inject_word <= 3'd0;
      inject_bit0 <= 7'd0;
      inject_bit1 <= 7'd0;
      inject_double <= 1'b0;
    end else if (write_enable && apb_req_addr == ADDR_ECC_INJECT) begin
      inject_arm <= apb_req_wdata[0];
      inject_target <= apb_req_wdata[1];
      inject_word <= apb_req_wdata[4:2];
      inject_bit0 <= apb_req_wdata[11:5];
      inject_bit1 <= apb_req_wdata[18:12];
      inject_double <= apb_req_wdata[19];
    end else if (inject_taken) begin
      inject_arm <= 1'b0;
    end
  end

  // events of this edge
  always_comb begin
    for (int i = 0; i < NUM_BANKS; i++) begin
      events[i] = bank_ecc[i];
    end
    events[NUM_BANKS] = wb_ecc;
  end

  always_comb begin
    corrected_events = 3'd0;
    uncorrectable_events = 3'd0;
    for (int i = 0; i < SOURCES; i++) begin
      corrected_events = corrected_events + 3'(events[i].corrected);
      uncorrectable_events = uncorrectable_events + 3'(events[i].uncorrectable);
    end
  end

  // logged event: uncorrectable first, then the lowest source
  always_comb begin
    found_uncorrectable = 1'b0;
    found_corrected = 1'b0;
    uncorrectable_fields = '0;
    corrected_fields = '0;
    for (int i = SOURCES - 1; i >= 0; i--) begin
      if (events[i].uncorrectable) begin
        found_uncorrectable = 1'b1;
        uncorrectable_fields = {1'b1, events[i].source, events[i].slot, events[i].row, events[i].word, events[i].syndrome};
      end
      if (events[i].corrected) begin
        found_corrected = 1'b1;
        corrected_fields = {1'b0, events[i].source, events[i].slot, events[i].row, events[i].word, events[i].syndrome};
      end
    end
  end

  // ECC_CORR and ECC_UNCORR, a write clears but keeps this edge's rows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_count <= '0;
    end else if (write_enable && apb_req_addr == ADDR_ECC_CORR) begin
      corrected_count <= COUNT_W'(corrected_events);
    end else begin
      corrected_count <= saturate(corrected_count, corrected_events);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      uncorrectable_count <= '0;
    end else if (write_enable && apb_req_addr == ADDR_ECC_UNCORR) begin
      uncorrectable_count <= COUNT_W'(uncorrectable_events);
    end else begin
      uncorrectable_count <= saturate(uncorrectable_count, uncorrectable_events);
    end
  end

  // ECC_LAST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      last_event <= '0;
    end else if (found_uncorrectable || found_corrected) begin
      last_valid <= 1'b1;
      last_event <= found_uncorrectable ? uncorrectable_fields : corrected_fields;
    end
  end

  function automatic logic [COUNT_W-1:0] saturate(input logic [COUNT_W-1:0] count, input logic [2:0] events_now);
    logic [COUNT_W:0] sum;
    sum = {1'b0, count} + (COUNT_W + 1)'(events_now);
    return sum[COUNT_W] ? '1 : sum[COUNT_W-1:0];
  endfunction

endmodule
