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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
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

  // One result row more than the four that the free banks can ask for,
  // because eng_res_ready is registered and a freed entry refills a cycle
  // late. With four rows, phase changes between operations lose bank cycles.
  localparam int RES_DEPTH = 5;
  localparam int RES_W = $clog2(RES_DEPTH);
  localparam int BANK_W = $clog2(NUM_BANKS);

  // reset synchronizers
  logic core_rst_n;
  logic apb_rst_n;

  // request and scheduler
  logic req_transfer;
  logic sched_ready;
  logic acc_valid;
  logic [SLOT_W-1:0] acc_a_slot;
  logic [ROW_W-1:0] acc_a_row;
  logic [SLOT_W-1:0] acc_b_slot;
  logic [ROW_W-1:0] acc_b_row;
  logic [SLOT_W-1:0] acc_c_slot;
  logic [ROW_W-1:0] acc_c_row;
  logic [SLOT_W-1:0] acc_w_slot;
  logic [ROW_W-1:0] acc_w_row;

  // tag state
  logic [NUM_SLOTS-1:0][NAME_W-1:0] tag_name;
  logic tag_write_valid;
  logic [SLOT_W-1:0] tag_write_slot;
  logic [NAME_W-1:0] tag_write_name;
  logic [NUM_SLOTS-1:0] slot_read_ok;
  logic [NUM_SLOTS-1:0] slot_write_ok;

  // ends and transfers
  logic [2:0] read_end_valid;
  logic [2:0][SLOT_W-1:0] read_end_slot;
  logic write_end_valid;
  logic [SLOT_W-1:0] write_end_slot;
  logic fill_done_valid;
  logic [SLOT_W-1:0] fill_done_slot;
  logic spill_done_valid;
  logic [SLOT_W-1:0] spill_done_slot;
  logic xfer_ready;
  logic wb_free;
  logic wb_room;
  logic back_idle;
  logic wb_empty;
  logic xfer_valid;
  logic [SLOT_W-1:0] xfer_slot;
  logic xfer_spill;
  logic [NAME_W-1:0] xfer_spill_name;
  logic xfer_fill;
  logic [NAME_W-1:0] xfer_fill_name;
  logic fill_idle;
  logic spill_idle;

  // registers
  logic apb_req;
  logic [11:0] apb_req_addr;
  logic apb_req_write;
  logic [31:0] apb_req_wdata;
  logic apb_ack;
  logic [31:0] apb_ack_rdata;
  logic apb_ack_err;
  logic core_in_reset;
  logic core_reset_seen;
  logic ctrl_enable;
  logic [BASE_W-1:0] base;
  logic status_idle;
  logic status_flushing;
  logic inject_arm;
  logic inject_target;
  logic [2:0] inject_word;
  logic [6:0] inject_bit0;
  logic [6:0] inject_bit1;
  logic inject_double;
  logic inject_taken_bank;
  logic inject_taken_wb;
  ecc_event_t bank_ecc [NUM_BANKS];
  ecc_event_t wb_ecc;

  // banks and port chains
  bank_cmd_t bank_cmd [NUM_BANKS];
  logic [NUM_BANKS-1:0] res_load;
  logic [ROW_BITS-1:0] res_data;
  logic res_poison;
  logic [ROW_BITS-1:0] row_data [NUM_BANKS];
  logic [WORDS-1:0] row_uerr [NUM_BANKS];
  row_tag_t row_tag [NUM_BANKS];
  logic bank_spill_valid [NUM_BANKS];
  logic bank_spill_hi [NUM_BANKS];
  logic [ROW_W-1:0] bank_spill_row [NUM_BANKS];
  logic [HALF_BITS-1:0] bank_spill_data [NUM_BANKS];
  logic [3:0] bank_spill_poison [NUM_BANKS];
  logic port_valid [3];
  logic [ROW_W-1:0] port_row [3];
  logic [ROW_BITS-1:0] port_data [3];
  logic port_uerr [3];
  logic spill_out_valid;
  logic spill_out_hi;
  logic [ROW_W-1:0] spill_out_row;
  logic [HALF_BITS-1:0] spill_out_data;
  logic [3:0] spill_out_poison;

  // result queue
  logic res_room_idle;
  logic res_room_push;
  logic [RES_W-1:0] res_push_entry;
  logic [RES_DEPTH-1:0] res_take;

  // fill path
  logic fwd_hit;
  logic [WB_ENTRY_W-1:0] fwd_entry;
  logic [WB_ENTRIES-1:0] wb_written;
  logic spill_job_valid;
  logic [SLOT_W-1:0] spill_job_slot;
  logic fwd_req_valid;
  logic [WB_ENTRY_W-1:0] fwd_req_entry;
  logic [ROW_W-1:0] fwd_req_row;
  logic fwd_req_taken;
  logic fwd_row_valid;
  logic [ROW_BITS-1:0] fwd_row_data;
  logic [WORDS-1:0] fwd_row_uerr;
  logic fill_bus_valid;
  logic fill_bus_hi;
  logic [BANK_W-1:0] fill_bus_bank;
  logic [HALF_BITS-1:0] fill_bus_data;
  logic [3:0] fill_bus_poison;
  logic [NUM_BANKS-1:0] fill_wr_req;
  logic [SLOT_W-1:0] fill_wr_slot [NUM_BANKS];
  logic [ROW_W-1:0] fill_wr_row [NUM_BANKS];
  logic [NUM_BANKS-1:0] fill_wr_grant;

  // Chains are stitched after placement.
  assign scan_out = '0;

  // reset synchronizers
  trc_sync u_core_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_rst_n)
  );

  trc_sync u_apb_reset_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (presetn),
    .q     (apb_rst_n)
  );

  // request register and hit check
  trc_request u_request (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_a_name      (req_a_name),
    .req_a_slot      (req_a_slot),
    .req_a_row       (req_a_row),
    .req_b_name      (req_b_name),
    .req_b_slot      (req_b_slot),
    .req_b_row       (req_b_row),
    .req_c_name      (req_c_name),
    .req_c_slot      (req_c_slot),
    .req_c_row       (req_c_row),
    .req_w_name      (req_w_name),
    .req_w_slot      (req_w_slot),
    .req_w_row       (req_w_row),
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

  // tags, counts and victims
  trc_tags u_tags (
    .clk              (clk),
    .rst_n            (core_rst_n),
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

  // bank scheduler
  trc_scheduler #(
    .NUM_BANKS (NUM_BANKS),
    .RES_DEPTH (RES_DEPTH)
  ) u_scheduler (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .req_transfer     (req_transfer),
    .sched_ready      (sched_ready),
    .acc_valid        (acc_valid),
    .acc_a_slot       (acc_a_slot),
    .acc_a_row        (acc_a_row),
    .acc_b_slot       (acc_b_slot),
    .acc_b_row        (acc_b_row),
    .acc_c_slot       (acc_c_slot),
    .acc_c_row        (acc_c_row),
    .acc_w_slot       (acc_w_slot),
    .acc_w_row        (acc_w_row),
    .read_end_valid   (read_end_valid),
    .read_end_slot    (read_end_slot),
    .write_end_valid  (write_end_valid),
    .write_end_slot   (write_end_slot),
    .spill_done_valid (spill_done_valid),
    .spill_done_slot  (spill_done_slot),
    .xfer_valid       (xfer_valid),
    .fill_idle        (fill_idle),
    .spill_idle       (spill_idle),
    .back_idle        (back_idle),
    .bank_cmd         (bank_cmd),
    .eng_res_valid    (eng_res_valid),
    .eng_res_ready    (eng_res_ready),
    .res_room_idle    (res_room_idle),
    .res_room_push    (res_room_push),
    .res_push_entry   (res_push_entry),
    .res_take         (res_take),
    .res_load         (res_load),
    .fill_wr_req      (fill_wr_req),
    .fill_wr_slot     (fill_wr_slot),
    .fill_wr_row      (fill_wr_row),
    .fill_wr_grant    (fill_wr_grant),
    .spill_job_valid  (spill_job_valid),
    .spill_job_slot   (spill_job_slot),
    .inject_arm       (inject_arm),
    .inject_target    (inject_target),
    .inject_taken     (inject_taken_bank)
  );

  // banks
  // Each bank compares fill_bus_bank with its own number and takes only
  // its halves.
  for (genvar k = 0; k < NUM_BANKS; k++) begin : g_bank
    trc_bank #(
      .NUM_BANKS (NUM_BANKS),
      .BANK      (k)
    ) u_bank (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .bank_cmd        (bank_cmd[k]),
      .res_load        (res_load[k]),
      .res_data        (res_data),
      .res_poison      (res_poison),
      .fill_bus_valid  (fill_bus_valid),
      .fill_bus_hi     (fill_bus_hi),
      .fill_bus_bank   (fill_bus_bank),
      .fill_bus_data   (fill_bus_data),
      .fill_bus_poison (fill_bus_poison),
      .inject_double   (inject_double),
      .inject_word     (inject_word),
      .inject_bit0     (inject_bit0),
      .inject_bit1     (inject_bit1),
      .row_data        (row_data[k]),
      .row_uerr        (row_uerr[k]),
      .row_tag         (row_tag[k]),
      .ecc_event       (bank_ecc[k]),
      .spill_valid     (bank_spill_valid[k]),
      .spill_hi        (bank_spill_hi[k]),
      .spill_row       (bank_spill_row[k]),
      .spill_data      (bank_spill_data[k]),
      .spill_poison    (bank_spill_poison[k])
    );
  end

  // read and spill chains
  trc_port_chain #(
    .NUM_BANKS (NUM_BANKS)
  ) u_port_chain (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .row_data         (row_data),
    .row_uerr         (row_uerr),
    .row_tag          (row_tag),
    .spill_valid      (bank_spill_valid),
    .spill_hi         (bank_spill_hi),
    .spill_row        (bank_spill_row),
    .spill_data       (bank_spill_data),
    .spill_poison     (bank_spill_poison),
    .port_valid       (port_valid),
    .port_row         (port_row),
    .port_data        (port_data),
    .port_uerr        (port_uerr),
    .spill_out_valid  (spill_out_valid),
    .spill_out_hi     (spill_out_hi),
    .spill_out_row    (spill_out_row),
    .spill_out_data   (spill_out_data),
    .spill_out_poison (spill_out_poison)
  );

  // engine side
  trc_engine_port #(
    .RES_DEPTH (RES_DEPTH)
  ) u_engine_port (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .port_valid     (port_valid),
    .port_row       (port_row),
    .port_data      (port_data),
    .port_uerr      (port_uerr),
    .eng_a_valid    (eng_a_valid),
    .eng_a_row      (eng_a_row),
    .eng_a_data     (eng_a_data),
    .eng_a_uerr     (eng_a_uerr),
    .eng_b_valid    (eng_b_valid),
    .eng_b_row      (eng_b_row),
    .eng_b_data     (eng_b_data),
    .eng_b_uerr     (eng_b_uerr),
    .eng_c_valid    (eng_c_valid),
    .eng_c_row      (eng_c_row),
    .eng_c_data     (eng_c_data),
    .eng_c_uerr     (eng_c_uerr),
    .eng_res_valid  (eng_res_valid),
    .eng_res_ready  (eng_res_ready),
    .eng_res_data   (eng_res_data),
    .eng_res_err    (eng_res_err),
    .res_room_idle  (res_room_idle),
    .res_room_push  (res_room_push),
    .res_push_entry (res_push_entry),
    .res_take       (res_take),
    .res_data       (res_data),
    .res_poison     (res_poison)
  );

  // fill path
  trc_fill #(
    .NUM_BANKS (NUM_BANKS)
  ) u_fill (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .base             (base),
    .xfer_valid       (xfer_valid),
    .xfer_slot        (xfer_slot),
    .xfer_spill       (xfer_spill),
    .xfer_fill        (xfer_fill),
    .xfer_fill_name   (xfer_fill_name),
    .wb_room          (wb_room),
    .xfer_ready       (xfer_ready),
    .fill_idle        (fill_idle),
    .fwd_hit          (fwd_hit),
    .fwd_entry        (fwd_entry),
    .wb_written       (wb_written),
    .spill_done_valid (spill_done_valid),
    .spill_done_slot  (spill_done_slot),
    .l2_req_valid     (l2_req_valid),
    .l2_req_ready     (l2_req_ready),
    .l2_req_addr      (l2_req_addr),
    .l2_fill_valid    (l2_fill_valid),
    .l2_fill_ready    (l2_fill_ready),
    .l2_fill_data     (l2_fill_data),
    .l2_fill_err      (l2_fill_err),
    .fwd_req_valid    (fwd_req_valid),
    .fwd_req_entry    (fwd_req_entry),
    .fwd_req_row      (fwd_req_row),
    .fwd_req_taken    (fwd_req_taken),
    .fwd_row_valid    (fwd_row_valid),
    .fwd_row_data     (fwd_row_data),
    .fwd_row_uerr     (fwd_row_uerr),
    .fill_bus_valid   (fill_bus_valid),
    .fill_bus_hi      (fill_bus_hi),
    .fill_bus_bank    (fill_bus_bank),
    .fill_bus_data    (fill_bus_data),
    .fill_bus_poison  (fill_bus_poison),
    .fill_wr_req      (fill_wr_req),
    .fill_wr_slot     (fill_wr_slot),
    .fill_wr_row      (fill_wr_row),
    .fill_wr_grant    (fill_wr_grant),
    .fill_done_valid  (fill_done_valid),
    .fill_done_slot   (fill_done_slot)
  );

  // writeback buffer
  trc_writeback u_writeback (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .base             (base),
    .xfer_valid       (xfer_valid),
    .xfer_slot        (xfer_slot),
    .xfer_spill       (xfer_spill),
    .xfer_spill_name  (xfer_spill_name),
    .xfer_fill        (xfer_fill),
    .xfer_fill_name   (xfer_fill_name),
    .fwd_hit          (fwd_hit),
    .fwd_entry        (fwd_entry),
    .wb_free          (wb_free),
    .wb_room          (wb_room),
    .wb_empty         (wb_empty),
    .spill_idle       (spill_idle),
    .wb_written       (wb_written),
    .spill_job_valid  (spill_job_valid),
    .spill_job_slot   (spill_job_slot),
    .spill_done_valid (spill_done_valid),
    .spill_out_valid  (spill_out_valid),
    .spill_out_hi     (spill_out_hi),
    .spill_out_row    (spill_out_row),
    .spill_out_data   (spill_out_data),
    .spill_out_poison (spill_out_poison),
    .inject_arm       (inject_arm),
    .inject_target    (inject_target),
    .inject_word      (inject_word),
    .inject_bit0      (inject_bit0),
    .inject_bit1      (inject_bit1),
    .inject_double    (inject_double),
    .inject_taken     (inject_taken_wb),
    .fwd_req_valid    (fwd_req_valid),
    .fwd_req_entry    (fwd_req_entry),
    .fwd_req_row      (fwd_req_row),
    .fwd_req_taken    (fwd_req_taken),
    .fwd_row_valid    (fwd_row_valid),
    .fwd_row_data     (fwd_row_data),
    .fwd_row_uerr     (fwd_row_uerr),
    .l2_spill_valid   (l2_spill_valid),
    .l2_spill_ready   (l2_spill_ready),
    .l2_spill_addr    (l2_spill_addr),
    .l2_spill_data    (l2_spill_data),
    .l2_spill_last    (l2_spill_last),
    .l2_spill_err     (l2_spill_err),
    .wb_ecc           (wb_ecc)
  );

  // core-side registers and error log
  trc_regs #(
    .NUM_BANKS (NUM_BANKS)
  ) u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .apb_req         (apb_req),
    .apb_req_addr    (apb_req_addr),
    .apb_req_write   (apb_req_write),
    .apb_req_wdata   (apb_req_wdata),
    .apb_ack         (apb_ack),
    .apb_ack_rdata   (apb_ack_rdata),
    .apb_ack_err     (apb_ack_err),
    .core_in_reset   (core_in_reset),
    .core_reset_seen (core_reset_seen),
    .ctrl_enable     (ctrl_enable),
    .base            (base),
    .status_idle     (status_idle),
    .status_flushing (status_flushing),
    .inject_arm      (inject_arm),
    .inject_target   (inject_target),
    .inject_word     (inject_word),
    .inject_bit0     (inject_bit0),
    .inject_bit1     (inject_bit1),
    .inject_double   (inject_double),
    .inject_taken    (inject_taken_bank || inject_taken_wb),
    .bank_ecc        (bank_ecc),
    .wb_ecc          (wb_ecc)
  );

  // APB slave on pclk
  trc_apb u_apb (
    .pclk            (pclk),
    .prst_n          (apb_rst_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .apb_req         (apb_req),
    .apb_req_addr    (apb_req_addr),
    .apb_req_write   (apb_req_write),
    .apb_req_wdata   (apb_req_wdata),
    .apb_ack         (apb_ack),
    .apb_ack_rdata   (apb_ack_rdata),
    .apb_ack_err     (apb_ack_err),
    .core_in_reset   (core_in_reset),
    .core_reset_seen (core_reset_seen)
  );

endmodule
