// Tile register cache of one core's matrix unit
module trc
  import trc_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  // clocks, resets and scan
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   scan_en,
  input  logic [16:0]            scan_in,
  output logic [16:0]            scan_out,

  // request from the issue queue
  input  logic                   req_valid,
  output logic                   req_ready,
  input  logic [NAME_W-1:0]      req_a_name,
  input  logic [SLOT_W-1:0]      req_a_slot,
  input  logic [ROW_W-1:0]       req_a_row,
  input  logic [NAME_W-1:0]      req_b_name,
  input  logic [SLOT_W-1:0]      req_b_slot,
  input  logic [ROW_W-1:0]       req_b_row,
  input  logic [NAME_W-1:0]      req_c_name,
  input  logic [SLOT_W-1:0]      req_c_slot,
  input  logic [ROW_W-1:0]       req_c_row,
  input  logic [NAME_W-1:0]      req_w_name,
  input  logic [SLOT_W-1:0]      req_w_slot,
  input  logic [ROW_W-1:0]       req_w_row,

  // hit or replay
  output logic                   rsp_valid,
  output logic                   rsp_hit,

  // dispatch lookups and releases
  input  logic                   dsp_valid,
  output logic                   dsp_ready,
  input  logic [NAME_W-1:0]      dsp_name,
  output logic                   dsp_rsp_valid,
  output logic [SLOT_W-1:0]      dsp_rsp_slot,
  input  logic                   dsp_rel_valid,
  input  logic [SLOT_W-1:0]      dsp_rel_slot,

  // L2 fill
  output logic                   l2_req_valid,
  input  logic                   l2_req_ready,
  output logic [TILE_ADDR_W-1:0] l2_req_addr,
  input  logic                   l2_fill_valid,
  output logic                   l2_fill_ready,
  input  logic [ROW_BITS-1:0]    l2_fill_data,
  input  logic                   l2_fill_err,

  // L2 spill
  output logic                   l2_spill_valid,
  input  logic                   l2_spill_ready,
  output logic [TILE_ADDR_W-1:0] l2_spill_addr,
  output logic [ROW_BITS-1:0]    l2_spill_data,
  output logic                   l2_spill_last,
  output logic                   l2_spill_err,

  // engine row outputs
  output logic                   eng_a_valid,
  output logic [ROW_W-1:0]       eng_a_row,
  output logic [ROW_BITS-1:0]    eng_a_data,
  output logic                   eng_a_uerr,
  output logic                   eng_b_valid,
  output logic [ROW_W-1:0]       eng_b_row,
  output logic [ROW_BITS-1:0]    eng_b_data,
  output logic                   eng_b_uerr,
  output logic                   eng_c_valid,
  output logic [ROW_W-1:0]       eng_c_row,
  output logic [ROW_BITS-1:0]    eng_c_data,
  output logic                   eng_c_uerr,

  // engine result input
  input  logic                   eng_res_valid,
  output logic                   eng_res_ready,
  input  logic [ROW_BITS-1:0]    eng_res_data,
  input  logic                   eng_res_err,

  // APB
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr
);

endmodule
