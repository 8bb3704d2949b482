// Dirty slots stay valid, at the tags
module trc_dirty_check
  import trc_pkg::*;
#(
  parameter bit WRITE_END_OWNED = 1'b1
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  // dispatch
  input  logic                                  dsp_valid,
  input  logic [NAME_W-1:0]                     dsp_name,
  input  logic                                  dsp_rel_valid,
  input  logic [SLOT_W-1:0]                     dsp_rel_slot,

  // accepted operations and their ends
  input  logic                                  acc_valid,
  input  logic [SLOT_W-1:0]                     acc_w_slot,
  input  logic [2:0]                            read_end_valid,
  input  logic [2:0][SLOT_W-1:0]                read_end_slot,
  input  logic                                  write_end_valid,
  input  logic [SLOT_W-1:0]                     write_end_slot,

  // back end
  input  logic                                  fill_done_valid,
  input  logic [SLOT_W-1:0]                     fill_done_slot,
  input  logic                                  spill_done_valid,
  input  logic [SLOT_W-1:0]                     spill_done_slot,
  input  logic                                  xfer_ready,
  input  logic                                  wb_free,
  input  logic                                  back_idle,
  input  logic                                  wb_empty,

  // control
  input  logic                                  ctrl_enable
);

  localparam logic [2:0] MODE_RUN = 3'd1;
  localparam logic [2:0] MODE_DRAIN = 3'd2;
  localparam logic [2:0] MODE_SPILL = 3'd3;
  localparam logic [2:0] MODE_SETTLE = 3'd4;

  logic dsp_ready;
  logic dsp_rsp_valid;
  logic [SLOT_W-1:0] dsp_rsp_slot;
  logic [NUM_SLOTS-1:0][NAME_W-1:0] tag_name;
  logic tag_write_valid;
  logic [SLOT_W-1:0] tag_write_slot;
  logic [NAME_W-1:0] tag_write_name;
  logic [NUM_SLOTS-1:0] slot_read_ok;
  logic [NUM_SLOTS-1:0] slot_write_ok;
  logic xfer_valid;
  logic [SLOT_W-1:0] xfer_slot;
  logic xfer_spill;
  logic [NAME_W-1:0] xfer_spill_name;
  logic xfer_fill;
  logic [NAME_W-1:0] xfer_fill_name;
  logic status_idle;
  logic status_flushing;

  trc_tags u_tags (
    .clk              (clk),
    .rst_n            (rst_n),
    .dsp_valid        (dsp_valid),
    .dsp_ready        (dsp_ready),
    .dsp_name         (dsp_name),
    .dsp_rsp_valid    (dsp_rsp_valid),
    .dsp_rsp_slot     (dsp_rsp_slot),
    .dsp_rel_valid    (dsp_rel_valid),
    .dsp_rel_slot     (dsp_rel_slot),
    .acc_valid        (acc_valid),
    .acc_w_slot       (acc_w_slot),
    .tag_name         (tag_name),
    .tag_write_valid  (tag_write_valid),
    .tag_write_slot   (tag_write_slot),
    .tag_write_name   (tag_write_name),
    .slot_read_ok     (slot_read_ok),
    .slot_write_ok    (slot_write_ok),
    .read_end_valid   (read_end_valid),
    .read_end_slot    (read_end_slot),
    .write_end_valid  (write_end_valid),
    .write_end_slot   (write_end_slot),
    .fill_done_valid  (fill_done_valid),
    .fill_done_slot   (fill_done_slot),
    .spill_done_valid (spill_done_valid),
    .spill_done_slot  (spill_done_slot),
    .xfer_ready       (xfer_ready),
    .wb_free          (wb_free),
    .back_idle        (back_idle),
    .wb_empty         (wb_empty),
    .xfer_valid       (xfer_valid),
    .xfer_slot        (xfer_slot),
    .xfer_spill       (xfer_spill),
    .xfer_spill_name  (xfer_spill_name),
    .xfer_fill        (xfer_fill),
    .xfer_fill_name   (xfer_fill_name),
    .ctrl_enable      (ctrl_enable),
    .status_idle      (status_idle),
    .status_flushing  (status_flushing)
  );

  // reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // request register contract
  // An operation is accepted only if its result slot is valid and filled,
  // and a legal issue queue holds a count on that slot.
  always_comb begin
    if (acc_valid) begin
      assume (slot_write_ok[acc_w_slot]);
      assume (u_tags.count_q[acc_w_slot] != '0);
    end
  end

  // scheduler contract
  // A write ends only for an accepted operation whose write is outstanding,
  // and back_idle is high only while no accepted operation has a result row
  // left to write.
  always_comb begin
    if (WRITE_END_OWNED && write_end_valid) begin
      assume (u_tags.write_count_q[write_end_slot] != '0);
    end
    if (back_idle) begin
      assume (u_tags.write_count_q == '0);
    end
  end

  // slots with writes outstanding are valid
  logic [NUM_SLOTS-1:0] write_busy;

  always_comb begin
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      write_busy[slot] = u_tags.write_count_q[slot] != '0;
    end
  end

  // lookups and counts stop once the drain is over
  logic flush_late;

  assign flush_late = u_tags.mode_q == MODE_SPILL || u_tags.mode_q == MODE_SETTLE;

  // invariants that carry the induction
  always_comb begin
    if (started) begin
      assert ((write_busy & ~u_tags.valid_q) == '0);
      assert (!flush_late || (u_tags.count_q == '0 && !u_tags.lookup_q));
      assert (!u_tags.ready_q || u_tags.mode_q == MODE_RUN || (u_tags.mode_q == MODE_DRAIN && u_tags.use_index_q != 2'd0));
    end
  end

  // dirty implies valid
  always_comb begin
    if (started) begin
      assert ((u_tags.dirty_q & ~u_tags.valid_q) == '0);
    end
  end

endmodule
