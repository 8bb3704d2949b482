`timescale 1ns/1ps

// Self-checking testbench of the tile register cache
module trc_tb;

  import trc_pkg::*;
  import trc_ref_pkg::*;

  // clocks, resets and scan
  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic scan_en;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  // request
  logic req_valid;
  logic req_ready;
  logic [NAME_W-1:0] req_a_name;
  logic [SLOT_W-1:0] req_a_slot;
  logic [ROW_W-1:0] req_a_row;
  logic [NAME_W-1:0] req_b_name;
  logic [SLOT_W-1:0] req_b_slot;
  logic [ROW_W-1:0] req_b_row;
  logic [NAME_W-1:0] req_c_name;
  logic [SLOT_W-1:0] req_c_slot;
  logic [ROW_W-1:0] req_c_row;
  logic [NAME_W-1:0] req_w_name;
  logic [SLOT_W-1:0] req_w_slot;
  logic [ROW_W-1:0] req_w_row;
  logic rsp_valid;
  logic rsp_hit;

  // dispatch
  logic dsp_valid;
  logic dsp_ready;
  logic [NAME_W-1:0] dsp_name;
  logic dsp_rsp_valid;
  logic [SLOT_W-1:0] dsp_rsp_slot;
  logic dsp_rel_valid;
  logic [SLOT_W-1:0] dsp_rel_slot;

  // L2
  logic l2_req_valid;
  logic l2_req_ready;
  logic [TILE_ADDR_W-1:0] l2_req_addr;
  logic l2_fill_valid;
  logic l2_fill_ready;
  logic [ROW_BITS-1:0] l2_fill_data;
  logic l2_fill_err;
  logic l2_spill_valid;
  logic l2_spill_ready;
  logic [TILE_ADDR_W-1:0] l2_spill_addr;
  logic [ROW_BITS-1:0] l2_spill_data;
  logic l2_spill_last;
  logic l2_spill_err;

  // engine
  logic eng_a_valid;
  logic [ROW_W-1:0] eng_a_row;
  logic [ROW_BITS-1:0] eng_a_data;
  logic eng_a_uerr;
  logic eng_b_valid;
  logic [ROW_W-1:0] eng_b_row;
  logic [ROW_BITS-1:0] eng_b_data;
  logic eng_b_uerr;
  logic eng_c_valid;
  logic [ROW_W-1:0] eng_c_row;
  logic [ROW_BITS-1:0] eng_c_data;
  logic eng_c_uerr;
  logic eng_res_valid;
  logic eng_res_ready;
  logic [ROW_BITS-1:0] eng_res_data;
  logic eng_res_err;

  // APB
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  trc dut (.*);

  // ---------------------------------------------------------------------
  // Run settings and failure reporting
  // ---------------------------------------------------------------------

  string test_name;
  int seed;
  int max_errors;
  bit debug;
  real period_ns;
  real pclk_period_ns;
  int errors;
  longint cycle;
  longint cycle_limit;
  random_source rng;
  trc_model model;

  function automatic void fail(input string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    errors++;
    if (errors >= max_errors) begin
      $display("BENCH FAIL %0d error(s) in test %s", errors, test_name);
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // ---------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    pclk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.9;
    end
    pclk_period_ns = 10.0;
  end

  initial begin
    #0.01;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The APB clock starts out of phase so that its edges drift against clk
  initial begin
    #2.337;
    forever begin
      #(pclk_period_ns / 2.0);
      pclk = ~pclk;
    end
  end

  // ---------------------------------------------------------------------
  // Bench state: issue side, engine and L2 models
  // ---------------------------------------------------------------------

  class lookup_record;
    trc_op op;
    int operand;
    logic [NAME_W-1:0] tile;
    longint answer_cycle;
    slot_mask_t excluded;
    int expected_victim;
  endclass

  class fill_record;
    tile_addr_t addr;
    int slot;
    tile_rows rows;
    int sent;
    longint ready_cycle;
  endclass

  // issue side
  trc_op ops [$];
  int op_count;
  int dispatch_index;
  trc_op lookup_op;
  bit lookup_active;
  int lookup_operand;
  bit lookup_offered;
  lookup_record lookups [$];
  int release_queue [$];
  trc_op request_op;
  bit request_pending;
  bit request_offered;
  trc_op response_op;
  bit response_pending;
  longint response_cycle;
  bit response_must_hit;
  bit response_must_replay;
  string response_reason;
  bit expect_exact_victim;

  // lookups since the last core reset, which the block counts in groups of four
  longint lookup_transfers;

  // engine
  trc_op port_ops_a [$];
  trc_op port_ops_b [$];
  trc_op port_ops_c [$];
  trc_op result_ops [$];
  bit result_offered;

  // L2
  fill_record fill_queue [$];
  bit fill_offered;
  longint fill_transfer_cycle;
  int fill_idle_cycles;
  int fill_ready_low;
  int spill_row;
  tile_addr_t spill_addr_current;
  spill_record spill_expect;
  bit spill_expect_valid;
  bit spill_from_flush;
  int last_flush_slot;
  row_state_t spill_rows [ROWS];
  int spill_tiles;
  int fill_requests;

  // A buffer injection armed by a test shows as the first spill row drained
  // with an error that the reference does not expect
  bit buffer_injection_armed;
  int buffer_injection_word;
  bit buffer_injection_seen;
  tile_addr_t buffer_injection_addr;
  int buffer_injection_row;

  // A tile that a test knows to be in the writeback buffer. Its fill must
  // forward and send no request to L2.
  tile_addr_t forward_only_addr;
  bit forward_only_valid;

  // the block's own valids waiting for a transfer
  logic held_req_valid;
  tile_addr_t held_req_addr;
  logic held_spill_valid;
  tile_addr_t held_spill_addr;
  row_t held_spill_data;
  logic held_spill_last;
  logic held_spill_err;

  // register state as software knows it
  bit ctrl_enable;
  bit flush_running;
  bit ctrl_write_in_flight;
  bit flush_until_lookup;
  bit errors_injected;
  bit block_idle;

  // knobs
  int dispatch_ahead;
  bit issue_out_of_order;
  int dispatch_gap_pct;
  int request_gap_pct;
  int replay_wait;
  int l2_req_ready_pct;
  int l2_fill_pct;
  int l2_latency;
  int l2_spill_pct;
  int res_pct;
  bit res_after_reads;
  int res_spacing;
  longint last_result_cycle;
  bit l2_fill_hold;
  bit l2_spill_hold;
  int fill_row_budget;
  int spill_row_budget;
  bit res_hold;
  int res_budget;
  bit requests_hold;
  bit dispatch_hold;

  // reset tracking
  longint core_fall_cycle;
  realtime core_fall_time;
  longint core_rise_cycle;
  bit judging;
  longint busy_all_since;
  longint enable_low_since;

  // misses since the last core reset, and refills from the writeback buffer
  // by allocation order modulo the four outstanding fills
  int allocations;
  int forwards_by_position [4];

  // figures
  longint accepted_count;
  int overtakes;
  longint accept_cycles [$];
  longint last_progress_cycle;
  int last_latency;

  function automatic void reset_bench_state();
    ops.delete();
    dispatch_index = 0;
    lookup_op = null;
    lookup_active = 1'b0;
    lookup_operand = 0;
    lookup_offered = 1'b0;
    lookups.delete();
    lookup_transfers = 0;
    release_queue.delete();
    request_op = null;
    request_pending = 1'b0;
    request_offered = 1'b0;
    response_op = null;
    response_pending = 1'b0;
    response_cycle = -1;
    response_must_hit = 1'b0;
    response_must_replay = 1'b0;
    response_reason = "";
    port_ops_a.delete();
    port_ops_b.delete();
    port_ops_c.delete();
    result_ops.delete();
    result_offered = 1'b0;
    fill_queue.delete();
    fill_offered = 1'b0;
    fill_transfer_cycle = -10;
    fill_idle_cycles = 0;
    fill_ready_low = 0;
    last_flush_slot = -1;
    spill_row = 0;
    spill_expect = null;
    spill_expect_valid = 1'b0;
    spill_from_flush = 1'b0;
    buffer_injection_armed = 1'b0;
    buffer_injection_seen = 1'b0;
    forward_only_valid = 1'b0;
    ctrl_enable = 1'b0;
    flush_running = 1'b0;
    ctrl_write_in_flight = 1'b0;
    flush_until_lookup = 1'b0;
    block_idle = 1'b0;
    held_req_valid = 1'b0;
    held_spill_valid = 1'b0;
    busy_all_since = -1;
    enable_low_since = cycle;
    allocations = 0;
    forwards_by_position = '{0, 0, 0, 0};
  endfunction

  initial begin
    errors = 0;
    cycle = 0;
    op_count = 0;
    accepted_count = 0;
    overtakes = 0;
    last_progress_cycle = 0;
    last_latency = -1;
    spill_tiles = 0;
    fill_requests = 0;
    judging = 1'b0;
    core_fall_cycle = 0;
    core_rise_cycle = -1;
    expect_exact_victim = 1'b0;
    dispatch_ahead = 4;
    issue_out_of_order = 1'b0;
    dispatch_gap_pct = 0;
    request_gap_pct = 0;
    replay_wait = 2;
    l2_req_ready_pct = 100;
    l2_fill_pct = 100;
    l2_latency = 4;
    l2_spill_pct = 100;
    res_pct = 100;
    res_after_reads = 1'b0;
    res_spacing = 0;
    last_result_cycle = 0;
    errors_injected = 1'b0;
    block_idle = 1'b0;
    l2_fill_hold = 1'b0;
    l2_spill_hold = 1'b0;
    fill_row_budget = -1;
    spill_row_budget = -1;
    res_hold = 1'b0;
    res_budget = -1;
    requests_hold = 1'b0;
    dispatch_hold = 1'b0;
    model = new();
    reset_bench_state();

    // inputs at rest, resets asserted from the start
    rst_n = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    req_valid = 1'b0;
    req_a_name = '0;
    req_a_slot = '0;
    req_a_row = '0;
    req_b_name = '0;
    req_b_slot = '0;
    req_b_row = '0;
    req_c_name = '0;
    req_c_slot = '0;
    req_c_row = '0;
    req_w_name = '0;
    req_w_slot = '0;
    req_w_row = '0;
    dsp_valid = 1'b0;
    dsp_name = '0;
    dsp_rel_valid = 1'b0;
    dsp_rel_slot = '0;
    l2_req_ready = 1'b0;
    l2_fill_valid = 1'b0;
    l2_fill_data = '0;
    l2_fill_err = 1'b0;
    l2_spill_ready = 1'b0;
    eng_res_valid = 1'b0;
    eng_res_data = '0;
    eng_res_err = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  // ---------------------------------------------------------------------
  // Operations
  // ---------------------------------------------------------------------

  function automatic trc_op add_op(input int a, input int b, input int c, input int w,
                                   input int row_a, input int row_b, input int row_c,
                                   input int row_w);
    trc_op op;
    op = new(op_count);
    op_count++;
    op.name[0] = NAME_W'(a);
    op.name[1] = NAME_W'(b);
    op.name[2] = NAME_W'(c);
    op.name[3] = NAME_W'(w);
    op.row[0] = ROW_W'(row_a);
    op.row[1] = ROW_W'(row_b);
    op.row[2] = ROW_W'(row_c);
    op.row[3] = ROW_W'(row_w);
    ops.push_back(op);
    return op;
  endfunction

  function automatic bit op_finished(input trc_op op);
    if (op.squash) begin
      return op.released;
    end
    return op.accepted && op.rows_seen[0] == ROWS && op.rows_seen[1] == ROWS &&
           op.rows_seen[2] == ROWS && op.results_sent == ROWS;
  endfunction

  function automatic bit all_ops_finished();
    foreach (ops[i]) begin
      if (!op_finished(ops[i])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int ops_in_flight();
    int count;
    count = 0;
    foreach (ops[i]) begin
      if (ops[i].lookups_sent > 0 && !ops[i].accepted && !(ops[i].squash && ops[i].released)) begin
        count++;
      end
    end
    return count;
  endfunction

  // Drop finished operations once every one has been looked up, to keep the
  // per-cycle scans short in long runs of lookups
  function automatic void prune_finished_ops();
    trc_op kept [$];
    if (lookup_active || lookups.size() > 0 || dispatch_index != ops.size()) begin
      return;
    end
    foreach (ops[i]) begin
      if (!op_finished(ops[i])) begin
        kept.push_back(ops[i]);
      end
    end
    ops = kept;
    dispatch_index = ops.size();
  endfunction

  // Two operations meet when one writes a tile that the other reads or writes
  function automatic bit share_written_tile(input trc_op first, input trc_op second);
    for (int i = 0; i < 4; i++) begin
      if (first.name[OPERAND_W] == second.name[i] || second.name[OPERAND_W] == first.name[i]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Next operation for the request port. The issue queue may offer an
  // operation only once every older one that it meets has hit, so an older
  // one that replays holds back those that meet it. Out of order, younger
  // operations that meet no waiting one may pass it.
  function automatic trc_op next_request_op();
    trc_op waiting [$];
    foreach (ops[i]) begin
      trc_op op;
      bit blocked;
      op = ops[i];
      if (op.accepted || op.squash) begin
        continue;
      end

      // Lookups are answered in order, so no later operation is ready either.
      if (op.lookups_answered < 4) begin
        return null;
      end
      blocked = 1'b0;
      foreach (waiting[k]) begin
        if (share_written_tile(waiting[k], op)) begin
          blocked = 1'b1;
        end
      end
      if (!blocked && !op.hold && cycle >= op.retry_cycle) begin
        return op;
      end
      if (!issue_out_of_order) begin
        return null;
      end
      waiting.push_back(op);
    end
    return null;
  endfunction

  // The ordering duty, checked on every request that transfers: no older
  // operation that writes a tile of this one, or reads a tile that this one
  // writes, may still be waiting for its hit. A squashed operation has left
  // the program. Directed requests are single requests meant to replay, so
  // only the issue side's own operations count as older.
  function automatic void check_issue_order(input trc_op op);
    foreach (ops[i]) begin
      trc_op older;
      older = ops[i];
      if (older.seq >= op.seq || older.accepted || older.squash) begin
        continue;
      end
      for (int k = 0; k < 4; k++) begin
        logic [NAME_W-1:0] tile;
        bit older_reads;
        bit older_writes;
        bit younger_reads;
        bit younger_writes;
        tile = op.name[k];
        older_writes = older.name[OPERAND_W] == tile;
        younger_writes = op.name[OPERAND_W] == tile;
        older_reads = older.name[OPERAND_A] == tile || older.name[OPERAND_B] == tile ||
                      older.name[OPERAND_C] == tile;
        younger_reads = op.name[OPERAND_A] == tile || op.name[OPERAND_B] == tile ||
                        op.name[OPERAND_C] == tile;
        if ((older_writes && (younger_reads || younger_writes)) ||
            (younger_writes && older_reads)) begin
          fail($sformatf("%s transfers on the request port before the older %s has hit, and both use tile %0d, one writing it",
                         op.describe(), older.describe(), tile));
          return;
        end
      end
    end
    op.requests++;
  endfunction

  // ---------------------------------------------------------------------
  // Checks of the outputs in one cycle
  // ---------------------------------------------------------------------

  function automatic bit core_quiet_expected();
    return !rst_n && cycle >= core_fall_cycle + 3;
  endfunction

  function automatic void check_quiet_outputs();
    if (req_ready !== 1'b0 || dsp_ready !== 1'b0 || l2_fill_ready !== 1'b0 ||
        eng_res_ready !== 1'b0) begin
      fail($sformatf("a ready is not 0 during core reset (req %b dsp %b fill %b res %b)",
                     req_ready, dsp_ready, l2_fill_ready, eng_res_ready));
    end
    if (rsp_valid !== 1'b0 || dsp_rsp_valid !== 1'b0 || l2_spill_valid !== 1'b0 ||
        (l2_req_valid !== 1'b0 && (rst_n || cycle >= core_fall_cycle + 4))) begin
      fail($sformatf("a valid is not 0 during core reset (rsp %b dsp_rsp %b l2_req %b spill %b)",
                     rsp_valid, dsp_rsp_valid, l2_req_valid, l2_spill_valid));
    end
    if (eng_a_valid !== 1'b0 || eng_b_valid !== 1'b0 || eng_c_valid !== 1'b0) begin
      fail("an engine row valid is not 0 during core reset");
    end
  endfunction

  function automatic void check_response();
    if (response_pending && response_cycle == cycle) begin
      if (rsp_valid !== 1'b1) begin
        fail($sformatf("rsp_valid is %b in the cycle after the request of %s transferred",
                       rsp_valid, response_op.describe()));
        response_op = null;
        response_pending = 1'b0;
        return;
      end
      if (rsp_hit === 1'b1) begin
        check_fill_age(response_op);
      end
      if (rsp_hit === 1'b1 && response_must_replay) begin
        fail($sformatf("%s hit, but it must replay: %s", response_op.describe(), response_reason));
      end
      if (rsp_hit === 1'b0 && response_must_hit) begin
        fail($sformatf("%s replayed, but every operand is valid, filled and without writes",
                       response_op.describe()));
      end
      if (rsp_hit !== 1'b0 && rsp_hit !== 1'b1) begin
        fail("rsp_hit is unknown while rsp_valid is 1");
      end
      if (debug) begin
        note($sformatf("%s: rsp_hit %b, must hit %b, must replay %b %s", response_op.describe(),
                       rsp_hit, response_must_hit, response_must_replay, response_reason));
      end
      if (rsp_hit === 1'b1) begin
        accept_op(response_op);
      end else begin
        response_op.replays++;
        response_op.retry_cycle = cycle + replay_wait;
      end
      response_op = null;
      response_pending = 1'b0;
    end else if (rsp_valid !== 1'b0) begin
      fail($sformatf("rsp_valid is %b in a cycle that follows no request transfer", rsp_valid));
    end
  endfunction

  // A fill takes FILL_MIN_CYCLES at least, so no operand hits a slot that
  // was allocated fewer cycles before. A miss answered in this cycle counts,
  // since the tags allocated its slot at the edge where the request
  // registered. The hit check relies on this rather than on the name that
  // is bypassed at that edge, and the flush relies on it rather than on the
  // cycle in which a transfer request travels to the fill and spill side.
  function automatic void check_fill_age(input trc_op op);
    int answered_slot;
    answered_slot = -1;
    if (lookups.size() > 0 && lookups[0].answer_cycle == cycle && dsp_rsp_valid === 1'b1 &&
        model.find(lookups[0].tile) < 0) begin
      answered_slot = int'(dsp_rsp_slot);
    end
    for (int i = 0; i < 4; i++) begin
      int s;
      s = op.slot[i];
      if (s == answered_slot) begin
        fail($sformatf("%s hit, but its slot %0d was allocated to tile %0d at the edge where the request registered",
                       op.describe(), s, lookups[0].tile));
      end else if (!model.fill_done[s] && cycle - model.alloc_cycle[s] < FILL_MIN_CYCLES) begin
        fail($sformatf("%s hit, but its slot %0d was allocated %0d cycles before, and a fill takes %0d at least",
                       op.describe(), s, cycle - model.alloc_cycle[s], FILL_MIN_CYCLES));
      end
    end
  endfunction

  function automatic void accept_op(input trc_op op);
    for (int i = 0; i < 4; i++) begin
      int s;
      s = op.slot[i];
      if (model.fill_expect_l2[s] && !model.fill_done[s] && model.fill_rows[s] < ROWS) begin
        fail($sformatf("%s hit, but the L2 fill of slot %0d has delivered only %0d rows",
                       op.describe(), s, model.fill_rows[s] < 0 ? 0 : model.fill_rows[s]));
      end
    end
    if (block_idle && op.replays == 0 && fill_queue.size() == 0 && model.evictions.size() == 0 &&
        op.row[0] % 4 != op.row[1] % 4 && op.row[0] % 4 != op.row[2] % 4 &&
        op.row[1] % 4 != op.row[2] % 4) begin
      op.latency_probe = 1'b1;
    end
    block_idle = 1'b0;
    foreach (ops[i]) begin
      if (ops[i].seq < op.seq && !ops[i].accepted && !ops[i].squash) begin
        overtakes++;
        break;
      end
    end
    model.accept(op, cycle + 1);
    port_ops_a.push_back(op);
    port_ops_b.push_back(op);
    port_ops_c.push_back(op);
    result_ops.push_back(op);
    accepted_count++;
    accept_cycles.push_back(cycle + 1);
    last_progress_cycle = cycle;
    if (request_op == op) begin
      request_op = null;
      request_pending = 1'b0;
    end
  endfunction

  function automatic void check_lookup_answer();
    if (lookups.size() > 0 && lookups[0].answer_cycle == cycle) begin
      lookup_record record;
      string error;
      bit missed;
      record = lookups.pop_front();
      if (flush_until_lookup) begin
        flush_finish();
        flush_until_lookup = 1'b0;
      end
      if (dsp_rsp_valid !== 1'b1) begin
        fail($sformatf("dsp_rsp_valid is %b in the cycle after D1 of the lookup of tile %0d",
                       dsp_rsp_valid, record.tile));
        return;
      end
      if (expect_exact_victim) begin
        record.expected_victim = model.least_recent(record.excluded | model.busy_mask());
      end
      missed = model.find(record.tile) < 0;
      error = model.lookup(record.tile, int'(dsp_rsp_slot), cycle, record.excluded,
                           record.expected_victim);
      if (error != "") begin
        fail(error);
      end
      if (missed) begin
        if (!model.fill_expect_l2[dsp_rsp_slot]) begin
          forwards_by_position[allocations % 4]++;
        end
        allocations++;
      end
      if (missed && dsp_ready !== 1'b0) begin
        fail($sformatf("dsp_ready is %b in the cycle after the miss of tile %0d was answered",
                       dsp_ready, record.tile));
      end

      // The bench's count is never above the block's, since it drops a use
      // as soon as its release or acceptance is sent.
      if (model.dispatched[dsp_rsp_slot] > 125 && dsp_ready !== 1'b0) begin
        fail($sformatf("dsp_ready is %b after a lookup raised the count of slot %0d to %0d",
                       dsp_ready, dsp_rsp_slot, model.dispatched[dsp_rsp_slot]));
      end
      record.op.slot[record.operand] = dsp_rsp_slot;
      record.op.lookups_answered++;
      last_progress_cycle = cycle;
    end else if (dsp_rsp_valid !== 1'b0) begin
      fail($sformatf("dsp_rsp_valid is %b in a cycle that answers no lookup", dsp_rsp_valid));
    end
  endfunction

  // Where a wrong row came from, to help the diagnosis
  function automatic string identify_row(input row_t data, input trc_op op);
    tile_addr_t addr;
    for (int i = 0; i < 4; i++) begin
      addr = tile_address(model.base, op.name[i]);
      for (int r = 0; r < ROWS; r++) begin
        if (model.truth.get(addr, r).data == data) begin
          return $sformatf("it is row %0d of tile %0d", r, op.name[i]);
        end
        if (model.l2.get(addr, r).data == data) begin
          return $sformatf("it is row %0d of tile %0d as L2 holds it", r, op.name[i]);
        end
      end
    end
    foreach (model.truth.known[a]) begin
      for (int r = 0; r < ROWS; r++) begin
        if (model.truth.get(a, r).data == data) begin
          return $sformatf("it is row %0d of address %h", r, a);
        end
      end
    end
    if (data == '0) begin
      return "it is all zero";
    end
    return "its origin is unknown";
  endfunction

  function automatic void check_port_row(input int port, input logic valid, input logic [ROW_W-1:0] row,
                                         input row_t data, input logic uerr);
    trc_op op;
    int index;
    row_state_t want;
    word_mask_t diff;
    string port_name;
    port_name = (port == 0) ? "A" : (port == 1) ? "B" : "C";
    if (valid === 1'b0) begin
      return;
    end
    if (valid !== 1'b1) begin
      fail($sformatf("eng_%s_valid is unknown", port_name));
      return;
    end
    if (port == 0) begin
      op = (port_ops_a.size() > 0) ? port_ops_a[0] : null;
    end else if (port == 1) begin
      op = (port_ops_b.size() > 0) ? port_ops_b[0] : null;
    end else begin
      op = (port_ops_c.size() > 0) ? port_ops_c[0] : null;
    end
    if (op == null) begin
      fail($sformatf("row %0d on port %s with no accepted operation left to read", row, port_name));
      return;
    end
    index = (int'(op.row[port]) + op.rows_seen[port]) % ROWS;
    want = op.expected[port].rows[index];
    if (op.first_row_cycle < 0) begin
      op.first_row_cycle = cycle;
      if (op.latency_probe && cycle - op.request_cycle > 6) begin
        fail($sformatf("first row of %s came %0d cycles after the request registered on an idle block, the limit is 6",
                       op.describe(), cycle - op.request_cycle));
      end
    end
    if (row !== ROW_W'(index)) begin
      fail($sformatf("port %s of %s gave row %0d, expected row %0d", port_name, op.describe(),
                     row, index));
    end else begin
      diff = word_differences(data, want.data, op.exact[port] ? '0 : want.poison);
      if (diff != '0) begin
        fail($sformatf("port %s of %s row %0d: data differ in words %b (tile %0d), %s",
                       port_name, op.describe(), index, diff, op.name[port],
                       identify_row(data, op)));
      end
      if (uerr !== (want.poison != '0)) begin
        fail($sformatf("port %s of %s row %0d: uerr %b, expected %b", port_name, op.describe(),
                       index, uerr, want.poison != '0));
      end
    end
    op.rows_seen[port]++;
    last_progress_cycle = cycle;
    if (op.rows_seen[port] == ROWS) begin
      int s;
      s = op.slot[port];
      if (model.reads_open[s] > 0) begin
        model.reads_open[s]--;
      end
      if (model.alloc_cycle[s] > op.accept_cycle &&
          model.alloc_cycle[s] + READ_TO_PORT < cycle) begin
        fail($sformatf("slot %0d was allocated again at cycle %0d while port %s of %s still had rows to read",
                       s, model.alloc_cycle[s], port_name, op.describe()));
      end
      if (port == 0) begin
        void'(port_ops_a.pop_front());
      end else if (port == 1) begin
        void'(port_ops_b.pop_front());
      end else begin
        void'(port_ops_c.pop_front());
      end
    end
  endfunction

  function automatic void check_dispatch_ready();
    slot_mask_t busy;
    busy = model.busy_mask();
    if (busy == '1) begin
      if (busy_all_since < 0) begin
        busy_all_since = cycle;
      end
    end else begin
      busy_all_since = -1;
    end
    if (dsp_ready === 1'b1 && busy_all_since >= 0 && cycle - busy_all_since >= 3) begin
      fail("dsp_ready is 1 while every slot has pending uses, so no lookup could allocate");
    end
    // Once the enable is clear, lookups go on only to the end of a group of
    // four that has begun.
    if (dsp_ready === 1'b1 && !ctrl_enable && !ctrl_write_in_flight &&
        cycle - enable_low_since >= 3 && lookup_transfers % 4 == 0) begin
      fail($sformatf("dsp_ready is 1 while CTRL.enable is 0, and the %0d lookups since reset leave no group of four open",
                     lookup_transfers));
    end
  endfunction

  // The block keeps a valid and its payload until the transfer

  function automatic void check_held_outputs();
    if (held_req_valid && (l2_req_valid !== 1'b1 || l2_req_addr !== held_req_addr)) begin
      fail($sformatf("l2_req_valid or l2_req_addr changed before the transfer (valid %b address %h, was %h)",
                     l2_req_valid, l2_req_addr, held_req_addr));
    end
    if (held_spill_valid && (l2_spill_valid !== 1'b1 || l2_spill_addr !== held_spill_addr ||
                             l2_spill_data !== held_spill_data || l2_spill_last !== held_spill_last ||
                             l2_spill_err !== held_spill_err)) begin
      fail("the spill row changed before l2_spill_ready took it");
    end
  endfunction

  // Called after the inputs for the next edge are set
  function automatic void hold_outputs();
    held_req_valid = (l2_req_valid === 1'b1) && !l2_req_ready;
    held_req_addr = l2_req_addr;
    held_spill_valid = (l2_spill_valid === 1'b1) && !l2_spill_ready;
    held_spill_addr = l2_spill_addr;
    held_spill_data = l2_spill_data;
    held_spill_last = l2_spill_last;
    held_spill_err = l2_spill_err;
  endfunction

  function automatic void monitor();
    if (!rst_n) begin
      if (cycle >= core_fall_cycle + 3) begin
        judging = 1'b1;
      end
      if (core_quiet_expected()) begin
        check_quiet_outputs();
      end
      return;
    end
    if (!judging) begin
      return;
    end
    if (cycle <= core_rise_cycle + 1) begin
      check_quiet_outputs();
      return;
    end
    if (core_rise_cycle >= 0 && cycle == core_rise_cycle + 3) begin
      if (req_ready !== 1'b1 || eng_res_ready !== 1'b1 || l2_fill_ready !== 1'b1) begin
        fail($sformatf("ready outputs not all 1 on leaving core reset (req %b res %b fill %b)",
                       req_ready, eng_res_ready, l2_fill_ready));
      end
    end
    check_held_outputs();
    check_response();
    check_lookup_answer();
    check_port_row(0, eng_a_valid, eng_a_row, eng_a_data, eng_a_uerr);
    check_port_row(1, eng_b_valid, eng_b_row, eng_b_data, eng_b_uerr);
    check_port_row(2, eng_c_valid, eng_c_row, eng_c_data, eng_c_uerr);
    if (fill_transfer_cycle == cycle && l2_fill_ready !== 1'b0) begin
      fail("l2_fill_ready is 1 in the cycle right after a fill row transferred");
    end
    if (l2_req_valid === 1'b0 && fill_queue.size() == 0 && fill_transfer_cycle < cycle) begin
      fill_idle_cycles++;
    end else begin
      fill_idle_cycles = 0;
    end
    if (fill_idle_cycles >= 3 && l2_fill_ready !== 1'b1) begin
      fill_ready_low++;

      // the last rows of a fill may still wait for their banks
      if (fill_ready_low == 24) begin
        fail("l2_fill_ready stays 0 while no fill request is offered or outstanding");
      end
    end else begin
      fill_ready_low = 0;
    end
    check_dispatch_ready();
    check_slot_marks();
  endfunction

  function automatic void check_slot_marks();
    string error;
    error = model.slot_mark_error();
    if (error != "") begin
      fail(error);
    end
  endfunction

  // ---------------------------------------------------------------------
  // Inputs for the next edge, and the transfers at it
  // ---------------------------------------------------------------------

  function automatic void drive_releases();
    dsp_rel_valid = 1'b0;
    foreach (ops[i]) begin
      trc_op op;
      op = ops[i];
      if (op.squash && !op.hold && !op.released && !op.accepted &&
          op.lookups_answered == op.lookups_sent && (op.lookups_sent == 4 || op.dropped) &&
          !(lookup_active && lookup_op == op)) begin
        for (int k = 0; k < op.lookups_answered; k++) begin
          release_queue.push_back(op.slot[k]);
        end
        op.released = 1'b1;
      end
    end
    if (release_queue.size() > 0) begin
      int s;
      s = release_queue.pop_front();
      dsp_rel_valid = 1'b1;
      dsp_rel_slot = SLOT_W'(s);
      model.release_use(s);
      last_progress_cycle = cycle;
    end
  endfunction

  function automatic void drive_lookups();
    if (!lookup_offered) begin
      dsp_valid = 1'b0;
      while (dispatch_index < ops.size() && ops[dispatch_index].dropped) begin
        dispatch_index++;
      end
      if (lookup_active) begin
        if (lookup_op.dropped) begin
          lookup_op = null;
          lookup_active = 1'b0;
        end
      end
      if (!lookup_active && dispatch_index < ops.size() && !dispatch_hold &&
          ops_in_flight() < dispatch_ahead) begin
        lookup_op = ops[dispatch_index];
        lookup_active = 1'b1;
        lookup_operand = 0;
        dispatch_index++;
      end
      if (lookup_active && !dispatch_hold && lookup_operand < lookup_op.lookup_limit &&
          !rng.chance(dispatch_gap_pct)) begin
        lookup_offered = 1'b1;
        dsp_valid = 1'b1;
        dsp_name = lookup_op.name[lookup_operand];
      end
    end
    if (lookup_offered && dsp_ready === 1'b1) begin
      lookup_record record;
      record = new();
      record.op = lookup_op;
      record.operand = lookup_operand;
      record.tile = lookup_op.name[lookup_operand];
      record.answer_cycle = cycle + 2;
      record.excluded = model.busy_mask();
      record.expected_victim = -1;
      lookups.push_back(record);
      lookup_transfers++;
      lookup_op.lookups_sent++;
      lookup_offered = 1'b0;
      lookup_operand++;
      if (debug) begin
        note($sformatf("lookup of tile %0d transfers, op %0d operand %0d", record.tile,
                       lookup_op.seq, lookup_operand));
      end
      if (lookup_operand == 4) begin
        lookup_op = null;
        lookup_active = 1'b0;
      end
    end
  endfunction

  function automatic void offer_request(input trc_op op);
    req_valid = 1'b1;
    req_a_name = op.name[0];
    req_b_name = op.name[1];
    req_c_name = op.name[2];
    req_w_name = op.name[3];
    req_a_slot = op.slot[0];
    req_b_slot = op.slot[1];
    req_c_slot = op.slot[2];
    req_w_slot = op.slot[3];
    req_a_row = op.row[0];
    req_b_row = op.row[1];
    req_c_row = op.row[2];
    req_w_row = op.row[3];
  endfunction

  function automatic void drive_requests();
    if (!request_offered) begin
      req_valid = 1'b0;
      if (!request_pending && !response_pending) begin
        request_op = next_request_op();
        request_pending = request_op != null;
      end
      if (request_pending && !requests_hold && !response_pending &&
          !rng.chance(request_gap_pct)) begin
        offer_request(request_op);
        request_offered = 1'b1;
      end
    end
    if (request_offered && req_ready === 1'b1) begin
      if (debug) begin
        note($sformatf("request of %s transfers", request_op.describe()));
      end
      check_issue_order(request_op);
      response_op = request_op;
      response_pending = 1'b1;
      response_cycle = cycle + 1;
      request_op.request_cycle = cycle + 1;
      response_must_replay = model.must_replay(request_op, cycle + 1, response_reason);
      response_must_hit = !response_must_replay && model.must_hit(request_op, cycle + 1);
      request_offered = 1'b0;
      request_op = null;
      request_pending = 1'b0;
    end
  endfunction

  function automatic void drive_results();
    trc_op op;
    if (!result_offered) begin
      eng_res_valid = 1'b0;
      if (result_ops.size() > 0 && !res_hold && res_budget != 0) begin
        op = result_ops[0];
        if (op.first_row_cycle >= 0 &&
            (!res_after_reads || (op.rows_seen[0] == ROWS && op.rows_seen[1] == ROWS &&
                                  op.rows_seen[2] == ROWS)) &&
            cycle - last_result_cycle >= res_spacing && rng.chance(res_pct)) begin
          int row;
          row = (int'(op.row[OPERAND_W]) + op.results_sent) % ROWS;
          eng_res_valid = 1'b1;
          eng_res_data = op.result_value(row);
          eng_res_err = op.result_err[row];
          result_offered = 1'b1;
        end
      end
    end
    if (result_offered && eng_res_ready === 1'b1) begin
      op = result_ops[0];
      op.results_sent++;
      result_offered = 1'b0;
      last_result_cycle = cycle + 1;
      if (res_budget > 0) begin
        res_budget--;
      end
      last_progress_cycle = cycle;
      if (op.results_sent == ROWS) begin
        model.results_done(op, cycle + 1);
        void'(result_ops.pop_front());
      end
    end
  endfunction

  function automatic void take_fill_request();
    tile_addr_t addr;
    int s;
    fill_record record;
    addr = l2_req_addr;
    fill_requests++;
    if (debug) begin
      note($sformatf("fill request for address %h transfers", addr));
    end
    last_progress_cycle = cycle;
    if (addr[TILE_ADDR_W-1:NAME_W] !== model.base) begin
      fail($sformatf("fill request for address %h, whose base is not BASE %h", addr, model.base));
    end
    if (model.spill_pending(addr)) begin
      fail($sformatf("fill request for address %h before an earlier spill of it reached L2", addr));
    end
    if (forward_only_valid && addr == forward_only_addr) begin
      fail($sformatf("fill request for address %h, whose fill must forward from the writeback buffer",
                     addr));
    end
    s = model.slot_of_addr(addr);
    if (s < 0 || model.fill_done[s] || model.fill_rows[s] >= 0) begin
      fail($sformatf("fill request for address %h, which no allocated slot is waiting for", addr));
      s = 0;
    end else begin
      model.fill_rows[s] = 0;
    end
    record = new();
    record.addr = addr;
    record.slot = s;
    record.rows = model.l2.snapshot(addr);
    record.sent = 0;
    record.ready_cycle = cycle + rng.below(l2_latency + 1);
    fill_queue.push_back(record);
    if (fill_queue.size() > 4) begin
      fail("more than four fill requests outstanding");
    end
  endfunction

  function automatic void drive_fill();
    if (l2_req_valid === 1'b1) begin
      l2_req_ready = rng.chance(l2_req_ready_pct) && !l2_fill_hold;
      if (l2_req_ready) begin
        take_fill_request();
      end
    end else begin
      l2_req_ready = rng.chance(50);
    end
    if (!fill_offered) begin
      l2_fill_valid = 1'b0;
      if (fill_queue.size() > 0 && !l2_fill_hold && fill_row_budget != 0 &&
          cycle >= fill_queue[0].ready_cycle && rng.chance(l2_fill_pct)) begin
        fill_record record;
        row_state_t value;
        record = fill_queue[0];
        value = record.rows.rows[record.sent];
        l2_fill_valid = 1'b1;
        l2_fill_data = value.data;
        l2_fill_err = (value.poison != '0);
        fill_offered = 1'b1;
      end
    end
    if (fill_offered && l2_fill_ready === 1'b1) begin
      fill_record record;
      record = fill_queue[0];
      if (debug) begin
        note($sformatf("fill row %0d of address %h transfers", record.sent, record.addr));
      end
      record.sent++;
      if (fill_row_budget > 0) begin
        fill_row_budget--;
      end
      fill_offered = 1'b0;
      fill_transfer_cycle = cycle + 1;
      last_progress_cycle = cycle;
      if (model.valid[record.slot] && model.addr[record.slot] == record.addr) begin
        model.fill_rows[record.slot] = record.sent;
        if (record.sent == ROWS) begin
          model.fill_end_cycle[record.slot] = cycle + 1;
        end
      end
      if (record.sent == ROWS) begin
        void'(fill_queue.pop_front());
      end
    end
  endfunction

  function automatic void take_spill_row();
    row_state_t want;
    word_mask_t diff;
    row_state_t got;
    last_progress_cycle = cycle;
    if (spill_row == 0) begin
      spill_addr_current = l2_spill_addr;
      spill_expect = null;
      spill_expect_valid = 1'b0;
      spill_from_flush = 1'b0;
      if (model.evictions.size() > 0) begin
        spill_expect = model.evictions[0];
        spill_expect_valid = 1'b1;
        if (spill_expect.addr != l2_spill_addr) begin
          fail($sformatf("spill of address %h, but the oldest chosen victim is address %h",
                         l2_spill_addr, spill_expect.addr));
        end
      end else begin
        int s;
        s = model.slot_of_addr(l2_spill_addr);
        if (!flush_running) begin
          fail($sformatf("spill of address %h, and no dirty victim was chosen", l2_spill_addr));
        end else if (s < 0 || !model.dirty[s]) begin
          fail($sformatf("flush spilled address %h, which is not a dirty tile", l2_spill_addr));
        end else begin
          if (s < last_flush_slot) begin
            fail($sformatf("flush spilled slot %0d after slot %0d, lowest-numbered first is the rule",
                           s, last_flush_slot));
          end
          last_flush_slot = s;
          spill_expect = new();
          spill_expect_valid = 1'b1;
          spill_expect.addr = l2_spill_addr;
          spill_expect.rows = model.truth.snapshot(l2_spill_addr);
          spill_from_flush = 1'b1;
          model.dirty[s] = 1'b0;
        end
      end
    end
    if (l2_spill_addr !== spill_addr_current) begin
      fail($sformatf("spill address changed within a tile, %h after %h", l2_spill_addr,
                     spill_addr_current));
    end
    if (l2_spill_last !== (spill_row == ROWS - 1)) begin
      fail($sformatf("l2_spill_last is %b on spill row %0d", l2_spill_last, spill_row));
    end
    if (spill_expect_valid) begin
      want = spill_expect.rows.rows[spill_row];
      if (buffer_injection_armed && !buffer_injection_seen && l2_spill_err === 1'b1 &&
          want.poison == '0) begin
        buffer_injection_seen = 1'b1;
        buffer_injection_addr = l2_spill_addr;
        buffer_injection_row = spill_row;
        want.poison = word_mask_t'(1 << buffer_injection_word);
        spill_expect.rows.rows[spill_row] = want;
        poison_truth(l2_spill_addr, spill_row, want.poison);
        if (debug) begin
          note($sformatf("buffer injection drained in row %0d of address %h", spill_row,
                         l2_spill_addr));
        end
      end
      diff = word_differences(l2_spill_data, want.data,
                              model.poison_exact(l2_spill_addr) ? '0 : want.poison);
      if (diff != '0) begin
        fail($sformatf("spill of address %h row %0d: data differ in words %b", l2_spill_addr,
                       spill_row, diff));
      end
      if (l2_spill_err !== (want.poison != '0)) begin
        fail($sformatf("spill of address %h row %0d: l2_spill_err %b, expected %b",
                       l2_spill_addr, spill_row, l2_spill_err, want.poison != '0));
      end
    end
    got.data = l2_spill_data;
    got.poison = (l2_spill_err === 1'b1) ? '1 : '0;
    spill_rows[spill_row] = got;
    spill_row++;
    if (spill_row == ROWS) begin
      if (buffer_injection_armed) begin
        if (!buffer_injection_seen) begin
          fail($sformatf("the first tile drained after the buffer injection was armed, address %h, has no row with l2_spill_err",
                         spill_addr_current));
        end
        buffer_injection_armed = 1'b0;
      end
      for (int r = 0; r < ROWS; r++) begin
        model.l2.put(spill_addr_current, r, spill_rows[r]);
      end
      if (spill_expect_valid && !spill_from_flush) begin
        void'(model.evictions.pop_front());
      end
      spill_tiles++;
      spill_row = 0;
    end
  endfunction

  function automatic void drive_spill();
    l2_spill_ready = !l2_spill_hold && spill_row_budget != 0 && rng.chance(l2_spill_pct);
    if (l2_spill_ready && l2_spill_valid === 1'b1) begin
      take_spill_row();
      if (spill_row_budget > 0) begin
        spill_row_budget--;
      end
    end
  endfunction

  function automatic void drive();
    drive_lookups();
    drive_releases();
    drive_requests();
    drive_results();
    drive_fill();
    drive_spill();
    hold_outputs();
  endfunction

  // What the bench waits for, when it stalls
  function automatic void dump_state();
    foreach (ops[i]) begin
      if (!op_finished(ops[i])) begin
        $display("  waiting: %s lookups %0d/%0d accepted %b replays %0d rows %0d %0d %0d results %0d hold %b squash %b",
                 ops[i].describe(), ops[i].lookups_sent, ops[i].lookups_answered, ops[i].accepted,
                 ops[i].replays, ops[i].rows_seen[0], ops[i].rows_seen[1], ops[i].rows_seen[2],
                 ops[i].results_sent, ops[i].hold, ops[i].squash);
      end
    end
    $display("  dsp_valid %b dsp_ready %b req_valid %b req_ready %b eng_res_valid %b eng_res_ready %b",
             dsp_valid, dsp_ready, req_valid, req_ready, eng_res_valid, eng_res_ready);
    $display("  l2_req_valid %b fills queued %0d l2_fill_valid %b l2_fill_ready %b spill valid %b row %0d evictions %0d",
             l2_req_valid, fill_queue.size(), l2_fill_valid, l2_fill_ready, l2_spill_valid, spill_row,
             model.evictions.size());
    $display("  ctrl_enable %b flush_running %b", ctrl_enable, flush_running);
  endfunction

  // Each core cycle the agents check what the design shows, then drive.
  // The test thread waits for them, so it always runs after the agents.
  event agents_done;

  always @(negedge clk) begin
    cycle++;
    if (rst_n) begin
      monitor();
      drive();
    end else begin
      monitor();
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: test %s passed its limit of %0d cycles", test_name, cycle_limit));
      $finish;
    end
    if (rst_n && judging && cycle - last_progress_cycle > 3000) begin
      dump_state();
      fail("watchdog: no transfer on any port for 3000 cycles");
      $finish;
    end
    -> agents_done;
  end

  task automatic step();
    @(agents_done);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) begin
      step();
    end
  endtask

  // ---------------------------------------------------------------------
  // APB master, on pclk
  // ---------------------------------------------------------------------

  bit apb_start;
  bit apb_cmd_write;
  logic [11:0] apb_cmd_addr;
  logic [31:0] apb_cmd_wdata;
  int apb_start_edge;
  bit apb_done;
  logic [31:0] apb_result_data;
  bit apb_result_err;
  bit apb_aborted;
  int apb_phase;
  int apb_access_cycles;
  int apb_reset_cycles;
  int apb_presetn_low;
  int core_reset_epoch;
  int apb_access_epoch;
  bit apb_access_after_reset;
  int pclk_edges_after_core_release;
  realtime apb_complete_time;

  initial begin
    apb_start = 1'b0;
    apb_cmd_write = 1'b0;
    apb_cmd_addr = '0;
    apb_cmd_wdata = '0;
    apb_start_edge = 0;
    apb_done = 1'b0;
    apb_result_data = '0;
    apb_result_err = 1'b0;
    apb_aborted = 1'b0;
    apb_phase = 0;
    apb_access_cycles = 0;
    apb_reset_cycles = 6;
    apb_presetn_low = 0;
    core_reset_epoch = 0;
    apb_access_epoch = 0;
    apb_access_after_reset = 1'b0;
    pclk_edges_after_core_release = 0;
  end

  always @(posedge pclk) begin
    if (!rst_n) begin
      pclk_edges_after_core_release <= 0;
    end else if (pclk_edges_after_core_release < 1000000) begin
      pclk_edges_after_core_release <= pclk_edges_after_core_release + 1;
    end
  end

  always @(negedge pclk) begin
    // APB reset, and accesses that it cuts short
    if (apb_reset_cycles > 0) begin
      presetn = 1'b0;
      apb_reset_cycles--;
      if (apb_phase != 0) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_phase = 0;
        apb_aborted = 1'b1;
        apb_done = 1'b1;
      end
      if (apb_reset_cycles == 0) begin
        presetn = 1'b1;
        apb_access_after_reset = 1'b1;
      end
    end
    if (!presetn) begin
      apb_presetn_low++;
    end else begin
      apb_presetn_low = 0;
    end
    if (apb_presetn_low >= 3 && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0)) begin
      fail($sformatf("apb_pready %b apb_pslverr %b while the APB slave is in reset", apb_pready,
                     apb_pslverr));
    end

    if (presetn) begin
      case (apb_phase)
        0: begin
          if (apb_start && (apb_start_edge == 0 ||
                            (rst_n && pclk_edges_after_core_release >= apb_start_edge - 1))) begin
            apb_start = 1'b0;
            apb_start_edge = 0;
            apb_psel = 1'b1;
            apb_penable = 1'b0;
            apb_pwrite = apb_cmd_write;
            apb_paddr = apb_cmd_addr;
            apb_pwdata = apb_cmd_write ? apb_cmd_wdata : $urandom();
            apb_access_epoch = core_reset_epoch;
            apb_phase = 1;
          end
        end
        1: begin
          apb_penable = 1'b1;
          apb_access_cycles = 0;
          apb_phase = 2;
        end
        2: begin
          apb_access_cycles++;
          if (apb_pready === 1'b1) begin
            apb_result_data = apb_prdata;
            apb_result_err = apb_pslverr;
            apb_aborted = 1'b0;
            apb_phase = 3;
            if (apb_access_cycles > (apb_access_after_reset ? 9 : 8) &&
                apb_access_epoch == core_reset_epoch && period_ns <= 0.91) begin
              fail($sformatf("APB access phase took %0d pclk cycles, more than %0d",
                             apb_access_cycles, apb_access_after_reset ? 9 : 8));
            end
            apb_complete_time = $realtime + pclk_period_ns / 2.0;
          end else if (apb_access_cycles > 400) begin
            fail("APB access never completed");
            apb_psel = 1'b0;
            apb_penable = 1'b0;
            apb_phase = 0;
            apb_aborted = 1'b1;
            apb_done = 1'b1;
          end
        end
        3: begin
          apb_psel = 1'b0;
          apb_penable = 1'b0;
          apb_phase = 0;
          apb_access_after_reset = 1'b0;
          apb_done = 1'b1;
        end
        default: begin
          apb_phase = 0;
        end
      endcase
    end
  end

  // One APB access from the test: issue it, wait in core cycles, then check
  function automatic void apb_issue(input bit write, input logic [11:0] addr,
                                    input logic [31:0] data);
    apb_cmd_write = write;
    apb_cmd_addr = addr;
    apb_cmd_wdata = data;
    apb_done = 1'b0;
    apb_start = 1'b1;
    ctrl_write_in_flight = write && addr == REG_CTRL;

    // the flush starts with the core-side write, before the access completes
    if (write && addr == REG_CTRL && !data[0] && ctrl_enable) begin
      flush_running = 1'b1;
    end
  endfunction

  // What software knows after a completed write
  function automatic void apb_complete();
    ctrl_write_in_flight = 1'b0;
    if (!apb_aborted && apb_cmd_write && !apb_result_err && apb_cmd_addr == REG_CTRL) begin
      if (ctrl_enable && !apb_cmd_wdata[0]) begin
        flush_running = 1'b1;
      end
      if (!apb_cmd_wdata[0]) begin
        enable_low_since = cycle;
      end
      ctrl_enable = apb_cmd_wdata[0];
    end
    if (!apb_aborted && apb_cmd_write && !apb_result_err && apb_cmd_addr == REG_BASE) begin
      model.base = apb_cmd_wdata;
    end
  endfunction

  task automatic apb_wait();
    while (!apb_done) begin
      step();
    end
    apb_complete();
  endtask

  function automatic void apb_check_write(input bit expect_error);
    if (apb_aborted) begin
      fail($sformatf("APB write of %h to %h was cut short", apb_cmd_wdata, apb_cmd_addr));
    end else if (apb_result_err !== expect_error) begin
      fail($sformatf("APB write of %h to %h: pslverr %b, expected %b", apb_cmd_wdata,
                     apb_cmd_addr, apb_result_err, expect_error));
    end
  endfunction

  function automatic void apb_check_read(input logic [31:0] expected, input bit expect_error);
    if (apb_aborted) begin
      fail($sformatf("APB read of %h was cut short", apb_cmd_addr));
    end else if (apb_result_err !== expect_error || apb_result_data !== expected) begin
      fail($sformatf("APB read of %h gave %h pslverr %b, expected %h pslverr %b", apb_cmd_addr,
                     apb_result_data, apb_result_err, expected, expect_error));
    end
  endfunction

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input bit expect_error);
    apb_issue(1'b1, addr, data);
    apb_wait();
    apb_check_write(expect_error);
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] value, output bit error);
    apb_issue(1'b0, addr, '0);
    apb_wait();
    if (apb_aborted) begin
      fail($sformatf("APB read of %h was cut short", addr));
    end
    value = apb_result_data;
    error = apb_result_err;
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] expected,
                            input bit expect_error);
    apb_issue(1'b0, addr, '0);
    apb_wait();
    apb_check_read(expected, expect_error);
  endtask

  // ---------------------------------------------------------------------
  // Test steps
  // ---------------------------------------------------------------------

  // The neighbours share rst_n, so they drop their transfers with it
  task automatic core_reset_assert();
    rst_n = 1'b0;
    core_fall_cycle = cycle;
    core_fall_time = $realtime;
    core_reset_epoch++;
    req_valid = 1'b0;
    dsp_valid = 1'b0;
    dsp_rel_valid = 1'b0;
    l2_req_ready = 1'b0;
    l2_fill_valid = 1'b0;
    l2_spill_ready = 1'b0;
    eng_res_valid = 1'b0;
    reset_bench_state();
    model.core_reset();
    spill_row = 0;
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    core_rise_cycle = cycle;
    core_reset_epoch++;
    last_progress_cycle = cycle;
  endtask

  task automatic wait_apb_reset_done();
    while (apb_reset_cycles > 0 || !presetn) begin
      step();
    end
  endtask

  // Both resets, register reset values, then BASE and enable
  task automatic startup(input logic [31:0] base);
    core_fall_cycle = 0;
    wait_cycles(8);
    wait_apb_reset_done();
    core_reset_release();
    wait_cycles(6);
    apb_expect(REG_STATUS, 32'h1, 1'b0);
    apb_expect(REG_CTRL, 32'h0, 1'b0);
    apb_expect(REG_BASE, 32'h0, 1'b0);
    apb_write(REG_BASE, base, 1'b0);
    apb_expect(REG_BASE, base, 1'b0);
    apb_write(REG_CTRL, 32'h1, 1'b0);
    apb_expect(REG_STATUS, 32'h0, 1'b0);
  endtask

  task automatic run_until_done();
    while (!all_ops_finished()) begin
      step();
    end
    prune_finished_ops();
  endtask

  function automatic bit quiet();
    return all_ops_finished() && lookups.size() == 0 && release_queue.size() == 0 &&
           fill_queue.size() == 0 && model.evictions.size() == 0 && spill_row == 0 &&
           !response_pending && !request_offered && !lookup_active;
  endfunction

  // With nothing in flight every ready is up
  function automatic void check_idle_readies();
    if (req_ready !== 1'b1 || eng_res_ready !== 1'b1) begin
      fail($sformatf("req_ready %b eng_res_ready %b with nothing in flight", req_ready,
                     eng_res_ready));
    end
    if (ctrl_enable && !flush_running && dsp_ready !== 1'b1) begin
      fail("dsp_ready is 0 with lookups enabled, no use pending and the writeback buffer empty");
    end
  endfunction

  task automatic wait_quiet();
    while (!quiet()) begin
      step();
    end
    wait_cycles(WRITE_SETTLE + 8);
    check_idle_readies();
    block_idle = 1'b1;
    prune_finished_ops();
  endtask

  // Every tile the run touched must read the same in L2 as in the reference
  function automatic void compare_l2();
    int tiles;
    tiles = 0;
    foreach (model.truth.known[addr]) begin
      tiles++;
      for (int r = 0; r < ROWS; r++) begin
        row_state_t want;
        row_state_t got;
        word_mask_t diff;
        want = model.truth.get(addr, r);
        got = model.l2.get(addr, r);
        diff = word_differences(got.data, want.data, model.poison_exact(addr) ? '0 : want.poison);
        if (diff != '0) begin
          fail($sformatf("after the flush L2 holds other data for address %h row %0d (words %b)",
                         addr, r, diff));
        end
        if ((got.poison != '0) != (want.poison != '0)) begin
          fail($sformatf("after the flush L2 has error flag %b for address %h row %0d, expected %b",
                         got.poison != '0, addr, r, want.poison != '0));
        end
      end
    end
    note($sformatf("L2 matches the reference for %0d tiles", tiles));
  endfunction

  function automatic bit flush_poll(input int polls);
    if (apb_result_err) begin
      fail("STATUS read failed");
    end
    if (apb_result_data[0] === 1'b1 && apb_result_data[1] === 1'b1) begin
      fail("STATUS shows idle and flushing together");
    end
    if (polls > 2000) begin
      fail("flush did not reach idle");
      $finish;
    end
    return apb_result_data[0] === 1'b1;
  endfunction

  // Once idle: every dirty tile reached L2 and every slot is invalid
  function automatic void flush_finish();
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (model.valid[s] && model.dirty[s]) begin
        fail($sformatf("flush reached idle without writing back slot %0d (tile %0d)", s,
                       model.name[s]));
      end
    end
    if (model.evictions.size() != 0) begin
      fail($sformatf("flush reached idle with %0d chosen victims not drained",
                     model.evictions.size()));
    end
    if (spill_row != 0) begin
      fail("flush reached idle in the middle of a spilled tile");
    end
    if (fill_queue.size() != 0 || l2_req_valid === 1'b1) begin
      fail($sformatf("flush reached idle with a fill from L2 outstanding (%0d requests taken, request offered %b)",
                     fill_queue.size(), l2_req_valid));
    end
    for (int s = 0; s < NUM_SLOTS; s++) begin
      model.valid[s] = 1'b0;
      model.dirty[s] = 1'b0;
    end
    flush_running = 1'b0;
    last_flush_slot = -1;
  endfunction

  // Clear enable, wait for idle, and check that every dirty tile reached L2
  task automatic flush_and_compare();
    apb_write(REG_CTRL, 32'h0, 1'b0);
    flush_complete();
  endtask

  // Wait for idle after the enable was cleared, then compare L2
  task automatic flush_complete();
    int polls;
    polls = 0;
    do begin
      apb_issue(1'b0, REG_STATUS, '0);
      apb_wait();
      polls++;
    end while (!flush_poll(polls));
    flush_finish();
    compare_l2();
    if (!errors_injected) begin
      apb_expect(REG_ECC_CORR, 32'h0, 1'b0);
      apb_expect(REG_ECC_UNCORR, 32'h0, 1'b0);
      apb_expect(REG_ECC_LAST, 32'h0, 1'b0);
    end
  endtask

  task automatic finish_test();
    if (errors == 0) begin
      $display("test %s: %0d operations accepted (%0d ahead of an older one), %0d tiles spilled, %0d fill requests, %0d cycles",
               test_name, accepted_count, overtakes, spill_tiles, fill_requests, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d error(s) in test %s", errors, test_name);
    end
    $finish;
  endtask

  function automatic int rows_in_banks(input int bank, input int extra);
    return (bank % 4) + 4 * extra;
  endfunction

  // Stop the issue side: operations not fully looked up are squashed. One
  // whose group of four lookups has begun sends the rest of the group, since
  // the block always completes a group, and then releases its uses.
  task automatic cancel_undispatched();
    foreach (ops[i]) begin
      if (!ops[i].accepted && ops[i].lookups_sent < 4) begin
        ops[i].squash = 1'b1;
        ops[i].hold = 1'b0;
        ops[i].lookup_limit = 4;
        if (ops[i].lookups_sent == 0) begin
          ops[i].dropped = 1'b1;
        end
      end
    end
    if (lookup_active && lookup_op.lookups_sent == 0) begin
      lookup_offered = 1'b0;
      dsp_valid = 1'b0;
      lookup_op = null;
      lookup_active = 1'b0;
    end
  endtask

  // Operation with start rows in four different banks, rotated by phase
  function automatic trc_op add_phased_op(input int a, input int b, input int c, input int w,
                                          input int phase);
    return add_op(a, b, c, w, rows_in_banks(phase, rng.below(4)),
                  rows_in_banks(phase + 1, rng.below(4)), rows_in_banks(phase + 2, rng.below(4)),
                  rows_in_banks(phase + 3, rng.below(4)));
  endfunction

  // Fill all 64 slots, tiles first .. first+63 in slots 0 .. 63, and write every one
  task automatic fill_cache(input int first);
    for (int k = 0; k < 16; k++) begin
      void'(add_phased_op(first + 4 * k, first + 4 * k + 1, first + 4 * k + 2, first + 4 * k + 3, k));
    end
    for (int k = 0; k < 64; k++) begin
      if (k % 4 != 3) begin
        void'(add_phased_op(first + (k + 5) % 64, first + (k + 9) % 64, first + (k + 13) % 64,
                            first + k, k));
      end
    end
    run_until_done();
  endtask

  // ---------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------

  task automatic test_smoke();
    trc_op op;
    cycle_limit = 12000;
    startup(32'h0001_2345);

    // addresses outside the map, misaligned addresses and read-only writes
    apb_expect(12'h01C, 32'h0, 1'b1);
    apb_expect(12'h002, 32'h0, 1'b1);
    apb_expect(12'hFFC, 32'h0, 1'b1);
    apb_write(12'h020, 32'hFFFF_FFFF, 1'b1);
    apb_write(REG_STATUS, 32'h0000_0003, 1'b0);
    apb_expect(REG_STATUS, 32'h0, 1'b0);
    apb_expect(REG_ECC_CORR, 32'h0, 1'b0);
    apb_expect(REG_ECC_UNCORR, 32'h0, 1'b0);
    apb_expect(REG_ECC_LAST, 32'h0, 1'b0);
    apb_write(REG_ECC_LAST, 32'h8000_0001, 1'b0);
    apb_expect(REG_ECC_LAST, 32'h0, 1'b0);
    apb_expect(REG_ECC_INJECT, 32'h0, 1'b0);
    apb_write(REG_CTRL, 32'hFFFF_FFFF, 1'b0);
    apb_expect(REG_CTRL, 32'h1, 1'b0);
    void'(add_op(1, 2, 3, 4, 0, 1, 2, 3));
    void'(add_op(5, 6, 7, 8, 1, 2, 3, 0));
    void'(add_op(1, 5, 9, 10, 2, 3, 0, 1));
    void'(add_op(2, 6, 11, 4, 3, 8, 13, 2));
    run_until_done();
    wait_quiet();

    // latency of one hit on an idle block, start rows in three banks
    op = add_op(1, 2, 3, 10, 0, 1, 2, 3);
    run_until_done();
    if (op.replays != 0) begin
      fail($sformatf("the latency operation replayed %0d times", op.replays));
    end
    last_latency = int'(op.first_row_cycle - op.request_cycle);
    $display("FIGURE read_latency %0d", last_latency);
    if (last_latency > 6) begin
      fail($sformatf("first row %0d cycles after the request registered, the limit is 6",
                     last_latency));
    end
    wait_quiet();
    flush_and_compare();
    finish_test();
  endtask

  task automatic test_workload();
    int total;
    int warm;
    real average;
    cycle_limit = 30000;
    dispatch_ahead = 6;
    startup(32'h00C0_FFEE);
    total = 220;
    warm = 40;
    for (int i = 0; i < total; i++) begin
      void'(add_phased_op(100 + (3 * i) % 12, 100 + (3 * i + 1) % 12, 100 + (3 * i + 2) % 12,
                          200 + i % 12, i));
    end
    run_until_done();
    average = real'(accept_cycles[total - 1] - accept_cycles[warm]) / real'(total - 1 - warm);
    $display("FIGURE op_cycles %0.2f", average);
    if (average > 16.0) begin
      fail($sformatf("%0.2f cycles per operation in steady state, the limit is 16", average));
    end
    wait_quiet();
    flush_and_compare();
    finish_test();
  endtask

  task automatic test_victim();
    trc_op op;
    cycle_limit = 20000;
    startup(32'h0000_0777);

    // back-to-back misses from reset take slots 0, 1, 2 and 3
    op = add_op(10, 11, 12, 13, 0, 1, 2, 3);
    run_until_done();
    for (int i = 0; i < 4; i++) begin
      if (op.slot[i] != i) begin
        fail($sformatf("miss %0d after reset got slot %0d", i, op.slot[i]));
      end
    end

    // the rest of the slots, then a settled block
    for (int k = 1; k < 16; k++) begin
      void'(add_phased_op(10 + 4 * k, 11 + 4 * k, 12 + 4 * k, 13 + 4 * k, k));
    end
    run_until_done();
    wait_quiet();

    // a hit on the offered victim, then misses in the next cycles
    expect_exact_victim = 1'b1;
    op = add_op(10, 300, 301, 10, 0, 1, 2, 3);
    run_until_done();
    if (op.slot[1] == op.slot[0] || op.slot[2] == op.slot[0]) begin
      fail("a miss took the slot that the lookup before it had just hit");
    end
    wait_quiet();

    // the same with a miss between two hits
    op = add_op(11, 302, 12, 303, 1, 2, 3, 0);
    run_until_done();
    wait_quiet();

    // a release makes a slot eligible but leaves it recently used
    op = add_op(14, 15, 16, 17, 0, 1, 2, 3);
    op.squash = 1'b1;
    wait_quiet();
    op = add_op(304, 305, 306, 307, 0, 1, 2, 3);
    run_until_done();
    wait_quiet();
    expect_exact_victim = 1'b0;
    flush_and_compare();
    finish_test();
  endtask

  // A evicts a dirty tile and B brings it back, under load
  task automatic test_evict();
    int next_name;
    trc_op evicting [$];
    int predicted [$];
    int reached;
    cycle_limit = 40000;
    dispatch_ahead = 4;
    startup(32'h0004_0404);
    fill_cache(0);
    next_name = 64;
    l2_spill_pct = 35;
    for (int k = 0; k < 48; k++) begin
      int victim;
      int recent;
      trc_op op;
      while (lookup_active || lookups.size() > 0 || dispatch_index < ops.size()) begin
        step();
      end
      victim = model.least_recent(model.busy_mask());
      if (victim < 0) begin
        fail("no victim to predict");
        break;
      end
      recent = model.name[(victim + 17 + k) % NUM_SLOTS];
      if (recent == model.name[victim]) begin
        recent = model.name[(victim + 18) % NUM_SLOTS];
      end
      // Every third operation allocates a third new tile, which moves the
      // refill of B through the positions of the four outstanding fills.
      if (k % 3 == 2) begin
        op = add_phased_op(next_name, model.name[victim], next_name + 1, model.name[victim], k);
        next_name++;
      end else if (k % 2 == 0) begin
        op = add_phased_op(next_name, model.name[victim], recent, model.name[victim], k);
      end else begin
        op = add_phased_op(next_name, model.name[victim], model.name[victim], recent, k);
      end
      evicting.push_back(op);
      predicted.push_back(victim);
      next_name++;
      if (k == 24) begin
        l2_spill_pct = 100;
      end
    end
    run_until_done();

    // the case is reached when A took the predicted slot, so B missed
    reached = 0;
    foreach (evicting[k]) begin
      if (evicting[k].slot[0] == predicted[k]) begin
        reached++;
      end
    end
    note($sformatf("A evicted the tile of B in %0d of %0d operations", reached, evicting.size()));
    if (reached < 36) begin
      fail($sformatf("A took the least recently used slot in only %0d of %0d operations", reached,
                     evicting.size()));
    end
    note($sformatf("refills from the writeback buffer by allocation position: %0d %0d %0d %0d",
                   forwards_by_position[0], forwards_by_position[1], forwards_by_position[2],
                   forwards_by_position[3]));
    foreach (forwards_by_position[i]) begin
      if (forwards_by_position[i] < 4) begin
        fail($sformatf("only %0d refills from the writeback buffer at allocation position %0d",
                       forwards_by_position[i], i));
      end
    end
    wait_quiet();
    flush_and_compare();
    finish_test();
  endtask

  // Issue, L2 and engine settings of one stretch of a random run
  typedef struct {
    bit out_of_order;
    int ahead;
    int dispatch_gap;
    int request_gap;
    int req_ready;
    int fill;
    int spill;
    int result;
    bit after_reads;
    int replay;
    int latency;
  } traffic_knobs_t;

  function automatic void apply_knobs(input traffic_knobs_t knobs);
    issue_out_of_order = knobs.out_of_order;
    dispatch_ahead = knobs.ahead;
    dispatch_gap_pct = knobs.dispatch_gap;
    request_gap_pct = knobs.request_gap;
    l2_req_ready_pct = knobs.req_ready;
    l2_fill_pct = knobs.fill;
    l2_spill_pct = knobs.spill;
    res_pct = knobs.result;
    res_after_reads = knobs.after_reads;
    replay_wait = knobs.replay;
    l2_latency = knobs.latency;
  endfunction

  task automatic test_random();
    int total;
    int window;
    traffic_knobs_t stretches [6];
    cycle_limit = 60000;
    startup(32'h0100_0000 | (seed & 32'hFFFF));
    total = 150;
    window = 0;
    for (int i = 0; i < total; i++) begin
      int names [4];
      trc_op op;
      if (i % 25 == 0) begin
        stretches[i / 25].out_of_order = (i / 25 + seed) % 2 == 1;
        stretches[i / 25].ahead = 1 + rng.below(6);
        stretches[i / 25].dispatch_gap = rng.below(40);
        stretches[i / 25].request_gap = rng.below(40);
        stretches[i / 25].req_ready = 30 + rng.below(71);
        stretches[i / 25].fill = 30 + rng.below(71);
        stretches[i / 25].spill = 20 + rng.below(81);
        stretches[i / 25].result = 30 + rng.below(71);
        stretches[i / 25].after_reads = rng.chance(30);
        stretches[i / 25].replay = rng.below(6);
        stretches[i / 25].latency = rng.below(12);
      end
      window = (window + rng.below(3)) % 96;
      for (int k = 0; k < 4; k++) begin
        names[k] = rng.chance(75) ? (window + rng.below(40)) % 96 : rng.below(96);
      end
      if (rng.chance(15)) begin
        names[3] = names[0];
      end
      if (i > 0 && rng.chance(15)) begin
        names[rng.below(3)] = ops[ops.size() - 1].name[3];
      end
      op = add_op(names[0], names[1], names[2], names[3], rng.below(16), rng.below(16),
                  rng.below(16), rng.below(16));
      op.squash = rng.chance(6);
    end

    // settings by stretch of 25 operations
    while (!all_ops_finished()) begin
      apply_knobs(stretches[(accepted_count < 125) ? accepted_count / 25 : 5]);
      step();
    end
    wait_quiet();
    flush_and_compare();
    finish_test();
  endtask

  // Ordering duty of the issue queue, with the issue side free to let a
  // younger operation pass an older one that replays. The older one replays
  // on its A fill, which L2 holds back. A younger one that shares a written
  // tile with it waits for its hit, and one that shares none passes it.
  task automatic ordering_pair(input trc_op older, input trc_op younger, input trc_op passing,
                               input string what);
    int waited;
    waited = 0;
    while (!(older.replays >= 3 && passing.accepted) && waited < 1000) begin
      step();
      waited++;
    end
    if (older.replays < 3 || !passing.accepted) begin
      fail($sformatf("%s: %s replayed %0d times and was not passed by %s (sent %0d times)", what,
                     older.describe(), older.replays, passing.describe(), passing.requests));
    end
    if (younger.requests != 0 || younger.accepted) begin
      fail($sformatf("%s: %s was sent before the older %s hit", what, younger.describe(),
                     older.describe()));
    end
    l2_fill_hold = 1'b0;
    run_until_done();
    if (younger.accept_cycle <= older.accept_cycle) begin
      fail($sformatf("%s: %s was accepted before the older %s", what, younger.describe(),
                     older.describe()));
    end
  endtask

  task automatic ordering_duty();
    trc_op older;
    trc_op younger;
    trc_op passing;
    tile_rows earlier;
    int cached [16];

    // tiles cached by the run before
    cached = '{21, 22, 23, 24, 25, 26, 28, 29, 31, 32, 33, 34, 35, 40, 42, 44};
    foreach (cached[i]) begin
      if (model.find(cached[i]) < 0) begin
        fail($sformatf("tile %0d is not cached for the ordering test", cached[i]));
      end
    end

    // write of tile 40, then a read
    l2_fill_hold = 1'b1;
    older = add_op(60, 21, 22, 40, 0, 1, 2, 3);
    younger = add_op(40, 23, 24, 41, 1, 2, 3, 0);
    passing = add_op(25, 26, 28, 42, 2, 3, 0, 1);
    ordering_pair(older, younger, passing, "a read after a replayed write");
    for (int r = 0; r < ROWS; r++) begin
      if (younger.expected[OPERAND_A].rows[r].data !== older.result_value(r)) begin
        fail($sformatf("%s is expected to read row %0d of tile 40 other than the result of %s",
                       younger.describe(), r, older.describe()));
        break;
      end
    end
    wait_quiet();

    // read of tile 40, then a write
    l2_fill_hold = 1'b1;
    earlier = model.truth.snapshot(tile_address(model.base, 40));
    older = add_op(61, 40, 28, 43, 0, 1, 2, 3);
    younger = add_op(29, 31, 32, 40, 1, 2, 3, 0);
    passing = add_op(33, 34, 35, 44, 2, 3, 0, 1);
    ordering_pair(older, younger, passing, "a write after a replayed read");
    for (int r = 0; r < ROWS; r++) begin
      if (older.expected[OPERAND_B].rows[r].data !== earlier.rows[r].data) begin
        fail($sformatf("%s is expected to read row %0d of tile 40 other than the tile before %s",
                       older.describe(), r, younger.describe()));
        break;
      end
    end
    wait_quiet();
  endtask

  task automatic test_conflict();
    int total;
    real average;
    cycle_limit = 20000;
    dispatch_ahead = 5;
    issue_out_of_order = 1'b1;
    startup(32'h0000_0C0F);
    total = 60;
    for (int i = 0; i < total; i++) begin
      int bank;
      bank = i % 4;
      case (i % 3)
        0: void'(add_op(20 + i % 6, 26 + i % 6, 32 + i % 6, 40 + i % 8, bank, bank + 4, bank + 8,
                        bank + 12));
        1: void'(add_op(20 + i % 6, 20 + i % 6, 32 + i % 6, 40 + i % 8, bank, bank, bank,
                        (bank + 1) % 4));
        default: void'(add_op(26 + i % 6, 32 + i % 6, 20 + i % 6, 40 + i % 8, bank,
                              (bank + 1) % 4, bank + 4, bank + 8));
      endcase
    end
    run_until_done();
    average = real'(accept_cycles[total - 1] - accept_cycles[10]) / real'(total - 11);
    note($sformatf("%0.2f cycles per operation with start rows sharing banks", average));
    wait_quiet();
    ordering_duty();
    flush_and_compare();
    finish_test();
  endtask

  function automatic int lookups_answered_of(input trc_op group [$]);
    int total;
    total = 0;
    foreach (group[k]) begin
      total += group[k].lookups_answered;
    end
    return total;
  endfunction

  // Lookups of the tile in one slot, offered back to back without releases,
  // raise its count to 127. dsp_ready falls once a count above 125 is
  // answered, so only 127 of the 144 lookups offered transfer until uses end.
  // In the long form the slot is then made the least recently used, misses
  // follow while its uses are pending, and the waiting operations run.
  task automatic count_to_maximum(input int slot, input bit long_form, input int miss_name);
    trc_op counted [$];
    trc_op misses;
    trc_op op;
    int waited;
    int others [$];
    if (!model.valid[slot]) begin
      fail($sformatf("slot %0d holds no tile for the count test", slot));
      return;
    end
    for (int k = 0; k < 36; k++) begin
      op = add_op(model.name[slot], model.name[slot], model.name[slot], model.name[slot], 0, 1, 2, 3);
      op.hold = 1'b1;
      counted.push_back(op);
    end
    waited = 0;
    while (lookups_answered_of(counted) < 127 && waited < 400) begin
      step();
      waited++;
    end
    for (int k = 0; k < (long_form ? 300 : 12); k++) begin
      step();
      if (lookups_answered_of(counted) != 127) begin
        fail($sformatf("%0d lookups of the tile in slot %0d were answered, its count stops at 127",
                       lookups_answered_of(counted), slot));
        break;
      end
      if (dsp_ready !== 1'b0) begin
        fail($sformatf("dsp_ready is 1 while the count of slot %0d is 127", slot));
        break;
      end
    end
    if (counted[0].slot[0] != slot) begin
      fail($sformatf("the tile of slot %0d was found in slot %0d", slot, counted[0].slot[0]));
    end

    // Four releases bring the count to 123, and four more lookups raise it
    // to 127 again.
    if (!long_form) begin
      counted[0].squash = 1'b1;
      counted[0].hold = 1'b0;
      waited = 0;
      while (lookups_answered_of(counted) < 131 && waited < 40) begin
        step();
        waited++;
      end
      wait_cycles(8);
      if (lookups_answered_of(counted) != 131) begin
        fail($sformatf("%0d lookups of the tile in slot %0d were answered after four releases, expected 131",
                       lookups_answered_of(counted), slot));
      end
      foreach (counted[k]) begin
        counted[k].squash = 1'b1;
        counted[k].hold = 1'b0;
      end
      run_until_done();
      return;
    end

    // Releases of five operations let every lookup through and leave 124
    // uses pending.
    for (int k = 0; k < 5; k++) begin
      counted[k].squash = 1'b1;
      counted[k].hold = 1'b0;
    end
    waited = 0;
    while (lookups_answered_of(counted) < 4 * counted.size() && waited < 400) begin
      step();
      waited++;
    end
    if (lookups_answered_of(counted) < 4 * counted.size()) begin
      fail($sformatf("only %0d lookups of the tile in slot %0d were answered after 20 releases",
                     lookups_answered_of(counted), slot));
    end

    // slot made least recently used, then misses
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (s != slot && model.valid[s]) begin
        others.push_back(model.name[s]);
      end
    end
    for (int k = 0; k < others.size(); k += 4) begin
      op = add_op(others[k], others[(k + 1) % others.size()], others[(k + 2) % others.size()],
                  others[(k + 3) % others.size()], 0, 1, 2, 3);
      op.squash = 1'b1;
    end
    misses = add_op(miss_name, miss_name + 1, miss_name + 2, miss_name + 3, 0, 1, 2, 3);
    waited = 0;
    while (misses.lookups_answered < 4 && waited < 600) begin
      step();
      waited++;
    end
    for (int i = 0; i < 4; i++) begin
      if (misses.lookups_answered < 4 || misses.slot[i] == slot) begin
        fail($sformatf("a miss took slot %0d, or none was answered, while the slot had 124 uses pending",
                       slot));
        break;
      end
    end

    // waiting operations run
    foreach (counted[k]) begin
      counted[k].hold = 1'b0;
    end
    run_until_done();
  endtask

  // A release of a slot whose count is 0 leaves the count at 0, so the slot
  // stays the victim and dsp_ready stays 1
  task automatic release_at_zero();
    int victim;
    trc_op op;
    victim = model.least_recent(model.busy_mask());
    release_queue.push_back(victim);
    wait_cycles(4);
    for (int k = 0; k < 40; k++) begin
      step();
      if (dsp_ready !== 1'b1) begin
        fail($sformatf("dsp_ready is %b after a release of slot %0d at count 0", dsp_ready, victim));
        break;
      end
    end
    expect_exact_victim = 1'b1;
    op = add_op(990, 991, 992, 993, 0, 1, 2, 3);
    run_until_done();
    expect_exact_victim = 1'b0;
    if (op.slot[OPERAND_A] != victim) begin
      fail($sformatf("the first miss after a release of slot %0d at count 0 took slot %0d", victim,
                     op.slot[OPERAND_A]));
    end
    wait_quiet();
  endtask

  // Dispatch until no slot is left, squash everything while dsp_ready is low
  task automatic test_squash();
    trc_op held [$];
    trc_op single;
    trc_op op;
    int low_cycles;
    int waited;
    cycle_limit = 60000;
    startup(32'h0000_5005);

    // slot 0 holds four uses of one tile, slots 1 to 63 one use of each other tile
    single = add_op(499, 499, 499, 499, 0, 1, 2, 3);
    single.hold = 1'b1;
    for (int k = 0; k < 15; k++) begin
      op = add_op(500 + 4 * k, 501 + 4 * k, 502 + 4 * k, 503 + 4 * k, 0, 1, 2, 3);
      op.hold = 1'b1;
      held.push_back(op);
    end
    op = add_op(560, 561, 561, 562, 0, 1, 2, 3);
    op.hold = 1'b1;
    held.push_back(op);
    op = add_op(600, 601, 602, 603, 0, 1, 2, 3);
    dispatch_ahead = 20;
    while (held[15].lookups_answered < 4) begin
      step();
    end

    // the next lookup cannot transfer while every count is held
    low_cycles = 0;
    for (int k = 0; k < 200; k++) begin
      step();
      if (dsp_ready !== 1'b0) begin
        low_cycles = -1000;
      end
      low_cycles++;
      if (op.lookups_sent != 0) begin
        fail("a lookup transferred while all 64 slots had pending uses");
        break;
      end
    end
    if (low_cycles <= 0) begin
      fail("dsp_ready rose while all 64 slots had pending uses");
    end

    // Releasing slot 0 frees exactly one slot, below the last group of
    // eight. The first miss takes it, and no second lookup may follow.
    single.squash = 1'b1;
    single.hold = 1'b0;
    waited = 0;
    while (op.lookups_answered == 0 && waited < 100) begin
      step();
      waited++;
    end
    if (op.lookups_answered == 0) begin
      fail("no lookup transferred after the only free slot was released");
    end else if (op.slot[0] != single.slot[0]) begin
      fail($sformatf("the miss took slot %0d, the only free slot is %0d", op.slot[0],
                     single.slot[0]));
    end
    for (int k = 0; k < 100; k++) begin
      step();
      if (op.lookups_sent > 1) begin
        fail("a second lookup transferred after the only free slot was taken");
        break;
      end
      if (dsp_ready !== 1'b0) begin
        fail("dsp_ready is 1 after the only free slot was taken");
        break;
      end
    end

    // squash every held operation with releases
    foreach (held[k]) begin
      held[k].squash = 1'b1;
      held[k].hold = 1'b0;
    end
    run_until_done();
    wait_quiet();

    // the squashed tiles are still cached and hit, new ones take free slots
    void'(add_op(504, 508, 512, 700, 0, 1, 2, 3));
    void'(add_op(701, 702, 516, 703, 1, 2, 3, 0));
    run_until_done();
    wait_quiet();

    // Every slot in turn: lookups of its tile raise the count to the
    // maximum, and in three slots the waiting operations then run
    dispatch_ahead = 60;
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      count_to_maximum(slot, slot == 0 || slot == 29 || slot == 63, 904 + 4 * (slot / 29));
    end
    wait_quiet();
    release_at_zero();
    void'(add_op(520, 521, 522, 523, 0, 1, 2, 3));
    run_until_done();
    wait_quiet();
    flush_and_compare();
    finish_test();
  endtask

  // While the flush must still run, STATUS reads flushing and not idle, and
  // a write of BASE is refused, for at least the given number of cycles
  task automatic expect_flush_held(input int cycles, input logic [31:0] base, input string reason);
    logic [31:0] value;
    bit error;
    longint end_cycle;
    end_cycle = cycle + cycles;
    while (cycle < end_cycle) begin
      apb_read(REG_STATUS, value, error);
      if (error || value !== 32'h2) begin
        fail($sformatf("STATUS reads %h (pslverr %b) while %s, the flush must still run", value,
                       error, reason));
        return;
      end
    end
    apb_write(REG_BASE, base ^ 32'h0000_0F00, 1'b1);
    apb_expect(REG_BASE, base, 1'b0);
  endtask

  // The enable clears after the given number of lookups of an operation's
  // group of four. The dispatch side holds the rest until the APB write has
  // completed, so the clear surely lands inside the group. The block takes
  // the rest of the group and nothing of the next operation, the operation
  // runs or is squashed, and the flush reaches idle.
  task automatic clear_inside_group(input int taken, input bit squash_group, input int first_name);
    trc_op group_op;
    trc_op next_op;
    int waited;
    apb_write(REG_CTRL, 32'h1, 1'b0);
    group_op = add_op(first_name, first_name + 1, first_name + 2, first_name + 3, 0, 1, 2, 3);
    group_op.lookup_limit = taken;
    next_op = add_op(first_name + 4, first_name + 5, first_name + 6, first_name + 7, 1, 2, 3, 0);
    waited = 0;
    while (group_op.lookups_answered < taken && waited < 200) begin
      step();
      waited++;
    end
    if (group_op.lookups_answered < taken) begin
      fail($sformatf("only %0d of the first %0d lookups of %s were answered", group_op.lookups_answered,
                     taken, group_op.describe()));
    end
    wait_cycles(4);
    apb_write(REG_CTRL, 32'h0, 1'b0);

    // rest of the group, nothing more
    group_op.lookup_limit = 4;
    if (squash_group) begin
      group_op.squash = 1'b1;
    end
    waited = 0;
    while (taken > 0 && group_op.lookups_sent < 4 && waited < 100) begin
      step();
      waited++;
    end
    if (taken > 0 && group_op.lookups_sent < 4) begin
      fail($sformatf("the enable cleared after %0d lookups of a group, and only %0d of its four transferred",
                     taken, group_op.lookups_sent));
    end
    for (int k = 0; k < 300; k++) begin
      step();
      if (next_op.lookups_sent != 0 || (taken == 0 && group_op.lookups_sent != 0)) begin
        fail($sformatf("a lookup of the next operation transferred after the enable cleared %0d lookups into a group",
                       taken));
        break;
      end
      if (dsp_ready !== 1'b0) begin
        fail($sformatf("dsp_ready is %b after the group that the enable cleared in has ended", dsp_ready));
        break;
      end
    end
    cancel_undispatched();
    flush_complete();
    if (!op_finished(group_op)) begin
      fail($sformatf("the flush reached idle before %s ran or released its uses", group_op.describe()));
    end
    if (taken > 0 && !squash_group && !group_op.accepted) begin
      fail($sformatf("%s was not accepted during the flush", group_op.describe()));
    end
  endtask

  // A dirty tile's spill held back by L2: idle and a writable BASE wait for
  // the last spill row. The same name then misses under the new base and
  // reads the new context's tile.
  task automatic flush_waits_for_spill(input logic [31:0] old_base, input logic [31:0] new_base);
    trc_op reader;
    int waited;
    apb_write(REG_BASE, old_base, 1'b0);
    apb_write(REG_CTRL, 32'h1, 1'b0);
    void'(add_op(840, 841, 842, 843, 0, 1, 2, 3));
    run_until_done();
    wait_quiet();
    l2_spill_hold = 1'b1;
    apb_write(REG_CTRL, 32'h0, 1'b0);
    expect_flush_held(600, old_base, "L2 holds back the spill of tile 843");
    if (l2_spill_valid !== 1'b1) begin
      fail("no spill row is offered while the flush waits for L2");
    end

    // all but the last row
    spill_row_budget = ROWS - 1;
    l2_spill_hold = 1'b0;
    waited = 0;
    while (spill_row < ROWS - 1 && waited < 300) begin
      step();
      waited++;
    end
    if (spill_row != ROWS - 1) begin
      fail($sformatf("L2 took %0d spill rows of tile 843, expected 15", spill_row));
    end
    expect_flush_held(300, old_base, "the last spill row of tile 843 waits for L2");
    spill_row_budget = -1;
    flush_complete();

    // new context
    apb_write(REG_BASE, new_base, 1'b0);
    apb_expect(REG_BASE, new_base, 1'b0);
    apb_write(REG_CTRL, 32'h1, 1'b0);
    reader = add_op(843, 840, 841, 844, 0, 1, 2, 3);
    run_until_done();
    for (int r = 0; r < ROWS; r++) begin
      if (reader.expected[OPERAND_A].rows[r].data !== l2_initial_row(tile_address(new_base, 843), r)) begin
        fail($sformatf("tile 843 under the new base is expected with other data in row %0d", r));
        break;
      end
    end
    wait_quiet();
  endtask

  // A squashed miss whose fill L2 holds back: idle and a writable BASE wait
  // for the 16th fill row. A miss under the new base then reuses the slot.
  task automatic flush_waits_for_fill(input logic [31:0] new_base);
    trc_op squashed;
    trc_op reader;
    int waited;
    logic [31:0] old_base;
    old_base = model.base;
    apb_write(REG_CTRL, 32'h1, 1'b0);
    fill_row_budget = 0;
    squashed = add_op(850, 850, 850, 850, 0, 1, 2, 3);
    squashed.squash = 1'b1;
    waited = 0;
    while (!(op_finished(squashed) && fill_queue.size() == 1) && waited < 300) begin
      step();
      waited++;
    end
    if (!op_finished(squashed) || fill_queue.size() != 1) begin
      fail("the squashed miss did not release its uses or send its fill request");
    end
    apb_write(REG_CTRL, 32'h0, 1'b0);
    expect_flush_held(600, old_base, "L2 holds back the fill of a squashed miss");

    // all but the last row
    fill_row_budget = ROWS - 1;
    waited = 0;
    while (fill_queue.size() > 0 && fill_queue[0].sent < ROWS - 1 && waited < 300) begin
      step();
      waited++;
    end
    if (fill_queue.size() == 0 || fill_queue[0].sent != ROWS - 1) begin
      fail("L2 did not send 15 rows of the squashed miss's fill");
    end
    expect_flush_held(300, old_base, "the last fill row of a squashed miss waits for L2");
    fill_row_budget = -1;
    flush_complete();

    // new context, same slot
    apb_write(REG_BASE, new_base, 1'b0);
    apb_write(REG_CTRL, 32'h1, 1'b0);
    reader = add_op(850, 851, 852, 853, 0, 1, 2, 3);
    run_until_done();
    if (reader.slot[OPERAND_A] != squashed.slot[OPERAND_A]) begin
      fail($sformatf("the miss after the flush took slot %0d, not slot %0d of the squashed miss",
                     reader.slot[OPERAND_A], squashed.slot[OPERAND_A]));
    end
    for (int r = 0; r < ROWS; r++) begin
      if (reader.expected[OPERAND_A].rows[r].data !== l2_initial_row(tile_address(new_base, 850), r)) begin
        fail($sformatf("tile 850 under the new base is expected with other data in row %0d", r));
        break;
      end
    end
    wait_quiet();
  endtask

  // A base write in mid-traffic is refused, then a flush and a new context
  task automatic test_flush();
    logic [31:0] first_base;
    logic [31:0] second_base;
    cycle_limit = 60000;
    first_base = 32'h0000_F1F1;
    second_base = 32'h0002_F2F2;
    dispatch_ahead = 4;
    res_pct = 60;
    startup(first_base);
    for (int i = 0; i < 40; i++) begin
      void'(add_op(800 + rng.below(20), 800 + rng.below(20), 800 + rng.below(20),
                   800 + rng.below(20), rng.below(16), rng.below(16), rng.below(16),
                   rng.below(16)));
    end
    while (accepted_count < 10) begin
      step();
    end
    apb_write(REG_BASE, second_base, 1'b1);
    apb_expect(REG_BASE, first_base, 1'b0);
    while (accepted_count < 20) begin
      step();
    end

    // flush with operations still in flight
    cancel_undispatched();
    flush_and_compare();
    apb_expect(REG_STATUS, 32'h1, 1'b0);
    apb_write(REG_BASE, second_base, 1'b0);
    apb_expect(REG_BASE, second_base, 1'b0);
    apb_write(REG_CTRL, 32'h1, 1'b0);

    // the same names in the new context come from the new base
    for (int i = 0; i < 30; i++) begin
      void'(add_op(800 + rng.below(20), 800 + rng.below(20), 800 + rng.below(20),
                   800 + rng.below(20), rng.below(16), rng.below(16), rng.below(16),
                   rng.below(16)));
    end
    run_until_done();

    // setting enable during a flush lets the flush finish first, so the
    // next lookup finds every slot invalid and takes slot 0
    apb_write(REG_CTRL, 32'h0, 1'b0);
    apb_write(REG_CTRL, 32'h1, 1'b0);
    flush_until_lookup = 1'b1;
    void'(add_op(801, 802, 803, 804, 0, 1, 2, 3));
    run_until_done();
    wait_quiet();
    apb_expect(REG_STATUS, 32'h0, 1'b0);
    flush_and_compare();

    // enable cleared inside groups and between them
    clear_inside_group(1, 1'b0, 860);
    clear_inside_group(2, 1'b1, 868);
    clear_inside_group(3, 1'b0, 876);
    clear_inside_group(0, 1'b0, 884);

    // idle after the last spill and fill rows
    flush_waits_for_spill(32'h0003_F3F3, 32'h0004_F4F4);
    flush_and_compare();
    flush_waits_for_fill(32'h0005_F5F5);
    flush_and_compare();
    finish_test();
  endtask

  // Offer one directed request for the next edge, outside the issue agent
  function automatic void directed_request(input trc_op op, input bit expect_replay,
                                           input string reason);
    if (req_ready !== 1'b1) begin
      fail("req_ready is 0 where a directed request was to transfer");
      return;
    end
    op.directed = 1'b1;
    check_issue_order(op);
    offer_request(op);
    response_op = op;
    response_pending = 1'b1;
    response_cycle = cycle + 1;
    op.request_cycle = cycle + 1;
    response_must_replay = expect_replay;
    response_must_hit = 1'b0;
    response_reason = reason;
  endfunction

  task automatic test_bypass();
    trc_op holder;
    trc_op stale;
    trc_op writer;
    trc_op reader;
    trc_op mismatch;
    cycle_limit = 30000;
    startup(32'h0000_B1B1);
    for (int k = 0; k < 16; k++) begin
      void'(add_phased_op(4 * k, 4 * k + 1, 4 * k + 2, 4 * k + 3, k));
    end
    run_until_done();
    wait_quiet();
    expect_exact_victim = 1'b1;

    // A request for the old name registers at the edge that allocates its
    // slot. The requests here share no written tile with the holder, so the
    // issue queue may send them while the holder waits.
    holder = add_op(1, 2, 100, 3, 0, 1, 2, 3);
    holder.hold = 1'b1;
    while (holder.lookups_sent < 3) begin
      step();
    end
    step();
    stale = new(op_count);
    op_count++;
    stale.name[0] = 0;
    stale.name[1] = 1;
    stale.name[2] = 2;
    stale.name[3] = 0;
    for (int i = 0; i < 4; i++) begin
      stale.slot[i] = SLOT_W'(i % 3);
      stale.row[i] = ROW_W'(i);
    end
    directed_request(stale, 1'b1, "slot 0 is allocated to tile 100 at this edge");
    step();
    if (holder.slot[2] != 0) begin
      fail($sformatf("tile 100 went to slot %0d, the least recently used slot is 0",
                     holder.slot[2]));
    end

    // a request for the new name at the next edge replays, the fill is not done
    stale = new(op_count);
    op_count++;
    stale.name[0] = 100;
    stale.name[1] = 1;
    stale.name[2] = 2;
    stale.name[3] = 4;
    for (int i = 0; i < 4; i++) begin
      stale.slot[i] = SLOT_W'(i);
      stale.row[i] = ROW_W'(i);
    end
    stale.slot[3] = SLOT_W'(4);
    while (req_ready !== 1'b1) begin
      step();
    end
    directed_request(stale, 1'b1, "the fill of slot 0 has not finished");
    step();

    // the holder replays while the fill is held back, then hits
    l2_fill_hold = 1'b1;
    holder.hold = 1'b0;
    wait_cycles(150);
    if (holder.accepted) begin
      fail("an operation hit while its fill was held back");
    end
    if (holder.replays == 0) begin
      fail("no replay was seen while the fill was held back");
    end
    l2_fill_hold = 1'b0;
    run_until_done();
    wait_quiet();

    // name mismatch: A names the slot of its B tile
    holder = add_op(5, 6, 7, 8, 0, 1, 2, 3);
    holder.hold = 1'b1;
    while (holder.lookups_answered < 4) begin
      step();
    end
    mismatch = new(op_count);
    op_count++;
    mismatch.name = holder.name;
    mismatch.row = holder.row;
    mismatch.slot = holder.slot;
    mismatch.slot[0] = holder.slot[1];
    mismatch.name[3] = 9;
    mismatch.slot[3] = SLOT_W'(model.find(9));
    while (req_ready !== 1'b1) begin
      step();
    end
    directed_request(mismatch, 1'b1, "A names a slot that holds another tile");
    step();
    step();
    holder.hold = 1'b0;
    run_until_done();
    wait_quiet();

    // A request at each operand position names a slot at the edge that
    // allocates it, first with the old name and then with the new one, and
    // the two names differ in every bit. Both replay. In the second round
    // the request at that edge carries the new name, which the bypass
    // delivers, and it replays because the slot is not filled.
    for (int round = 0; round < 8; round++) begin
      int position;
      int victim;
      int old_name;
      int new_name;
      bit edge_new;
      position = round % 4;
      edge_new = round >= 4;
      victim = model.least_recent(model.busy_mask());
      old_name = model.name[victim];
      new_name = ~old_name & 10'h3FF;
      // The holder is squashed, so the requests below, which share its tiles,
      // need not wait for it.
      holder = add_op(model.name[(victim + 1) % NUM_SLOTS], model.name[(victim + 2) % NUM_SLOTS],
                      model.name[(victim + 3) % NUM_SLOTS], new_name, 0, 1, 2, 3);
      holder.hold = 1'b1;
      holder.squash = 1'b1;
      while (holder.lookups_sent < 4) begin
        step();
      end
      step();
      for (int name_kind = 0; name_kind < 2; name_kind++) begin
        stale = new(op_count);
        op_count++;
        for (int i = 0; i < 4; i++) begin
          stale.name[i] = holder.name[i % 3];
          stale.slot[i] = holder.slot[i % 3];
          stale.row[i] = ROW_W'(i);
        end
        stale.name[position] = NAME_W'(name_kind == 0 && !edge_new ? old_name : new_name);
        stale.slot[position] = SLOT_W'(victim);
        if (name_kind == 1) begin
          while (req_ready !== 1'b1) begin
            step();
          end
        end
        directed_request(stale, 1'b1, name_kind == 0 ?
                         $sformatf("slot %0d is allocated to tile %0d at this edge", victim, new_name) :
                         $sformatf("the fill of slot %0d has not finished", victim));
        step();
      end
      if (holder.slot[3] != victim) begin
        fail($sformatf("tile %0d went to slot %0d, the least recently used slot is %0d",
                       new_name, holder.slot[3], victim));
      end
      holder.hold = 1'b0;
      run_until_done();
      wait_quiet();
    end

    // reads of a slot with result rows outstanding replay, as A, B and C
    for (int position = 0; position < 3; position++) begin
      res_hold = 1'b1;
      writer = add_op(9, 10, 11, 20 + position, 0, 1, 2, 3);
      case (position)
        0: reader = add_op(20, 9, 10, 30, 1, 2, 3, 0);
        1: reader = add_op(9, 21, 10, 31, 1, 2, 3, 0);
        default: reader = add_op(9, 10, 22, 32, 1, 2, 3, 0);
      endcase
      while (!writer.accepted) begin
        step();
      end
      wait_cycles(100);
      if (reader.accepted) begin
        fail($sformatf("%s hit while the result rows of %s were held back", reader.describe(),
                       writer.describe()));
      end
      if (reader.replays == 0) begin
        fail("no replay was seen while result rows were outstanding");
      end
      res_hold = 1'b0;
      run_until_done();
    end
    wait_quiet();
    expect_exact_victim = 1'b0;
    flush_and_compare();
    finish_test();
  endtask

  // An access that the core reset meets may complete normally only when the
  // reset acted less than 32 ns before its last edge. We take the latest edge
  // at which the synchronized reset can act, three clk edges after the pin.
  function automatic void check_access_at_core_reset(input string what,
                                                     input logic [31:0] old_value);
    realtime margin;
    margin = apb_complete_time - (core_fall_time + 2.5 * period_ns);
    note($sformatf("%s: pslverr %b, completed %0.1f ns after the reset acted", what,
                   apb_result_err, margin));
    if (apb_aborted) begin
      fail($sformatf("%s was cut short", what));
    end else if (apb_result_err === 1'b1) begin
      if (!apb_cmd_write && apb_result_data !== 32'h0) begin
        fail($sformatf("%s: prdata %h with pslverr, expected 0", what, apb_result_data));
      end
    end else if (margin >= 32.0) begin
      fail($sformatf("%s completed without pslverr %0.1f ns after the reset acted", what, margin));
    end else if (!apb_cmd_write && apb_result_data !== old_value) begin
      fail($sformatf("%s completed normally with %h, expected the value from before the reset %h",
                     what, apb_result_data, old_value));
    end
  endfunction

  // Traffic over a small set of tiles, for the reset test
  task automatic add_reset_traffic(input int count);
    for (int i = 0; i < count; i++) begin
      void'(add_phased_op(900 + rng.below(12), 900 + rng.below(12), 900 + rng.below(12),
                          900 + rng.below(12), i));
    end
  endtask

  task automatic test_resets();
    logic [31:0] base;
    logic [31:0] value;
    bit error;
    trc_op first;
    int polls;
    cycle_limit = 40000;
    base = 32'h0000_4E5E;
    dispatch_ahead = 4;
    startup(base);
    add_reset_traffic(30);
    while (accepted_count < 8) begin
      step();
    end

    // core reset alone, in mid-traffic, with APB accesses during it
    core_reset_assert();
    wait_cycles(6);
    apb_write(REG_BASE, 32'h0000_0BAD, 1'b1);
    apb_expect(REG_CTRL, 32'h0, 1'b1);

    // a request held through reset transfers in the first cycle that req_ready is 1
    first = new(op_count);
    op_count++;
    first.name[0] = 900;
    first.name[1] = 901;
    first.name[2] = 902;
    first.name[3] = 903;
    for (int i = 0; i < 4; i++) begin
      first.slot[i] = SLOT_W'(i);
      first.row[i] = ROW_W'(i);
    end
    first.directed = 1'b1;
    offer_request(first);
    request_op = first;
    request_pending = 1'b1;
    request_offered = 1'b1;
    core_reset_release();
    while (first.request_cycle == 0) begin
      step();
      if (cycle > core_rise_cycle + 3 && first.request_cycle == 0) begin
        fail("the request held through reset did not transfer when req_ready rose");
        break;
      end
    end
    if (first.request_cycle != 0) begin
      note($sformatf("first request after core reset transferred %0d cycles after rst_n rose",
                     first.request_cycle - core_rise_cycle));
    end

    // the first APB access that the specification allows after the core reset
    apb_start_edge = 5;
    apb_expect(REG_CTRL, 32'h0, 1'b0);
    apb_expect(REG_BASE, 32'h0, 1'b0);
    apb_expect(REG_STATUS, 32'h1, 1'b0);
    apb_expect(REG_ECC_LAST, 32'h0, 1'b0);
    apb_write(REG_BASE, base, 1'b0);
    apb_write(REG_CTRL, 32'h1, 1'b0);

    // traffic again: what was cached is lost and L2's data come back
    add_reset_traffic(20);
    while (accepted_count < 16) begin
      step();
    end

    // APB reset alone, in mid-access, with core traffic running
    apb_cmd_write = 1'b1;
    apb_cmd_addr = REG_CTRL;
    apb_cmd_wdata = 32'h1;
    apb_done = 1'b0;
    apb_start = 1'b1;
    while (apb_phase != 2) begin
      step();
    end
    apb_reset_cycles = 5;
    while (!apb_done) begin
      step();
    end
    if (!apb_aborted) begin
      fail("the APB access was not cut short by presetn");
    end

    // an access offered before presetn rises starts in the first cycle after it
    apb_cmd_write = 1'b0;
    apb_cmd_addr = REG_BASE;
    apb_done = 1'b0;
    apb_start = 1'b1;
    while (!apb_done) begin
      step();
    end
    if (apb_aborted || apb_result_err !== 1'b0 || apb_result_data !== base) begin
      fail($sformatf("APB read right after the APB reset: %h pslverr %b, expected %h and 0",
                     apb_result_data, apb_result_err, base));
    end
    apb_expect(REG_CTRL, 32'h1, 1'b0);
    run_until_done();
    wait_quiet();

    // an APB access under way when the core enters reset
    add_reset_traffic(10);
    while (accepted_count < 24) begin
      step();
    end
    apb_cmd_write = 1'b0;
    apb_cmd_addr = REG_BASE;
    apb_done = 1'b0;
    apb_start = 1'b1;
    while (apb_phase != 2 && !apb_done) begin
      step();
    end
    core_reset_assert();
    while (!apb_done) begin
      step();
    end
    check_access_at_core_reset("APB read of BASE under way at core reset", base);
    wait_cycles(4);
    core_reset_release();
    wait_cycles(8);

    // an access one pclk cycle into the access phase when the core reset strikes
    apb_cmd_write = 1'b1;
    apb_cmd_addr = REG_ECC_INJECT;
    apb_cmd_wdata = ecc_inject_value(1'b0, 1, 3, 0, 1'b0);
    apb_done = 1'b0;
    apb_start = 1'b1;
    while (apb_phase != 2 && !apb_done) begin
      step();
    end
    wait_cycles(11);
    core_reset_assert();
    while (!apb_done) begin
      step();
    end
    check_access_at_core_reset("APB write of ECC_INJECT under way at core reset", '0);
    wait_cycles(4);
    core_reset_release();
    wait_cycles(8);
    apb_start_edge = 5;
    apb_expect(REG_ECC_INJECT, 32'h0, 1'b0);
    apb_expect(REG_BASE, 32'h0, 1'b0);

    // the block works after all this
    apb_write(REG_BASE, base, 1'b0);
    apb_write(REG_CTRL, 32'h1, 1'b0);
    add_reset_traffic(12);
    run_until_done();
    wait_quiet();

    // A core reset in mid-flush: eight dirty tiles, and the spill port held so
    // that the buffer fills and later spills wait. The flush after the reset
    // finds nothing to write back and must reach idle at once.
    for (int k = 0; k < 8; k++) begin
      void'(add_phased_op(900 + k, 901 + k, 902 + k, 920 + k, k));
    end
    run_until_done();
    wait_quiet();
    l2_spill_hold = 1'b1;
    apb_write(REG_CTRL, 32'h0, 1'b0);
    wait_cycles(200);
    apb_expect(REG_STATUS, 32'h2, 1'b0);
    if (l2_spill_valid !== 1'b1) begin
      fail("no spill row is offered in mid-flush while the spill port is held");
    end
    core_reset_assert();
    l2_spill_hold = 1'b0;
    wait_cycles(6);
    core_reset_release();
    wait_cycles(8);
    apb_start_edge = 5;
    apb_expect(REG_STATUS, 32'h1, 1'b0);
    apb_write(REG_BASE, base, 1'b0);
    apb_write(REG_CTRL, 32'h1, 1'b0);
    apb_write(REG_CTRL, 32'h0, 1'b0);
    polls = 0;
    do begin
      apb_issue(1'b0, REG_STATUS, '0);
      apb_wait();
      polls++;
    end while (apb_result_data[0] !== 1'b1 && polls < 20);
    if (apb_result_data[0] !== 1'b1) begin
      fail("the flush after a core reset in mid-flush did not reach idle");
    end
    flush_finish();
    apb_write(REG_CTRL, 32'h1, 1'b0);
    add_reset_traffic(12);
    run_until_done();
    wait_quiet();
    flush_and_compare();
    finish_test();
  endtask

  task automatic clear_ecc_counts();
    apb_write(REG_ECC_CORR, 32'h0, 1'b0);
    apb_write(REG_ECC_UNCORR, 32'h0, 1'b0);
  endtask

  task automatic expect_ecc_counts(input int corrected, input int uncorrectable, input string step_name);
    logic [31:0] value;
    bit error;
    apb_read(REG_ECC_CORR, value, error);
    if (error || value !== 32'(corrected)) begin
      fail($sformatf("%s: ECC_CORR %0d, expected %0d", step_name, value, corrected));
    end
    apb_read(REG_ECC_UNCORR, value, error);
    if (error || value !== 32'(uncorrectable)) begin
      fail($sformatf("%s: ECC_UNCORR %0d, expected %0d", step_name, value, uncorrectable));
    end
  endtask

  // ECC_LAST, ignoring the bits outside the mask
  task automatic expect_ecc_last(input logic [31:0] expected, input logic [31:0] mask,
                                 input string step_name);
    logic [31:0] value;
    bit error;
    apb_read(REG_ECC_LAST, value, error);
    if (error || (value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: ECC_LAST %h, expected %h (mask %h)", step_name, value, expected, mask));
    end
  endtask

  task automatic arm_injection(input logic [31:0] value);
    logic [31:0] read_back;
    bit error;
    apb_write(REG_ECC_INJECT, value, 1'b0);
    apb_read(REG_ECC_INJECT, read_back, error);
    if (read_back[0] !== 1'b1) begin
      fail($sformatf("ECC_INJECT reads %h right after arming with %h", read_back, value));
    end
  endtask

  task automatic expect_injection_done();
    logic [31:0] value;
    bit error;
    apb_read(REG_ECC_INJECT, value, error);
    if (value[0] !== 1'b0) begin
      fail($sformatf("ECC_INJECT still armed (%h) after its row was written", value));
    end
  endtask

  function automatic void poison_truth(input tile_addr_t addr, input int row,
                                       input word_mask_t words);
    row_state_t value;
    value = model.truth.get(addr, row);
    value.poison |= words;
    model.truth.put(addr, row, value);
  endfunction

  task automatic test_ecc();
    trc_op op;
    trc_op reader;
    logic [31:0] base;
    logic [31:0] value;
    bit error;
    int victim;
    int victim_tile;
    int bad_row;
    int polls;
    int recent [3];
    cycle_limit = 600000;
    errors_injected = 1'b1;
    base = 32'h0000_ECC0;
    startup(base);
    apb_expect(REG_ECC_CORR, 32'h0, 1'b0);
    apb_expect(REG_ECC_UNCORR, 32'h0, 1'b0);
    apb_expect(REG_ECC_LAST, 32'h0, 1'b0);
    apb_expect(REG_ECC_INJECT, 32'h0, 1'b0);
    res_after_reads = 1'b1;
    res_spacing = 6;
    void'(add_op(1, 2, 3, 4, 0, 1, 2, 3));
    run_until_done();
    wait_quiet();

    // single error in check bit 2 of word 3, on result row 5 of tile 4
    arm_injection(ecc_inject_value(1'b0, 3, 66, 0, 1'b0));
    void'(add_op(1, 2, 3, 4, 0, 1, 2, 5));
    run_until_done();
    wait_quiet();
    expect_injection_done();
    expect_ecc_counts(0, 0, "before reading the row with a single error");
    void'(add_op(4, 1, 2, 5, 0, 1, 2, 3));
    run_until_done();
    wait_quiet();
    expect_ecc_counts(1, 0, "bank read of a single check bit error");
    expect_ecc_last(ecc_last_value(8'h04, 3, 5, model.find(4), 1, 1'b0), '1,
                    "bank read of a single check bit error");

    // double error in data bits 10 and 40 of word 6, on result row 9 of tile 5
    clear_ecc_counts();
    arm_injection(ecc_inject_value(1'b0, 6, 10, 40, 1'b1));
    void'(add_op(1, 2, 3, 5, 0, 1, 2, 9));
    run_until_done();
    wait_quiet();
    expect_injection_done();
    poison_truth(tile_address(base, 5), 9, 8'h40);
    void'(add_op(2, 5, 1, 4, 0, 0, 2, 3));
    run_until_done();
    wait_quiet();
    expect_ecc_counts(0, 1, "bank read of a double data bit error");
    expect_ecc_last(ecc_last_value(injected_syndrome(10, 40, 1'b1), 6, 9, model.find(5), 1, 1'b1),
                    '1, "bank read of a double data bit error");

    // single error in data bit 33 of word 7, on the first fill row of tile 6
    clear_ecc_counts();
    arm_injection(ecc_inject_value(1'b0, 7, 33, 0, 1'b0));
    void'(add_op(6, 1, 2, 4, 0, 1, 2, 3));
    run_until_done();
    wait_quiet();
    expect_injection_done();
    expect_ecc_counts(1, 0, "stream read of a fill row with a single data bit error");
    expect_ecc_last(ecc_last_value(code_column(33), 7, 0, model.find(6), 0, 1'b0), '1,
                    "stream read of a fill row with a single data bit error");

    // result row 2 of tile 7 comes back with eng_res_err
    clear_ecc_counts();
    op = add_op(1, 2, 3, 7, 0, 1, 2, 2);
    op.result_err[2] = 1'b1;
    run_until_done();
    wait_quiet();
    void'(add_op(7, 1, 2, 4, 0, 1, 2, 3));
    run_until_done();
    wait_quiet();
    expect_ecc_counts(0, 1, "read of a result row stored with eng_res_err");
    expect_ecc_last(ecc_last_value(8'h03, 0, 2, model.find(7), 2, 1'b1), '1,
                    "read of a result row stored with eng_res_err");

    // fill row 3 of tile 8 comes with l2_fill_err
    clear_ecc_counts();
    begin
      row_state_t bad;
      bad = model.l2.get(tile_address(base, 8), 3);
      bad.poison = '1;
      model.l2.put(tile_address(base, 8), 3, bad);
      model.truth.put(tile_address(base, 8), 3, bad);
    end
    void'(add_op(8, 1, 2, 4, 3, 1, 2, 3));
    run_until_done();
    wait_quiet();
    expect_ecc_counts(0, 1, "read of a fill row with l2_fill_err");
    expect_ecc_last(ecc_last_value(8'h03, 0, 3, model.find(8), 3, 1'b1), '1,
                    "read of a fill row with l2_fill_err");

    // flush: tiles 5 and 7 spill poisoned words, and a buffer write gets a single error
    clear_ecc_counts();
    arm_injection(ecc_inject_value(1'b1, 2, 69, 0, 1'b0));
    flush_and_compare();
    expect_injection_done();
    expect_ecc_counts(1, 4, "flush with poisoned rows and a buffer single error");
    expect_ecc_last(32'h8000_0000, 32'h8000_0000, "flush with poisoned rows");

    // a double error in the buffer, forwarded to a fill before its drain
    apb_write(REG_CTRL, 32'h1, 1'b0);
    res_after_reads = 1'b0;
    res_spacing = 0;
    fill_cache(100);
    wait_quiet();
    victim = model.least_recent(model.busy_mask());
    victim_tile = model.name[victim];
    for (int k = 0; k < 3; k++) begin
      recent[k] = model.name[(victim + 20 + 7 * k) % NUM_SLOTS];
    end
    clear_ecc_counts();
    l2_spill_hold = 1'b1;
    arm_injection(ecc_inject_value(1'b1, 4, 3, 60, 1'b1));
    void'(add_op(300, recent[0], recent[1], recent[2], 0, 1, 2, 3));
    run_until_done();
    reader = add_op(recent[0], victim_tile, recent[1], recent[2], 1, 0, 2, 3);
    reader.hold = 1'b1;
    polls = 0;
    value = '0;
    while (value == 0 && polls < 100) begin
      apb_read(REG_ECC_UNCORR, value, error);
      polls++;
    end
    expect_injection_done();
    apb_read(REG_ECC_LAST, value, error);
    bad_row = value[14:11];
    if ((value & 32'h81E0_07FF) !== (ecc_last_value(injected_syndrome(3, 60, 1'b1), 4, bad_row, 0, 4, 1'b1) & 32'h81E0_07FF) ||
        value[18:15] !== value[14:11]) begin
      fail($sformatf("buffer forward of a double error: ECC_LAST %h", value));
    end
    poison_truth(tile_address(base, victim_tile), bad_row, 8'h10);
    foreach (model.evictions[i]) begin
      if (model.evictions[i].addr == tile_address(base, victim_tile)) begin
        model.evictions[i].rows.rows[bad_row].poison |= 8'h10;
      end
    end
    reader.hold = 1'b0;
    while (!op_finished(reader)) begin
      step();
    end

    // The drain may read row 0 ahead of the L2 port, while the port is held
    apb_read(REG_ECC_UNCORR, value, error);
    if (!(value == 2 || (bad_row == 0 && value == 3))) begin
      fail($sformatf("buffer forward and stream read of a double error in row %0d: ECC_UNCORR %0d",
                     bad_row, value));
    end
    l2_spill_hold = 1'b0;
    wait_quiet();
    expect_ecc_counts(0, 3, "drain of a double error in the buffer");
    if (bad_row != 0) begin
      expect_ecc_last(ecc_last_value(injected_syndrome(3, 60, 1'b1), 4, bad_row, bad_row, 4, 1'b1),
                      32'hFFE7_FFFF, "drain of a double error in the buffer");
    end else begin
      expect_ecc_last(ecc_last_value(8'h00, 4, bad_row, 0, 0, 1'b1), 32'h8100_7F00,
                      "drain of a double error in the buffer");
    end
    flush_and_compare();

    // every word of every bank, then more than 128 uncorrectable rows
    apb_write(REG_CTRL, 32'h1, 1'b0);
    res_after_reads = 1'b1;
    ecc_bank_sweep(base);
    ecc_every_bit();
    ecc_many_uncorrectable(base);
    flush_and_compare();
    poison_every_value();
    flush_and_compare();
    finish_test();
  endtask

  // Single and double errors injected into each word of each bank, and a
  // result row stored poisoned in each bank. Every operation reads the tile
  // that the one before it wrote, so each injected row is read exactly once
  // and ECC_LAST is checked after each read.
  task automatic ecc_bank_sweep(input logic [31:0] base);
    int ring [4];
    int steps;
    int corrected;
    int uncorrectable;
    logic [31:0] pending_last;
    bit pending_valid;
    trc_op op;
    ring = '{620, 621, 622, 623};

    // the ring and the two other read tiles cached and filled
    void'(add_op(624, 625, 620, 621, 0, 1, 2, 3));
    void'(add_op(622, 624, 625, 623, 1, 2, 3, 0));
    run_until_done();
    wait_quiet();
    clear_ecc_counts();
    corrected = 0;
    uncorrectable = 0;
    pending_valid = 1'b0;
    pending_last = '0;
    steps = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int kind = 0; kind < 17; kind++) begin
        int word;
        int row;
        int first_bit;
        int second_bit;
        bit double_flip;
        bit poisoned;
        int slot;
        logic [7:0] syndrome;
        word = kind % 8;
        double_flip = kind >= 8 && kind < 16;
        poisoned = kind == 16;
        row = bank + BANKS * ((kind + bank) % 4);

        // even words take two data bits, odd words a data and a check bit
        if (double_flip) begin
          first_bit = (7 * word + 3 * bank + 2) % 64;
          second_bit = (word % 2 == 0) ? (first_bit + 17 + bank) % 64 : 64 + (word + bank) % 8;
        end else begin
          first_bit = (9 * word + 5 * bank + 1) % 64;
          second_bit = 0;
        end
        if (!poisoned) begin
          apb_write(REG_ECC_INJECT, ecc_inject_value(1'b0, word, first_bit, second_bit, double_flip),
                    1'b0);
        end
        op = add_op(ring[(steps + 3) % 4], 624, 625, ring[steps % 4], (steps + 1) % 4,
                    (steps + 2) % 4, (steps + 3) % 4, row);
        if (poisoned) begin
          op.result_err[row] = 1'b1;
        end
        run_until_done();
        slot = model.find(ring[steps % 4]);

        // the row that this operation read had the previous step's error
        if (pending_valid) begin
          expect_ecc_last(pending_last, '1, $sformatf("read of bank %0d row with step %0d's error",
                                                      pending_last[23:21], steps - 1));
        end
        if (poisoned) begin
          syndrome = 8'h03;
          word = 0;
          uncorrectable++;
        end else if (double_flip) begin
          syndrome = injected_syndrome(first_bit, second_bit, 1'b1);
          poison_truth(tile_address(base, ring[steps % 4]), row, word_mask_t'(1 << word));
          uncorrectable++;
        end else begin
          syndrome = code_column(first_bit);
          corrected++;
        end
        pending_last = ecc_last_value(syndrome, word, row, slot, bank, poisoned || double_flip);
        pending_valid = 1'b1;
        steps++;
      end
    end

    // read the last tile written
    void'(add_op(ring[(steps + 3) % 4], 624, 625, ring[steps % 4], 0, 1, 2, 3));
    run_until_done();
    wait_quiet();
    expect_ecc_last(pending_last, '1, "read of the last row of the bank sweep");
    expect_ecc_counts(corrected, uncorrectable, "bank sweep");
    expect_injection_done();
  endtask

  // A single error in each of the 72 code word bits of each word of each
  // bank. Result rows are sent one at a time, each after the write that arms
  // its injection, so every row of a result tile carries one error. Each
  // tile is read back by the next operation, and the ports must show every
  // row corrected.
  task automatic ecc_every_bit();
    int ring [4];
    int tiles;
    logic [31:0] last_value;
    trc_op op;
    ring = '{620, 621, 622, 623};
    tiles = BANKS * WORDS * 72 / ROWS;
    clear_ecc_counts();
    for (int k = 0; k <= tiles; k++) begin
      prune_finished_ops();
      res_budget = 0;
      op = add_op((k == 0) ? 624 : ring[(k + 3) % 4], 624, 625, ring[k % 4], 0, 5, 10, 0);
      while (!(op.accepted && op.rows_seen[0] == ROWS && op.rows_seen[1] == ROWS &&
               op.rows_seen[2] == ROWS)) begin
        step();
      end

      // the last operation only reads the last tile
      if (k == tiles) begin
        res_budget = -1;
        run_until_done();
        break;
      end
      for (int row = 0; row < ROWS; row++) begin
        int index;
        int word;
        int code_bit;
        index = k * (ROWS / BANKS) + row / BANKS;
        word = index % WORDS;
        code_bit = index / WORDS;

        // Odd tiles flip the bit through the second bit field, with a first
        // bit that selects nothing. For every bank and bit the first field
        // then flips words 0 to 3 and the second field words 4 to 7.
        if (k % 2 == 0) begin
          apb_write(REG_ECC_INJECT, ecc_inject_value(1'b0, word, code_bit, 0, 1'b0), 1'b0);
        end else begin
          apb_write(REG_ECC_INJECT, ecc_inject_value(1'b0, word, 127, code_bit, 1'b1), 1'b0);
        end
        res_budget = 1;
        while (op.results_sent <= row) begin
          step();
        end
        wait_cycles(4);
        if (k == tiles - 1 && row == ROWS - 1) begin
          last_value = ecc_last_value(code_column(code_bit), word, row, model.find(ring[k % 4]),
                                      row % BANKS, 1'b0);
        end
      end
    end
    res_budget = -1;
    wait_quiet();
    expect_ecc_counts(tiles * ROWS, 0, "a single error in every bit of every word of every bank");
    expect_ecc_last(last_value, '1, "the last row of the every-bit sweep");
  endtask

  // Data words for each of the 256 values of the check bits, found with the
  // bench's own encoder
  logic [WORD_BITS-1:0] check_words [256][$];

  function automatic void find_check_words(input int per_value, input logic [63:0] salt);
    int complete;
    logic [WORD_BITS-1:0] word;
    int value;
    for (int v = 0; v < 256; v++) begin
      check_words[v].delete();
    end
    complete = 0;
    for (longint i = 0; complete < 256; i++) begin
      word = mix64(salt ^ 64'(i));
      value = int'(check_bits(word));
      if (check_words[value].size() < per_value) begin
        check_words[value].push_back(word);
        if (check_words[value].size() == per_value) begin
          complete++;
        end
      end
    end
  endfunction

  // The code columns that the ports and registers description names
  function automatic void check_code_columns();
    int bits [8];
    logic [7:0] columns [8];
    bits = '{0, 1, 2, 6, 55, 56, 57, 63};
    columns = '{8'h07, 8'h0B, 8'h13, 8'h0D, 8'hE0, 8'h1F, 8'h3E, 8'h8F};
    foreach (bits[i]) begin
      if (check_bits(WORD_BITS'(1) << bits[i]) !== columns[i]) begin
        fail($sformatf("the bench's check bits of data bit %0d are %h, the code column is %h",
                       bits[i], check_bits(WORD_BITS'(1) << bits[i]), columns[i]));
      end
    end
  endfunction

  // A poisoned word must read and drain as uncorrectable whatever its check
  // bits would be. Each of the 16 rows of 16 tiles holds eight words that
  // share one value of the check bits, so a row only reads clean if the
  // value matters. Fill tiles 960 to 975 come from L2 with l2_fill_err, and
  // result tiles 976 to 991 are written with eng_res_err, read and drained.
  task automatic poison_every_value_rows(input logic [31:0] base);
    trc_op op;
    find_check_words(16, 64'h5065_0000_0000_0010);
    for (int t = 0; t < 16; t++) begin
      for (int r = 0; r < ROWS; r++) begin
        row_state_t value;
        for (int w = 0; w < WORDS; w++) begin
          value.data[w*WORD_BITS +: WORD_BITS] = check_words[16 * t + r][w];
        end
        value.poison = '1;
        model.l2.put(tile_address(base, 960 + t), r, value);
        model.truth.put(tile_address(base, 960 + t), r, value);
      end
    end
    for (int t = 0; t < 16; t++) begin
      op = add_op(960 + t, 960 + (t + 1) % 16, (t == 0) ? 1008 : 975 + t, 976 + t, t,
                  (t + 5) % ROWS, (t + 10) % ROWS, (3 * t) % ROWS);
      op.custom_result = 1'b1;
      for (int r = 0; r < ROWS; r++) begin
        for (int w = 0; w < WORDS; w++) begin
          op.result_rows[r][w*WORD_BITS +: WORD_BITS] = check_words[16 * t + r][WORDS + w];
        end
        op.result_err[r] = 1'b1;
      end
    end
    void'(add_op(991, 1008, 1009, 1010, 0, 1, 2, 3));
    run_until_done();
    wait_quiet();
    flush_and_compare();
    apb_write(REG_CTRL, 32'h1, 1'b0);
  endtask

  // A double error in two check bits of one word of each bank row, the word
  // in each row with its own value of the check bits. The spill must poison
  // the word and the drain flag the row, and tiles 992 to 1007, filled back
  // from L2, must read poisoned.
  task automatic poison_every_value_bank(input logic [31:0] base);
    trc_op op;
    find_check_words(1, 64'h5065_0000_0000_0020);
    for (int t = 0; t < 16; t++) begin
      prune_finished_ops();
      res_budget = 0;
      op = add_op(1008, 1009, 1011, 992 + t, 0, 5, 10, 0);
      op.custom_result = 1'b1;
      for (int r = 0; r < ROWS; r++) begin
        op.result_rows[r] = result_row(op.seq, r);
        op.result_rows[r][(r % WORDS)*WORD_BITS +: WORD_BITS] = check_words[16 * t + r][0];
      end
      while (!(op.accepted && op.rows_seen[0] == ROWS && op.rows_seen[1] == ROWS &&
               op.rows_seen[2] == ROWS)) begin
        step();
      end
      for (int r = 0; r < ROWS; r++) begin
        apb_write(REG_ECC_INJECT, ecc_inject_value(1'b0, r % WORDS, 64 + r % 8, 64 + (r + 3) % 8, 1'b1),
                  1'b0);
        res_budget = 1;
        while (op.results_sent <= r) begin
          step();
        end
        wait_cycles(4);
        poison_truth(tile_address(base, 992 + t), r, word_mask_t'(1 << (r % WORDS)));
      end
    end
    res_budget = -1;
    run_until_done();
    wait_quiet();
    expect_injection_done();
    flush_and_compare();
    apb_write(REG_CTRL, 32'h1, 1'b0);
    for (int k = 0; k < 16; k += 3) begin
      void'(add_op(992 + k, (k + 1 < 16) ? 993 + k : 1008, (k + 2 < 16) ? 994 + k : 1009, 992 + k,
                   k % ROWS, (k + 6) % ROWS, (k + 11) % ROWS, 0));
    end
    run_until_done();
    wait_quiet();
  endtask

  // Result data whose every word has one value of the check bits
  function automatic void set_valued_result(input trc_op op, input int value);
    op.custom_result = 1'b1;
    for (int r = 0; r < ROWS; r++) begin
      for (int w = 0; w < WORDS; w++) begin
        op.result_rows[r][w*WORD_BITS +: WORD_BITS] = check_words[value][(r + w) % 2];
      end
    end
  endfunction

  // A double error in two check bits of one word of a spill row, in the
  // writeback buffer. The drain must flag the row, and the fill that
  // forwards the tile must store the word poisoned. Every word of a tile
  // written here has one value of the check bits. Each step arms the
  // injection, evicts the least recently used tile and brings it back from
  // the buffer, until every value has been drained and forwarded.
  task automatic poison_every_value_buffer(input logic [31:0] base);
    bit covered [256];
    int tile_value [int];
    int remaining;
    int next_name;
    int steps;
    find_check_words(2, 64'h5065_0000_0000_0030);
    foreach (covered[v]) begin
      covered[v] = 1'b0;
    end
    remaining = 256;

    // tiles 0 to 61 and two anchors in every slot
    for (next_name = 0; next_name < 62; next_name++) begin
      trc_op op;
      op = add_op(1012, 1013, 1012, next_name, next_name % ROWS, (next_name + 1) % ROWS,
                  (next_name + 2) % ROWS, next_name % ROWS);
      set_valued_result(op, next_name);
      tile_value[next_name] = next_name;
    end
    run_until_done();
    wait_quiet();

    for (steps = 0; steps < 320 && remaining > 0; steps++) begin
      int victim;
      int victim_tile;
      int value;
      int waited;
      bit held [256];
      trc_op evict;
      trc_op back;

      // The next spill row written takes the injection, so every earlier
      // spill must have drained.
      while (model.evictions.size() > 0 || spill_row != 0 || lookup_active || lookups.size() > 0 ||
             dispatch_index < ops.size()) begin
        step();
      end
      prune_finished_ops();
      victim = model.least_recent(model.busy_mask());
      victim_tile = model.name[victim];
      buffer_injection_word = steps % WORDS;
      buffer_injection_seen = 1'b0;
      buffer_injection_armed = 1'b1;
      apb_write(REG_ECC_INJECT, ecc_inject_value(1'b1, steps % WORDS, 64 + steps % 8,
                                                 64 + (steps + 5) % 8, 1'b1), 1'b0);

      // next value for the new tile
      foreach (held[v]) begin
        held[v] = covered[v];
      end
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (model.valid[s] && tile_value.exists(int'(model.name[s]))) begin
          held[tile_value[int'(model.name[s])]] = 1'b1;
        end
      end
      value = 0;
      while (value < 255 && held[value]) begin
        value++;
      end
      evict = add_op(next_name, 1012, 1013, next_name, 0, 1, 2, 3);
      set_valued_result(evict, value);
      tile_value[next_name] = value;
      next_name++;
      back = add_op(victim_tile, 1012, 1013, victim_tile, 1, 2, 3, 0);
      back.hold = 1'b1;
      forward_only_addr = tile_address(base, victim_tile);
      forward_only_valid = 1'b1;
      waited = 0;
      while (buffer_injection_armed && !buffer_injection_seen && waited < 2000) begin
        step();
        waited++;
      end
      if (!buffer_injection_seen) begin
        fail($sformatf("the buffer injection of step %0d was not drained", steps));
        break;
      end

      // value of the injected word
      if (buffer_injection_addr == tile_address(base, victim_tile)) begin
        row_state_t row;
        row = model.truth.get(buffer_injection_addr, buffer_injection_row);
        value = int'(check_bits(row.data[buffer_injection_word*WORD_BITS +: WORD_BITS]));
        if (!covered[value]) begin
          covered[value] = 1'b1;
          remaining--;
        end
      end
      back.hold = 1'b0;
      tile_value.delete(victim_tile);
    end
    run_until_done();
    wait_quiet();
    forward_only_valid = 1'b0;
    if (remaining > 0) begin
      fail($sformatf("after %0d evictions %0d values of the check bits were not yet drained and forwarded poisoned",
                     steps, remaining));
    end
    note($sformatf("every value of the check bits drained and forwarded poisoned in %0d evictions",
                   steps));
    expect_injection_done();
  endtask

  // Poisoned words whose check bits take every value, on each path that
  // stores poison, under a base of their own
  task automatic poison_every_value();
    logic [31:0] value;
    bit error;
    logic [31:0] base;
    base = 32'h0000_EC5E;
    check_code_columns();
    apb_write(REG_BASE, base, 1'b0);
    apb_write(REG_CTRL, 32'h1, 1'b0);
    model.exact_base = base;
    model.exact_base_valid = 1'b1;
    res_after_reads = 1'b0;
    clear_ecc_counts();
    poison_every_value_rows(base);
    poison_every_value_bank(base);
    flush_and_compare();
    apb_write(REG_CTRL, 32'h1, 1'b0);
    poison_every_value_buffer(base);
    apb_read(REG_ECC_CORR, value, error);
    if (error || value !== 32'h0) begin
      fail($sformatf("ECC_CORR is %0d after reads and drains of poisoned words only", value));
    end
    model.exact_base_valid = 1'b0;
  endtask

  // A tile whose every fill row came with l2_fill_err, read by A, B and C of
  // five operations: 240 uncorrectable rows
  task automatic ecc_many_uncorrectable(input logic [31:0] base);
    for (int r = 0; r < ROWS; r++) begin
      row_state_t bad;
      bad = model.l2.get(tile_address(base, 640), r);
      bad.poison = '1;
      model.l2.put(tile_address(base, 640), r, bad);
      model.truth.put(tile_address(base, 640), r, bad);
    end
    void'(add_op(624, 625, 640, 641, 0, 1, 2, 3));
    run_until_done();
    wait_quiet();
    clear_ecc_counts();
    for (int k = 0; k < 5; k++) begin
      void'(add_op(640, 640, 640, 641, k % 4, (k + 1) % 4 + 4, (k + 2) % 4 + 8, k));
    end
    run_until_done();
    wait_quiet();
    expect_ecc_counts(0, 5 * 3 * ROWS, "five operations reading a poisoned tile three times each");
  endtask

  // ---------------------------------------------------------------------
  // Run selection and watchdog
  // ---------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "smoke";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    debug = $test$plusargs("debug");
    if (!$value$plusargs("max_errors=%d", max_errors)) begin
      max_errors = 1;
    end
    rng = new(seed * 7919 + test_name.len());
    cycle_limit = 100000;
    if (test_name != "smoke" && test_name != "workload" && test_name != "victim" &&
        test_name != "evict" && test_name != "random" && test_name != "ecc" &&
        test_name != "squash" && test_name != "flush" && test_name != "bypass" &&
        test_name != "resets" && test_name != "conflict") begin
      #1;
      fail($sformatf("unknown test %s", test_name));
      $finish;
    end
  end

  // One thread per test keeps each one's code apart
  initial begin
    #1;
    if (test_name == "smoke") test_smoke();
  end

  initial begin
    #1;
    if (test_name == "workload") test_workload();
  end

  initial begin
    #1;
    if (test_name == "victim") test_victim();
  end

  initial begin
    #1;
    if (test_name == "evict") test_evict();
  end

  initial begin
    #1;
    if (test_name == "random") test_random();
  end

  initial begin
    #1;
    if (test_name == "ecc") test_ecc();
  end

  initial begin
    #1;
    if (test_name == "squash") test_squash();
  end

  initial begin
    #1;
    if (test_name == "flush") test_flush();
  end

  initial begin
    #1;
    if (test_name == "bypass") test_bypass();
  end

  initial begin
    #1;
    if (test_name == "resets") test_resets();
  end

  initial begin
    #1;
    if (test_name == "conflict") test_conflict();
  end

  // Last resort if the clocks stop
  initial begin
    #(500000.0);
    $display("BENCH FAIL watchdog at %0t", $time);
    $finish;
  end

endmodule
