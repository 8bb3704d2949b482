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

endmodule
