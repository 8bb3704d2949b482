// Slot management of the tile register cache (interface only so far)
module trc_tags
  import trc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // dispatch lookups and releases
  input  logic                              dsp_valid,
  output logic                              dsp_ready,
  input  logic [NAME_W-1:0]                 dsp_name,
  output logic                              dsp_rsp_valid,
  output logic [SLOT_W-1:0]                 dsp_rsp_slot,
  input  logic                              dsp_rel_valid,
  input  logic [SLOT_W-1:0]                 dsp_rel_slot,

  // accepted operation from the request register
  input  logic                              acc_valid,
  input  logic [SLOT_W-1:0]                 acc_w_slot,

  // tag state to the request register
  output logic [NUM_SLOTS-1:0][NAME_W-1:0]  tag_name,
  output logic                              tag_write_valid,
  output logic [SLOT_W-1:0]                 tag_write_slot,
  output logic [NAME_W-1:0]                 tag_write_name,
  output logic [NUM_SLOTS-1:0]              slot_read_ok,
  output logic [NUM_SLOTS-1:0]              slot_write_ok,

  // stream and transfer ends
  input  logic [2:0]                        read_end_valid,
  input  logic [2:0][SLOT_W-1:0]            read_end_slot,
  input  logic                              write_end_valid,
  input  logic [SLOT_W-1:0]                 write_end_slot,
  input  logic                              fill_done_valid,
  input  logic [SLOT_W-1:0]                 fill_done_slot,
  input  logic                              spill_done_valid,
  input  logic [SLOT_W-1:0]                 spill_done_slot,

  // transfer requests
  input  logic                              xfer_ready,
  input  logic                              wb_free,
  input  logic                              back_idle,
  input  logic                              wb_empty,
  output logic                              xfer_valid,
  output logic [SLOT_W-1:0]                 xfer_slot,
  output logic                              xfer_spill,
  output logic [NAME_W-1:0]                 xfer_spill_name,
  output logic                              xfer_fill,
  output logic [NAME_W-1:0]                 xfer_fill_name,

  // control and status
  input  logic                              ctrl_enable,
  output logic                              status_idle,
  output logic                              status_flushing
);

  assign dsp_ready = 1'b0;
  assign dsp_rsp_valid = 1'b0;
  assign dsp_rsp_slot = '0;
  assign tag_name = '0;
  assign tag_write_valid = 1'b0;
  assign tag_write_slot = '0;
  assign tag_write_name = '0;
  assign slot_read_ok = '0;
  assign slot_write_ok = '0;
  assign xfer_valid = 1'b0;
  assign xfer_slot = '0;
  assign xfer_spill = 1'b0;
  assign xfer_spill_name = '0;
  assign xfer_fill = 1'b0;
  assign xfer_fill_name = '0;
  assign status_idle = 1'b1;
  assign status_flushing = 1'b0;

endmodule
