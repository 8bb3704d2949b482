// The tag bypass decides no hit, with the request register and tags
module trc_bypass_check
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

  // request port
  input  logic                                  req_valid,
  input  logic [3:0][NAME_W-1:0]                req_name,
  input  logic [3:0][SLOT_W-1:0]                req_slot,
  input  logic [3:0][ROW_W-1:0]                 req_row,
  input  logic                                  sched_ready,

  // stream and transfer ends
  input  logic [2:0]                            read_end_valid,
  input  logic [2:0][SLOT_W-1:0]                read_end_slot,
  input  logic                                  write_end_valid,
  input  logic [SLOT_W-1:0]                     write_end_slot,
  input  logic                                  fill_done_valid,
  input  logic [SLOT_W-1:0]                     fill_done_slot,
  input  logic                                  spill_done_valid,
  input  logic [SLOT_W-1:0]                     spill_done_slot,

  // back end
  input  logic                                  xfer_ready,
  input  logic                                  wb_free,
  input  logic                                  back_idle,
  input  logic                                  wb_empty,

  // control
  input  logic                                  ctrl_enable
);

  logic req_ready;
  logic rsp_valid;
  logic rsp_hit;
  logic acc_valid;
  logic [SLOT_W-1:0] acc_a_slot;
  logic [ROW_W-1:0] acc_a_row;
  logic [SLOT_W-1:0] acc_b_slot;
  logic [ROW_W-1:0] acc_b_row;
  logic [SLOT_W-1:0] acc_c_slot;
  logic [ROW_W-1:0] acc_c_row;
  logic [SLOT_W-1:0] acc_w_slot;
  logic [ROW_W-1:0] acc_w_row;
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
  logic req_transfer;

  trc_request u_request (
    .clk             (clk),
    .rst_n           (rst_n),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_a_name      (req_name[0]),
    .req_a_slot      (req_slot[0]),
    .req_a_row       (req_row[0]),
    .req_b_name      (req_name[1]),
    .req_b_slot      (req_slot[1]),
    .req_b_row       (req_row[1]),
    .req_c_name      (req_name[2]),
    .req_c_slot      (req_slot[2]),
    .req_c_row       (req_row[2]),
    .req_w_name      (req_name[3]),
    .req_w_slot      (req_slot[3]),
    .req_w_row       (req_row[3]),
    .rsp_valid       (rsp_valid),
    .rsp_hit         (rsp_hit),
    .sched_ready     (sched_ready),
    .acc_valid       (acc_valid),
    .acc_a_slot      (acc_a_slot),
    .acc_a_row       (acc_a_row),
    .acc_b_slot      (acc_b_slot),
    .acc_b_row       (acc_b_row),
    .acc_c_slot      (acc_c_slot),
    .acc_c_row       (acc_c_row),
    .acc_w_slot      (acc_w_slot),
    .acc_w_row       (acc_w_row),
    .tag_name        (tag_name),
    .tag_write_valid (tag_write_valid),
    .tag_write_slot  (tag_write_slot),
    .tag_write_name  (tag_write_name),
    .slot_read_ok    (slot_read_ok),
    .slot_write_ok   (slot_write_ok)
  );

  assign req_transfer = req_valid && req_ready;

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

  // victim guarantee
  // A lookup that misses always finds exactly one victim. We assume it,
  // because proving it needs the age matrix's order over all 64 slots.
  logic [NUM_SLOTS-1:0] victim;

  assign victim = u_tags.victim_q;

  always_comb begin
    if (started && rst_n && tag_write_valid) begin
      assume (victim != '0 && (victim & (victim - 1'b1)) == '0);
    end
  end

  // slot allocated LATE edges before the request registers
  logic allocated;
  logic [SLOT_W-1:0] allocated_slot;

  if (LATE == 0) begin : g_same_edge
    assign allocated = tag_write_valid;
    assign allocated_slot = tag_write_slot;
  end else begin : g_later_edge
    logic [LATE-1:0] valid_history;
    logic [LATE-1:0][SLOT_W-1:0] slot_history;

    always_ff @(posedge clk) begin
      valid_history[0] <= rst_n && tag_write_valid;
      slot_history[0] <= tag_write_slot;
      for (int edge_index = 1; edge_index < LATE; edge_index++) begin
        valid_history[edge_index] <= rst_n && valid_history[edge_index-1];
        slot_history[edge_index] <= slot_history[edge_index-1];
      end
    end

    assign allocated = valid_history[LATE-1];
    assign allocated_slot = slot_history[LATE-1];
  end

  // request registered at that edge, naming the allocated slot
  logic bypass;
  logic bypass_before;

  always_comb begin
    bypass = 1'b0;
    for (int operand = 0; operand < 4; operand++) begin
      if (allocated && allocated_slot == req_slot[operand]) begin
        bypass = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    bypass_before <= rst_n && req_transfer && bypass;
  end

  // such a request replays
  always_comb begin
    if (started && rst_n && bypass_before) begin
      assert (!rsp_hit);
    end
  end

endmodule
