// Accepted operations wait in a one-entry register and run their A, B and C
// read streams one operation after another, each stream one row per cycle
// while its bank is free. The banks that the streams leave free take staged
// fill rows first, then spill reads, then queued result rows, whose data wait
// in the engine port. All bank commands are registered at E1, and an
// operation accepted while nothing runs takes its first commands straight
// from the request register, so that its first rows leave at E6.
module trc_scheduler
  import trc_pkg::*;
#(
  parameter int NUM_BANKS = 4,
  parameter int RES_DEPTH = 5,
  localparam int RES_W = $clog2(RES_DEPTH),
  localparam int BANK_W = $clog2(NUM_BANKS)
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // accepted operations
  input  logic                          req_transfer,
  output logic                          sched_ready,
  input  logic                          acc_valid,
  input  logic [SLOT_W-1:0]             acc_a_slot,
  input  logic [ROW_W-1:0]              acc_a_row,
  input  logic [SLOT_W-1:0]             acc_b_slot,
  input  logic [ROW_W-1:0]              acc_b_row,
  input  logic [SLOT_W-1:0]             acc_c_slot,
  input  logic [ROW_W-1:0]              acc_c_row,
  input  logic [SLOT_W-1:0]             acc_w_slot,
  input  logic [ROW_W-1:0]              acc_w_row,

  // stream, write and spill ends to the tags
  output logic [2:0]                    read_end_valid,
  output logic [2:0][SLOT_W-1:0]        read_end_slot,
  output logic                          write_end_valid,
  output logic [SLOT_W-1:0]             write_end_slot,
  output logic                          spill_done_valid,
  output logic [SLOT_W-1:0]             spill_done_slot,

  // idle state of the whole back end
  input  logic                          xfer_valid,
  input  logic                          fill_idle,
  input  logic                          spill_idle,
  output logic                          back_idle,

  // bank commands at E1
  output bank_cmd_t                     bank_cmd [NUM_BANKS],

  // result queue, data held in the engine port
  input  logic                          eng_res_valid,
  input  logic                          eng_res_ready,
  output logic                          res_room_idle,
  output logic                          res_room_push,
  output logic [RES_W-1:0]              res_push_entry,
  output logic [RES_DEPTH-1:0]          res_take,
  output logic [NUM_BANKS-1:0]          res_load,

  // staged fill rows
  input  logic [NUM_BANKS-1:0]          fill_wr_req,
  input  logic [SLOT_W-1:0]             fill_wr_slot [NUM_BANKS],
  input  logic [ROW_W-1:0]              fill_wr_row [NUM_BANKS],
  output logic [NUM_BANKS-1:0]          fill_wr_grant,

  // spill job of the oldest writeback entry not yet read
  input  logic                          spill_job_valid,
  input  logic [SLOT_W-1:0]             spill_job_slot,

  // bank-target error injection
  input  logic                          inject_arm,
  input  logic                          inject_target,
  output logic                          inject_taken
);

  localparam int STREAMS = 3;
  localparam int DESC_DEPTH = 4;
  localparam int DESC_W = 2;
  localparam int COUNT_W = ROW_W + 1;
  localparam int WAIT_W = 3;
  localparam logic [COUNT_W-1:0] LAST_ROW = COUNT_W'(ROWS - 1);

  function automatic logic [BANK_W-1:0] bank_of(input logic [ROW_W-1:0] row);
    return BANK_W'(row % ROW_W'(NUM_BANKS));
  endfunction

  // running operation
  logic run_valid;
  logic [STREAMS-1:0][SLOT_W-1:0] run_slot;
  logic [STREAMS-1:0][ROW_W-1:0] run_row;
  logic [STREAMS-1:0][COUNT_W-1:0] run_count;
  logic [DESC_W-1:0] run_desc;

  // accepted operation waiting for the streams
  logic pend_valid;
  logic [STREAMS-1:0][SLOT_W-1:0] pend_slot;
  logic [STREAMS-1:0][ROW_W-1:0] pend_row;
  logic [DESC_W-1:0] pend_desc;

  // write descriptors, one per accepted operation
  logic [DESC_DEPTH-1:0] desc_valid;
  logic [DESC_DEPTH-1:0][SLOT_W-1:0] desc_slot;
  logic [DESC_DEPTH-1:0][ROW_W-1:0] desc_row;
  logic [DESC_DEPTH-1:0] desc_reads_done;
  logic [DESC_DEPTH-1:0][COUNT_W-1:0] desc_written;
  logic [DESC_W-1:0] desc_head;
  logic [DESC_W-1:0] desc_tail;
  logic [DESC_W-1:0] arrive_desc;
  logic [ROW_W-1:0] arrive_count;

  // result queue entries
  logic [RES_DEPTH-1:0] queue_valid;
  logic [RES_DEPTH-1:0][SLOT_W-1:0] queue_slot;
  logic [RES_DEPTH-1:0][ROW_W-1:0] queue_row;
  logic [RES_DEPTH-1:0][DESC_W-1:0] queue_desc;
  logic [RES_DEPTH-1:0][RES_DEPTH-1:0] queue_older;

  // spill progress and the other control registers
  logic [ROWS-1:0] spill_read_mask;
  logic spill_issue_q;
  logic [WAIT_W-1:0] wait_count;
  logic sched_ready_q;
  logic inject_taken_q;

  // source of this cycle's streams
  logic from_run;
  logic from_pend;
  logic from_acc;
  logic src_live;
  logic [STREAMS-1:0][SLOT_W-1:0] acc_slot;
  logic [STREAMS-1:0][ROW_W-1:0] acc_row;
  logic [STREAMS-1:0][SLOT_W-1:0] src_slot;
  logic [STREAMS-1:0][ROW_W-1:0] src_row;
  logic [STREAMS-1:0][COUNT_W-1:0] src_count;
  logic [DESC_W-1:0] src_desc;

  // bank choice
  logic [STREAMS-1:0] want;
  logic [STREAMS-1:0] win;
  logic [STREAMS-1:0] issue;
  logic [NUM_BANKS-1:0] stream_busy;
  logic [NUM_BANKS-1:0] busy_next;
  logic [NUM_BANKS-1:0] spill_free;
  logic [NUM_BANKS-1:0] spill_unread;
  logic [NUM_BANKS-1:0] spill_pick;
  logic [NUM_BANKS-1:0][ROW_W-1:0] spill_low_row;
  logic [ROW_W-1:0] spill_row;
  logic spill_allowed;
  logic spill_issue;
  logic [NUM_BANKS-1:0] res_free;
  logic [RES_DEPTH-1:0] eligible;
  logic [SLOT_W-1:0] take_slot;
  logic [ROW_W-1:0] take_row;
  logic [DESC_W-1:0] take_desc;
  logic take_any;
  logic [NUM_BANKS-1:0] other_use;
  logic [NUM_BANKS-1:0] write_use;
  logic [NUM_BANKS-1:0] inject_pick;
  logic inject_ok;
  bank_cmd_t cmd_next [NUM_BANKS];

  // next state
  logic [STREAMS-1:0][COUNT_W-1:0] next_count;
  logic [STREAMS-1:0][ROW_W-1:0] next_row;
  logic all_done;
  logic run_valid_next;
  logic pend_valid_next;
  logic acc_to_pend;
  logic [DESC_DEPTH-1:0] desc_valid_next;
  logic desc_pop;
  logic res_push;
  logic [RES_DEPTH-1:0] queue_valid_next;
  logic [ROWS-1:0] spill_mask_next;
  logic spill_complete;
  logic fill_waiting;
  logic spill_waiting;
  logic [WAIT_W-1:0] wait_count_next;
  logic [2:0] desc_used_next;
  logic [RES_W:0] queue_used;
  logic sched_ready_next;

  // operand view of the request register
  assign acc_slot[0] = acc_a_slot;
  assign acc_slot[1] = acc_b_slot;
  assign acc_slot[2] = acc_c_slot;
  assign acc_row[0] = acc_a_row;
  assign acc_row[1] = acc_b_row;
  assign acc_row[2] = acc_c_row;

  // stream source
  // A running operation goes first, then the waiting one, then a request
  // accepted in this cycle while nothing runs.
  assign from_run = run_valid;
  assign from_pend = !run_valid && pend_valid;
  assign from_acc = !run_valid && !pend_valid;
  assign src_live = from_run || from_pend || acc_valid;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      if (run_valid) begin
        src_slot[s] = run_slot[s];
        src_row[s] = run_row[s];
        src_count[s] = run_count[s];
      end else if (pend_valid) begin
        src_slot[s] = pend_slot[s];
        src_row[s] = pend_row[s];
        src_count[s] = '0;
      end else begin
        src_slot[s] = acc_slot[s];
        src_row[s] = acc_row[s];
        src_count[s] = '0;
      end
    end
  end

  always_comb begin
    if (run_valid) begin
      src_desc = run_desc;
    end else if (pend_valid) begin
      src_desc = pend_desc;
    end else begin
      src_desc = desc_tail;
    end
  end

  // streams meeting on one bank
  // A wins over B and C, and B over C. The loser waits a cycle.
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      want[s] = !src_count[s][COUNT_W-1];
    end
    win[0] = want[0];
    win[1] = want[1] && !(want[0] && bank_of(src_row[0]) == bank_of(src_row[1]));
    win[2] = want[2] && !(win[0] && bank_of(src_row[0]) == bank_of(src_row[2]))
                     && !(win[1] && bank_of(src_row[1]) == bank_of(src_row[2]));
  end

  // Banks held by the streams of a running or waiting operation, worked out
  // a cycle ahead so that the choices below start from flops. A request
  // accepted in this cycle is known too late for the result choice, so its
  // streams take only the banks that nothing else uses.
  always_comb begin
    busy_next = '0;
    if (run_valid_next) begin
      for (int s = 0; s < STREAMS; s++) begin
        if (!next_count[s][COUNT_W-1]) begin
          busy_next[bank_of(next_row[s])] = 1'b1;
        end
      end
    end else if (pend_valid_next) begin
      for (int s = 0; s < STREAMS; s++) begin
        if (acc_to_pend) begin
          busy_next[bank_of(acc_row[s])] = 1'b1;
        end else begin
          busy_next[bank_of(pend_row[s])] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_busy <= '0;
    end else begin
      stream_busy <= busy_next;
    end
  end

  // staged fill rows
  assign fill_wr_grant = fill_wr_req & ~stream_busy;

  // spill read
  // At most one spill read every other cycle, in the lowest free bank that
  // still has an unread row, taking that bank's lowest unread row.
  assign spill_allowed = spill_job_valid && !spill_issue_q;

  always_comb begin
    for (int k = 0; k < NUM_BANKS; k++) begin
      spill_free[k] = !stream_busy[k] && !fill_wr_req[k];
      spill_unread[k] = 1'b0;
      spill_low_row[k] = ROW_W'(k);
      for (int r = ROWS - 1; r >= 0; r--) begin
        if (bank_of(ROW_W'(r)) == BANK_W'(k) && !spill_read_mask[r]) begin
          spill_unread[k] = 1'b1;
          spill_low_row[k] = ROW_W'(r);
        end
      end
    end
  end

  always_comb begin
    spill_pick = '0;
    spill_row = '0;
    for (int k = NUM_BANKS - 1; k >= 0; k--) begin
      if (spill_allowed && spill_free[k] && spill_unread[k]) begin
        spill_pick = '0;
        spill_pick[k] = 1'b1;
        spill_row = spill_low_row[k];
      end
    end
  end

  assign spill_issue = |spill_pick;

  // result row choice
  // The oldest queued row whose operation has issued all its reads and
  // whose bank is left free. Two rows for one slot and row share a bank and
  // an operation order, so the older of them always goes first.
  assign res_free = ~stream_busy & ~fill_wr_req & ~spill_pick;

  always_comb begin
    for (int e = 0; e < RES_DEPTH; e++) begin
      eligible[e] = queue_valid[e] && desc_reads_done[queue_desc[e]] && res_free[bank_of(queue_row[e])];
    end
    for (int e = 0; e < RES_DEPTH; e++) begin
      res_take[e] = eligible[e];
      for (int j = 0; j < RES_DEPTH; j++) begin
        if (j != e && eligible[j] && queue_older[j][e]) begin
          res_take[e] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    take_slot = '0;
    take_row = '0;
    take_desc = '0;
    for (int e = 0; e < RES_DEPTH; e++) begin
      if (res_take[e]) begin
        take_slot = take_slot | queue_slot[e];
        take_row = take_row | queue_row[e];
        take_desc = take_desc | queue_desc[e];
      end
    end
  end

  assign take_any = |res_take;

  always_comb begin
    res_load = '0;
    if (take_any) begin
      res_load[bank_of(take_row)] = 1'b1;
    end
  end

  // streams of an operation accepted in this cycle
  assign other_use = fill_wr_grant | spill_pick | res_load;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      if (from_acc) begin
        issue[s] = acc_valid && win[s] && !other_use[bank_of(src_row[s])];
      end else begin
        issue[s] = win[s];
      end
    end
  end

  // bank-target injection goes to the lowest bank written
  assign inject_ok = inject_arm && !inject_target && !inject_taken_q;
  assign write_use = fill_wr_grant | res_load;

  always_comb begin
    inject_pick = '0;
    for (int k = NUM_BANKS - 1; k >= 0; k--) begin
      if (inject_ok && write_use[k]) begin
        inject_pick = '0;
        inject_pick[k] = 1'b1;
      end
    end
  end

  // commands
  always_comb begin
    for (int k = 0; k < NUM_BANKS; k++) begin
      cmd_next[k] = '0;
      if (fill_wr_grant[k]) begin
        cmd_next[k].wr = 1'b1;
        cmd_next[k].wr_fill = 1'b1;
        cmd_next[k].slot = fill_wr_slot[k];
        cmd_next[k].row = fill_wr_row[k];
      end else if (spill_pick[k]) begin
        cmd_next[k].rd = 1'b1;
        cmd_next[k].port = PORT_SPILL;
        cmd_next[k].slot = spill_job_slot;
        cmd_next[k].row = spill_row;
      end else if (res_load[k]) begin
        cmd_next[k].wr = 1'b1;
        cmd_next[k].slot = take_slot;
        cmd_next[k].row = take_row;
      end
      for (int s = 0; s < STREAMS; s++) begin
        if (issue[s] && bank_of(src_row[s]) == BANK_W'(k)) begin
          cmd_next[k].rd = 1'b1;
          cmd_next[k].port = port_t'(s);
          cmd_next[k].slot = src_slot[s];
          cmd_next[k].row = src_row[s];
        end
      end
      cmd_next[k].inject = inject_pick[k];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_BANKS; k++) begin
      if (!rst_n) begin
        bank_cmd[k] <= '0;
      end else begin
        bank_cmd[k] <= cmd_next[k];
      end
    end
  end

  // stream progress
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      next_count[s] = src_count[s] + COUNT_W'(issue[s]);
      next_row[s] = src_row[s] + ROW_W'(issue[s]);
    end
  end

  assign all_done = next_count[0][COUNT_W-1] && next_count[1][COUNT_W-1] && next_count[2][COUNT_W-1];
  assign run_valid_next = src_live && !all_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_valid <= 1'b0;
    end else begin
      run_valid <= run_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (src_live) begin
      run_slot <= src_slot;
      run_row <= next_row;
      run_count <= next_count;
      run_desc <= src_desc;
    end
  end

  // stream ends
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_end_valid <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        read_end_valid[s] <= issue[s] && src_count[s] == LAST_ROW;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_end_slot <= src_slot;
  end

  // waiting operation
  assign acc_to_pend = acc_valid && !from_acc;
  assign pend_valid_next = acc_to_pend || (pend_valid && !from_pend);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
    end else begin
      pend_valid <= pend_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_to_pend) begin
      pend_slot <= acc_slot;
      pend_row <= acc_row;
      pend_desc <= desc_tail;
    end
  end

  // write descriptors
  assign desc_pop = desc_valid[desc_head] && desc_written[desc_head][COUNT_W-1];

  always_comb begin
    desc_valid_next = desc_valid;
    if (desc_pop) begin
      desc_valid_next[desc_head] = 1'b0;
    end
    if (acc_valid) begin
      desc_valid_next[desc_tail] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= '0;
      desc_head <= '0;
      desc_tail <= '0;
      desc_reads_done <= '0;
      desc_written <= '0;
    end else begin
      desc_valid <= desc_valid_next;
      if (desc_pop) begin
        desc_head <= desc_head + 1'b1;
      end
      if (acc_valid) begin
        desc_tail <= desc_tail + 1'b1;
        desc_reads_done[desc_tail] <= 1'b0;
        desc_written[desc_tail] <= '0;
      end
      if (src_live && all_done) begin
        desc_reads_done[src_desc] <= 1'b1;
      end
      if (take_any) begin
        desc_written[take_desc] <= desc_written[take_desc] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (acc_valid) begin
      desc_slot[desc_tail] <= acc_w_slot;
      desc_row[desc_tail] <= acc_w_row;
    end
  end

  // write ends
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_end_valid <= 1'b0;
    end else begin
      write_end_valid <= take_any && desc_written[take_desc] == LAST_ROW;
    end
  end

  always_ff @(posedge clk) begin
    write_end_slot <= desc_slot[take_desc];
  end

  // result arrival
  // Rows arrive in acceptance order, 16 per operation, from its start row.
  assign res_push = eng_res_valid && eng_res_ready;

  always_comb begin
    res_push_entry = '0;
    for (int e = RES_DEPTH - 1; e >= 0; e--) begin
      if (!queue_valid[e]) begin
        res_push_entry = RES_W'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_desc <= '0;
      arrive_count <= '0;
    end else if (res_push) begin
      arrive_count <= arrive_count + 1'b1;
      if (arrive_count == ROW_W'(ROWS - 1)) begin
        arrive_desc <= arrive_desc + 1'b1;
      end
    end
  end

  always_comb begin
    queue_valid_next = queue_valid & ~res_take;
    if (res_push) begin
      queue_valid_next[res_push_entry] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= queue_valid_next;
    end
  end

  // The entry taking a new row becomes younger than every entry.
  always_ff @(posedge clk) begin
    if (res_push) begin
      queue_slot[res_push_entry] <= desc_slot[arrive_desc];
      queue_row[res_push_entry] <= desc_row[arrive_desc] + arrive_count;
      queue_desc[res_push_entry] <= arrive_desc;
      for (int j = 0; j < RES_DEPTH; j++) begin
        queue_older[res_push_entry][j] <= 1'b0;
        queue_older[j][res_push_entry] <= j != int'(res_push_entry);
      end
    end
  end

  // Room for a row at the next edge, with and without a row arriving at
  // this one. The engine port picks one with eng_res_valid, which comes late
  // from the east edge.
  always_comb begin
    queue_used = '0;
    for (int e = 0; e < RES_DEPTH; e++) begin
      queue_used = queue_used + (RES_W + 1)'(queue_valid[e]);
    end
  end

  assign res_room_idle = queue_used != (RES_W + 1)'(RES_DEPTH) || take_any;
  assign res_room_push = queue_used < (RES_W + 1)'(RES_DEPTH - 1) || (queue_used != (RES_W + 1)'(RES_DEPTH) && take_any);

  // spill progress
  always_comb begin
    spill_mask_next = spill_read_mask;
    if (spill_issue) begin
      spill_mask_next[spill_row] = 1'b1;
    end
  end

  assign spill_complete = &spill_mask_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_read_mask <= '0;
      spill_issue_q <= 1'b0;
      spill_done_valid <= 1'b0;
    end else begin
      spill_read_mask <= spill_complete ? '0 : spill_mask_next;
      spill_issue_q <= spill_issue;
      spill_done_valid <= spill_complete;
    end
  end

  always_ff @(posedge clk) begin
    spill_done_slot <= spill_job_slot;
  end

  // starvation guard
  // A fill row or spill read that has waited NUM_BANKS cycles in a row for
  // a bank holds back the next operation until it is served.
  assign fill_waiting = |(fill_wr_req & ~fill_wr_grant);
  assign spill_waiting = spill_allowed && !spill_issue;

  always_comb begin
    wait_count_next = '0;
    if (fill_waiting || spill_waiting) begin
      wait_count_next = wait_count;
      if (wait_count != WAIT_W'(NUM_BANKS)) begin
        wait_count_next = wait_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else begin
      wait_count <= wait_count_next;
    end
  end

  // readiness for the next operation
  // A request that transfers now and hits is taken at the next edge, so a
  // second one can follow only if the first will not occupy the waiting
  // register and two descriptors are left.
  always_comb begin
    desc_used_next = '0;
    for (int d = 0; d < DESC_DEPTH; d++) begin
      desc_used_next = desc_used_next + 3'(desc_valid_next[d]);
    end
  end

  assign sched_ready_next = !pend_valid_next
                         && !(req_transfer && run_valid_next)
                         && desc_used_next + 3'(req_transfer) < 3'(DESC_DEPTH)
                         && wait_count_next != WAIT_W'(NUM_BANKS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sched_ready_q <= 1'b1;
    end else begin
      sched_ready_q <= sched_ready_next;
    end
  end

  assign sched_ready = sched_ready_q;

  // injection
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_taken_q <= 1'b0;
    end else begin
      inject_taken_q <= |inject_pick;
    end
  end

  assign inject_taken = inject_taken_q;

  // idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back_idle <= 1'b1;
    end else begin
      back_idle <= !run_valid_next && !pend_valid_next && !(|desc_valid_next)
                && !(|spill_mask_next) && fill_idle && spill_idle && !xfer_valid;
    end
  end

endmodule
