module trc_apb (
  input  logic        pclk,
  input  logic        prst_n,

  // APB slave
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // request toward the core domain, held while apb_req is high
  output logic        apb_req,
  output logic [11:0] apb_req_addr,
  output logic        apb_req_write,
  output logic [31:0] apb_req_wdata,

  // answer from the core domain, held while apb_ack is high
  input  logic        apb_ack,
  input  logic [31:0] apb_ack_rdata,
  input  logic        apb_ack_err,

  // core reset indication and its echo
  input  logic        core_in_reset,
  output logic        core_reset_seen
);

endmodule
