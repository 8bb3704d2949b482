// The transfer term of back_idle decides no flush step, at the tags
module trc_idle_check
  import trc_pkg::*;
#(
  parameter int LATE = 0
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
  localparam int QUEUE_DEPTH = 4;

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

  // fills and spills taken and not yet finished, by slot
  logic [NUM_SLOTS-1:0] fill_taken;
  logic [NUM_SLOTS-1:0] spill_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_taken <= '0;
      spill_taken <= '0;
    end else begin
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        if (fill_done_valid && fill_done_slot == SLOT_W'(slot)) begin
          fill_taken[slot] <= 1'b0;
        end
        if (spill_done_valid && spill_done_slot == SLOT_W'(slot)) begin
          spill_taken[slot] <= 1'b0;
        end
        if (xfer_valid && xfer_fill && xfer_slot == SLOT_W'(slot)) begin
          fill_taken[slot] <= 1'b1;
        end
        if (xfer_valid && xfer_spill && xfer_slot == SLOT_W'(slot)) begin
          spill_taken[slot] <= 1'b1;
        end
      end
    end
  end

  // back end contract
  // A fill or spill finishes only for a slot whose request the fill unit
  // or writeback buffer took at an earlier edge.
  always_comb begin
    if (fill_done_valid) begin
      assume (fill_taken[fill_done_slot]);
    end
    if (spill_done_valid) begin
      assume (spill_taken[spill_done_slot]);
    end
  end

  // victim guarantee, as in the bypass check
  logic [NUM_SLOTS-1:0] victim;

  assign victim = u_tags.victim_q;

  always_comb begin
    if (started && rst_n && u_tags.allocate) begin
      assume (victim != '0 && (victim & (victim - 1'b1)) == '0);
    end
  end

  // request register and scheduler contracts, as in the dirty check
  always_comb begin
    if (acc_valid) begin
      assume (slot_write_ok[acc_w_slot]);
      assume (u_tags.count_q[acc_w_slot] != '0);
    end
    if (write_end_valid) begin
      assume (u_tags.write_count_q[write_end_slot] != '0);
    end
    if (back_idle) begin
      assume (u_tags.write_count_q == '0);
    end
  end

  // Transfers waiting in the queue or on the port. A fill waits for a
  // valid, unfilled slot with no fill taken, a spill for a slot that is
  // spilling with no spill taken, and only the write-back step makes
  // transfers without a fill.
  logic flush_late;
  logic [QUEUE_DEPTH:0] entry_live;
  logic [QUEUE_DEPTH:0][SLOT_W-1:0] entry_slot;
  logic [QUEUE_DEPTH:0] entry_fill;
  logic [QUEUE_DEPTH:0] entry_spill;
  logic entries_ok;
  logic [1:0] entry_offset;

  assign flush_late = u_tags.mode_q == MODE_SPILL || u_tags.mode_q == MODE_SETTLE;

  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      entry_offset = 2'(entry) - u_tags.queue_head_q;
      entry_live[entry] = {1'b0, entry_offset} < u_tags.queue_count_q;
      entry_slot[entry] = u_tags.queue_q[entry].slot;
      entry_fill[entry] = u_tags.queue_q[entry].fill;
      entry_spill[entry] = u_tags.queue_q[entry].spill;
    end
    entry_live[QUEUE_DEPTH] = u_tags.xfer_valid_q;
    entry_slot[QUEUE_DEPTH] = u_tags.xfer_q.slot;
    entry_fill[QUEUE_DEPTH] = u_tags.xfer_q.fill;
    entry_spill[QUEUE_DEPTH] = u_tags.xfer_q.spill;

    entries_ok = 1'b1;
    for (int entry = 0; entry <= QUEUE_DEPTH; entry++) begin
      for (int other = entry + 1; other <= QUEUE_DEPTH; other++) begin
        if (entry_live[entry] && entry_live[other] && entry_slot[entry] == entry_slot[other]) begin
          entries_ok = 1'b0;
        end
      end
      if (entry_live[entry]) begin
        if (entry_fill[entry] == flush_late || !(entry_fill[entry] || entry_spill[entry])) begin
          entries_ok = 1'b0;
        end
        if (entry_fill[entry] && !(u_tags.valid_q[entry_slot[entry]] && !u_tags.filled_q[entry_slot[entry]] && !fill_taken[entry_slot[entry]])) begin
          entries_ok = 1'b0;
        end
        if (entry_spill[entry] && !(u_tags.spill_q[entry_slot[entry]] && !spill_taken[entry_slot[entry]] && !u_tags.dirty_q[entry_slot[entry]])) begin
          entries_ok = 1'b0;
        end
      end
    end
  end

  // slots with writes outstanding
  logic [NUM_SLOTS-1:0] write_busy;
  logic [NUM_SLOTS-1:0] valid_filled;

  always_comb begin
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      write_busy[slot] = u_tags.write_count_q[slot] != '0;
    end
  end

  assign valid_filled = u_tags.valid_q & u_tags.filled_q;

  // invariants that carry the induction
  always_comb begin
    if (started) begin
      assert (entries_ok);
      assert ((write_busy & ~valid_filled) == '0);
      assert ((u_tags.dirty_q & ~valid_filled) == '0);
      assert (!flush_late || (u_tags.count_q == '0 && write_busy == '0));
      assert (!flush_late || (u_tags.dirty_q & u_tags.spill_q) == '0);
      assert (u_tags.queue_count_q <= 3'(QUEUE_DEPTH));
      assert (u_tags.queue_tail_q == 2'(u_tags.queue_head_q + u_tags.queue_count_q));
      assert ((fill_taken & ~(u_tags.valid_q & ~u_tags.filled_q)) == '0);
      assert ((spill_taken & ~u_tags.spill_q) == '0);
      assert ((u_tags.spill_q & ~u_tags.valid_q) == '0);
      assert (!flush_late || (fill_taken == '0 && !u_tags.lookup_q));
      assert (!u_tags.ready_q || u_tags.mode_q == MODE_RUN || (u_tags.mode_q == MODE_DRAIN && u_tags.use_index_q != 2'd0));
    end
  end

  // transfer LATE + 1 cycles before, with no reset since
  logic [LATE:0] transfer_history;

  always_ff @(posedge clk) begin
    transfer_history[0] <= rst_n && xfer_valid;
    for (int cycle = 1; cycle <= LATE; cycle++) begin
      transfer_history[cycle] <= rst_n && transfer_history[cycle-1];
    end
  end

  // flush conditions without back_idle
  logic drain_own;
  logic settle_own;

  assign drain_own = !u_tags.lookup_q
                  && u_tags.use_index_q == 2'd0
                  && u_tags.count_q == '0
                  && (u_tags.valid_q & ~u_tags.filled_q) == '0
                  && u_tags.spill_q == '0
                  && u_tags.queue_empty;
  assign settle_own = u_tags.spill_q == '0 && u_tags.queue_empty && wb_empty;

  // drain and settle held back after a transfer
  always_comb begin
    if (started && rst_n && transfer_history[LATE]) begin
      assert (!(u_tags.mode_q == MODE_DRAIN && drain_own));
      assert (!(u_tags.mode_q == MODE_SETTLE && settle_own));
    end
  end

endmodule
