// Slot management of the tile register cache. Every slot keeps its tag, a
// pending-use count and a count of outstanding result writes, and a dispatch
// lookup compares its name with all 64 tags in the cycle after it registers,
// answering with the hit slot or the offered victim. The victim is the least
// recently used free slot of a 64 by 64 age matrix, registered every cycle
// from next-state eligibility, and clearing the enable runs the flush.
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

  localparam int COUNT_W = 7;
  localparam logic [COUNT_W-1:0] COUNT_HIGH = 7'd126;
  localparam int AGE_BITS = NUM_SLOTS * (NUM_SLOTS - 1) / 2;
  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_PTR_W = 2;
  localparam int QUEUE_COUNT_W = 3;
  localparam int GROUP = 8;
  localparam int GROUPS = NUM_SLOTS / GROUP;

  typedef enum logic [2:0] {
    MODE_IDLE = 3'd0,
    MODE_RUN = 3'd1,
    MODE_DRAIN = 3'd2,
    MODE_SPILL = 3'd3,
    MODE_SETTLE = 3'd4
  } mode_t;

  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic spill;
    logic [NAME_W-1:0] spill_name;
    logic fill;
    logic [NAME_W-1:0] fill_name;
  } transfer_t;

  function automatic logic [NUM_SLOTS-1:0] decode(input logic valid, input logic [SLOT_W-1:0] slot);
    logic [NUM_SLOTS-1:0] onehot;
    onehot = '0;
    onehot[slot] = valid;
    return onehot;
  endfunction

  function automatic logic [SLOT_W-1:0] encode(input logic [NUM_SLOTS-1:0] onehot);
    logic [SLOT_W-1:0] slot;
    slot = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (onehot[s]) begin
        slot = slot | SLOT_W'(s);
      end
    end
    return slot;
  endfunction

  function automatic logic [NAME_W-1:0] select_name(input logic [NUM_SLOTS-1:0] onehot, input logic [NUM_SLOTS-1:0][NAME_W-1:0] names);
    logic [NAME_W-1:0] name;
    name = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (onehot[s]) begin
        name = name | names[s];
      end
    end
    return name;
  endfunction

  // Counts are clamped at zero and at the maximum, so an unmatched release
  // leaves zero rather than wrapping.
  function automatic logic [COUNT_W-1:0] clamp_count(input logic [COUNT_W+1:0] sum);
    logic [COUNT_W-1:0] count;
    if (sum[COUNT_W+1]) begin
      count = '0;
    end else if (sum[COUNT_W]) begin
      count = '1;
    end else begin
      count = sum[COUNT_W-1:0];
    end
    return count;
  endfunction

  // slot state
  logic [NUM_SLOTS-1:0][NAME_W-1:0] name_q;
  logic [NUM_SLOTS-1:0][NAME_W-1:0] name_d;
  logic [NUM_SLOTS-1:0] valid_q;
  logic [NUM_SLOTS-1:0] valid_d;
  logic [NUM_SLOTS-1:0] filled_q;
  logic [NUM_SLOTS-1:0] filled_d;
  logic [NUM_SLOTS-1:0] dirty_q;
  logic [NUM_SLOTS-1:0] dirty_d;
  logic [NUM_SLOTS-1:0] spill_q;
  logic [NUM_SLOTS-1:0] spill_d;
  logic [NUM_SLOTS-1:0][COUNT_W-1:0] count_q;
  logic [NUM_SLOTS-1:0][COUNT_W-1:0] count_d;
  logic [NUM_SLOTS-1:0][COUNT_W-1:0] write_count_q;
  logic [NUM_SLOTS-1:0][COUNT_W-1:0] write_count_d;
  logic [NUM_SLOTS-1:0] write_busy_d;
  logic [NUM_SLOTS-1:0] free_q;
  logic [NUM_SLOTS-1:0] free_d;
  logic [NUM_SLOTS-1:0] read_ok_q;
  logic [NUM_SLOTS-1:0] write_ok_q;
  logic [NUM_SLOTS-1:0] count_high;

  // events
  logic [NUM_SLOTS-1:0] release_hit;
  logic [2:0][NUM_SLOTS-1:0] read_end_hit;
  logic [NUM_SLOTS-1:0] write_end_hit;
  logic [NUM_SLOTS-1:0] fill_done_hit;
  logic [NUM_SLOTS-1:0] spill_done_hit;
  logic [NUM_SLOTS-1:0] accept_hit;
  logic release_valid_q;
  logic [SLOT_W-1:0] release_slot_q;

  // lookup
  logic lookup_start;
  logic lookup_q;
  logic [NAME_W-1:0] lookup_name_q;
  logic [NUM_SLOTS-1:0] hit;
  logic hit_any;
  logic allocate;
  logic [NUM_SLOTS-1:0] allocation;
  logic [NUM_SLOTS-1:0] touched;
  logic touched_victim;
  logic [SLOT_W-1:0] victim_slot;
  logic answer_valid_q;
  logic [SLOT_W-1:0] answer_slot_q;
  logic ready_d;
  logic ready_q;
  logic [1:0] use_index_q;
  logic [1:0] use_index_d;
  logic group_open;

  // victim
  logic [AGE_BITS-1:0] age_q;
  logic [NUM_SLOTS-1:0][NUM_SLOTS-1:0] older;
  logic [NUM_SLOTS-1:0] eligible;
  logic [NUM_SLOTS-1:0] victim_d;
  logic [NUM_SLOTS-1:0] victim_q;
  logic eligible_any;
  logic eligible_two;
  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0] group_two;

  // flush
  mode_t mode_q;
  mode_t mode_d;
  logic [NUM_SLOTS-1:0] dirty_slots;
  logic dirty_any;
  logic [NUM_SLOTS-1:0] flush_pick;
  logic flush_push;
  logic [NUM_SLOTS-1:0] flush_spill;
  logic drain_done;
  logic settle_done;
  logic invalidate;
  logic status_idle_q;
  logic status_flushing_q;

  // transfer queue
  transfer_t [QUEUE_DEPTH-1:0] queue_q;
  logic [QUEUE_PTR_W-1:0] queue_head_q;
  logic [QUEUE_PTR_W-1:0] queue_tail_q;
  logic [QUEUE_COUNT_W-1:0] queue_count_q;
  logic [QUEUE_COUNT_W-1:0] queue_count_d;
  logic queue_busy;
  logic queue_empty;
  transfer_t allocation_entry;
  transfer_t flush_entry;
  transfer_t push_entry;
  logic push;
  logic store;
  logic send;
  logic take;
  logic xfer_valid_q;
  transfer_t xfer_q;

  // event decode
  assign release_hit = decode(release_valid_q, release_slot_q);
  assign read_end_hit[0] = decode(read_end_valid[0], read_end_slot[0]);
  assign read_end_hit[1] = decode(read_end_valid[1], read_end_slot[1]);
  assign read_end_hit[2] = decode(read_end_valid[2], read_end_slot[2]);
  assign write_end_hit = decode(write_end_valid, write_end_slot);
  assign fill_done_hit = decode(fill_done_valid, fill_done_slot);
  assign spill_done_hit = decode(spill_done_valid, spill_done_slot);
  assign accept_hit = decode(acc_valid, acc_w_slot);

  // Releases come straight from the pins, so they are registered first and
  // counted one edge after they are sampled.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid_q <= 1'b0;
    end else begin
      release_valid_q <= dsp_rel_valid;
    end
  end

  always_ff @(posedge clk) begin
    release_slot_q <= dsp_rel_slot;
  end

  // lookup register
  assign lookup_start = dsp_valid && dsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_q <= 1'b0;
    end else begin
      lookup_q <= lookup_start;
    end
  end

  always_ff @(posedge clk) begin
    lookup_name_q <= dsp_name;
  end

  // operation groups
  // Dispatch sends the four uses of an operation as four lookups in a row,
  // so the lookups are counted in fours from reset. A flush waits for the
  // open group to end, or the operation could never be requested.
  assign use_index_d = use_index_q + {1'b0, lookup_start};
  assign group_open = use_index_d != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      use_index_q <= 2'd0;
    end else begin
      use_index_q <= use_index_d;
    end
  end

  // tag compare
  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      hit[s] = lookup_q && valid_q[s] && name_q[s] == lookup_name_q;
    end
  end

  assign hit_any = |hit;
  assign allocate = lookup_q && !hit_any;
  assign allocation = allocate ? victim_q : '0;
  assign touched = hit | allocation;
  assign touched_victim = |(touched & victim_q);
  assign victim_slot = encode(victim_q);

  // answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid_q <= 1'b0;
    end else begin
      answer_valid_q <= lookup_q;
    end
  end

  always_ff @(posedge clk) begin
    if (hit_any) begin
      answer_slot_q <= encode(hit);
    end else begin
      answer_slot_q <= victim_slot;
    end
  end

  // flush writeback choice
  assign dirty_slots = valid_q & dirty_q;
  assign dirty_any = |dirty_slots;
  assign flush_pick = dirty_slots & (~dirty_slots + 1'b1);
  assign flush_push = mode_q == MODE_SPILL && dirty_any && queue_count_q < QUEUE_COUNT_W'(QUEUE_DEPTH);
  assign flush_spill = flush_push ? flush_pick : '0;

  // slot next state
  // An allocation goes only to a slot with no count, fill, spill or write,
  // so it meets no other event on that slot and simply overrides.
  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      logic [2:0] ends;
      logic [COUNT_W+1:0] count_sum;
      logic [COUNT_W+1:0] write_sum;

      name_d[s] = name_q[s];
      valid_d[s] = valid_q[s];
      filled_d[s] = filled_q[s] || fill_done_hit[s];
      dirty_d[s] = dirty_q[s] || write_end_hit[s];
      spill_d[s] = spill_q[s] && !spill_done_hit[s];

      if (flush_spill[s]) begin
        dirty_d[s] = 1'b0;
        spill_d[s] = 1'b1;
      end

      if (allocation[s]) begin
        name_d[s] = lookup_name_q;
        valid_d[s] = 1'b1;
        filled_d[s] = 1'b0;
        dirty_d[s] = 1'b0;
        spill_d[s] = valid_q[s] && dirty_q[s];
      end

      if (invalidate) begin
        valid_d[s] = 1'b0;
        filled_d[s] = 1'b0;
        dirty_d[s] = 1'b0;
        spill_d[s] = 1'b0;
      end

      // same-cycle events add up
      ends = {2'b00, release_hit[s]} + {2'b00, read_end_hit[0][s]} + {2'b00, read_end_hit[1][s]} + {2'b00, read_end_hit[2][s]} + {2'b00, write_end_hit[s]};
      count_sum = {2'b00, count_q[s]} + {{(COUNT_W+1){1'b0}}, touched[s]} - {{(COUNT_W-1){1'b0}}, ends};
      count_d[s] = clamp_count(count_sum);
      write_sum = {2'b00, write_count_q[s]} + {{(COUNT_W+1){1'b0}}, accept_hit[s]} - {{(COUNT_W+1){1'b0}}, write_end_hit[s]};
      write_count_d[s] = clamp_count(write_sum);
      write_busy_d[s] = write_count_d[s] != '0;

      free_d[s] = !valid_d[s] || (filled_d[s] && count_d[s] == '0 && !spill_d[s] && !write_busy_d[s]);
      count_high[s] = count_d[s] >= COUNT_HIGH;
    end
  end

  always_ff @(posedge clk) begin
    name_q <= name_d;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      filled_q <= '0;
      dirty_q <= '0;
      spill_q <= '0;
      count_q <= '0;
      write_count_q <= '0;
      free_q <= '1;
      read_ok_q <= '0;
      write_ok_q <= '0;
    end else begin
      valid_q <= valid_d;
      filled_q <= filled_d;
      dirty_q <= dirty_d;
      spill_q <= spill_d;
      count_q <= count_d;
      write_count_q <= write_count_d;
      free_q <= free_d;
      read_ok_q <= valid_d & filled_d & ~write_busy_d;
      write_ok_q <= valid_d & filled_d;
    end
  end

  // age matrix
  // Bit (i, j) with i < j is set while slot i was used less recently than
  // slot j. Reset and invalidation make lower slots older, so an emptied
  // cache fills from slot 0, and untouched invalid slots stay older than
  // every used slot.
  for (genvar first = 0; first < NUM_SLOTS; first++) begin : g_age_row
    for (genvar second = first + 1; second < NUM_SLOTS; second++) begin : g_age_bit
      localparam int Index = first * (2 * NUM_SLOTS - first - 1) / 2 + second - first - 1;

      always_ff @(posedge clk) begin
        if (!rst_n || invalidate) begin
          age_q[Index] <= 1'b1;
        end else if (touched[first]) begin
          age_q[Index] <= 1'b0;
        end else if (touched[second]) begin
          age_q[Index] <= 1'b1;
        end
      end

      assign older[first][second] = age_q[Index];
      assign older[second][first] = !age_q[Index];
    end

    assign older[first][first] = 1'b1;
  end

  // victim choice
  // The slot touched by the lookup in this cycle is left out, because its
  // count rises at the edge that registers the victim.
  assign eligible = free_q & ~touched;

  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      victim_d[s] = eligible[s] && &(older[s] | ~eligible);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_q <= '0;
    end else begin
      victim_q <= victim_d;
    end
  end

  // at least two eligible slots
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |eligible[g*GROUP +: GROUP];
      group_two[g] = 1'b0;
      for (int i = 0; i < GROUP; i++) begin
        for (int j = i + 1; j < GROUP; j++) begin
          group_two[g] = group_two[g] | (eligible[g*GROUP+i] & eligible[g*GROUP+j]);
        end
      end
    end
    eligible_two = |group_two;
    for (int i = 0; i < GROUPS; i++) begin
      for (int j = i + 1; j < GROUPS; j++) begin
        eligible_two = eligible_two | (group_any[i] & group_any[j]);
      end
    end
  end

  assign eligible_any = |group_any;

  // flush sequence
  assign queue_empty = queue_count_q == '0 && !xfer_valid_q;
  assign drain_done = !lookup_q && use_index_q == 2'd0 && count_q == '0 && (valid_q & ~filled_q) == '0 && spill_q == '0 && queue_empty && back_idle;
  assign settle_done = spill_q == '0 && queue_empty && back_idle && wb_empty;
  assign invalidate = mode_q == MODE_SETTLE && settle_done;

  always_comb begin
    mode_d = mode_q;
    case (mode_q)
      MODE_IDLE: begin
        if (ctrl_enable) begin
          mode_d = MODE_RUN;
        end
      end
      MODE_RUN: begin
        if (!ctrl_enable) begin
          mode_d = MODE_DRAIN;
        end
      end
      MODE_DRAIN: begin
        if (drain_done) begin
          mode_d = MODE_SPILL;
        end
      end
      MODE_SPILL: begin
        if (!dirty_any) begin
          mode_d = MODE_SETTLE;
        end
      end
      MODE_SETTLE: begin
        if (settle_done) begin
          mode_d = MODE_IDLE;
        end
      end
      default: begin
        mode_d = MODE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_q <= MODE_IDLE;
      status_idle_q <= 1'b1;
      status_flushing_q <= 1'b0;
    end else begin
      mode_q <= mode_d;
      status_idle_q <= mode_d == MODE_IDLE && !ctrl_enable;
      status_flushing_q <= mode_d == MODE_DRAIN || mode_d == MODE_SPILL || mode_d == MODE_SETTLE;
    end
  end

  // transfer queue
  // A request goes out only after xfer_ready was seen high, so every pulse
  // on xfer_valid is taken. Requests leave in the order they were made,
  // which keeps a victim's spill ahead of any later fill of the same tile.
  assign allocation_entry.slot = victim_slot;
  assign allocation_entry.spill = |(victim_q & dirty_slots);
  assign allocation_entry.spill_name = select_name(victim_q, name_q);
  assign allocation_entry.fill = 1'b1;
  assign allocation_entry.fill_name = lookup_name_q;
  assign flush_entry.slot = encode(flush_pick);
  assign flush_entry.spill = 1'b1;
  assign flush_entry.spill_name = select_name(flush_pick, name_q);
  assign flush_entry.fill = 1'b0;
  assign flush_entry.fill_name = '0;
  assign push = allocate || flush_push;
  assign push_entry = allocate ? allocation_entry : flush_entry;
  assign queue_busy = queue_count_q != '0;
  assign send = xfer_ready && (queue_busy || push);
  assign store = push && (queue_busy || !xfer_ready);
  assign take = send && queue_busy;
  assign queue_count_d = queue_count_q + QUEUE_COUNT_W'(store) - QUEUE_COUNT_W'(take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head_q <= '0;
      queue_tail_q <= '0;
      queue_count_q <= '0;
      xfer_valid_q <= 1'b0;
    end else begin
      queue_head_q <= queue_head_q + QUEUE_PTR_W'(take);
      queue_tail_q <= queue_tail_q + QUEUE_PTR_W'(store);
      queue_count_q <= queue_count_d;
      xfer_valid_q <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      queue_q[queue_tail_q] <= push_entry;
    end
    if (send) begin
      if (queue_busy) begin
        xfer_q <= queue_q[queue_head_q];
      end else begin
        xfer_q <= push_entry;
      end
    end
  end

  // dispatch ready
  // Two lookups can be under way when dsp_ready is registered (one being
  // compared and one transferring now), so the limits keep room for both.
  // A lookup that took or hit the offered victim also holds dsp_ready low
  // for one cycle, as the dispatch interface defines. Once the enable has
  // cleared, lookups go on only to the end of the open group.
  assign ready_d = (mode_d == MODE_RUN || (mode_d == MODE_DRAIN && group_open)) && eligible_any && (eligible_two || !lookup_start) && wb_free && queue_count_d <= QUEUE_COUNT_W'(QUEUE_DEPTH - 2) && count_high == '0 && !touched_victim;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_d;
    end
  end

  // outputs
  // The synchronized reset gates the port outputs so that they are low in
  // the first cycle of a reset, before the registers have cleared.
  assign dsp_ready = ready_q && rst_n;
  assign dsp_rsp_valid = answer_valid_q && rst_n;
  assign dsp_rsp_slot = answer_slot_q;
  assign tag_name = name_q;
  assign tag_write_valid = allocate;
  assign tag_write_slot = victim_slot;
  assign tag_write_name = lookup_name_q;
  assign slot_read_ok = read_ok_q;
  assign slot_write_ok = write_ok_q;
  assign xfer_valid = xfer_valid_q;
  assign xfer_slot = xfer_q.slot;
  assign xfer_spill = xfer_q.spill;
  assign xfer_spill_name = xfer_q.spill_name;
  assign xfer_fill = xfer_q.fill;
  assign xfer_fill_name = xfer_q.fill_name;
  assign status_idle = status_idle_q;
  assign status_flushing = status_flushing_q;

endmodule
