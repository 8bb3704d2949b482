// Fill path. Each allocation that fills a slot queues a fill job, which takes
// its tile from the newest writeback entry with the same address or else
// from L2, where up to four requests are outstanding. The head job, once the
// slot's old tile has been read out by its spill, moves its rows one at a time
// through the fill register onto the fill bus as two 256-bit halves, and each
// row waits in its bank's staging register until the scheduler finds that
// bank free for the write. Rows from L2 pass a port register first.
module trc_fill
  import trc_pkg::*;
#(
  parameter int NUM_BANKS = 4,
  localparam int BANK_W = $clog2(NUM_BANKS)
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // save-area base
  input  logic [BASE_W-1:0]             base,

  // transfer requests from the tags
  input  logic                          xfer_valid,
  input  logic [SLOT_W-1:0]             xfer_slot,
  input  logic                          xfer_spill,
  input  logic                          xfer_fill,
  input  logic [NAME_W-1:0]             xfer_fill_name,
  input  logic                          wb_room,
  output logic                          xfer_ready,
  output logic                          fill_idle,

  // writeback entry that holds the tile, found at the transfer
  input  logic                          fwd_hit,
  input  logic [WB_ENTRY_W-1:0]         fwd_entry,
  input  logic [WB_ENTRIES-1:0]         wb_written,

  // end of the spill of a slot
  input  logic                          spill_done_valid,
  input  logic [SLOT_W-1:0]             spill_done_slot,

  // L2 fill requests and rows
  output logic                          l2_req_valid,
  input  logic                          l2_req_ready,
  output logic [TILE_ADDR_W-1:0]        l2_req_addr,
  input  logic                          l2_fill_valid,
  output logic                          l2_fill_ready,
  input  logic [ROW_BITS-1:0]           l2_fill_data,
  input  logic                          l2_fill_err,

  // rows forwarded from the writeback buffer
  output logic                          fwd_req_valid,
  output logic [WB_ENTRY_W-1:0]         fwd_req_entry,
  output logic [ROW_W-1:0]              fwd_req_row,
  input  logic                          fwd_req_taken,
  input  logic                          fwd_row_valid,
  input  logic [ROW_BITS-1:0]           fwd_row_data,
  input  logic [WORDS-1:0]              fwd_row_uerr,

  // fill bus to the banks
  output logic                          fill_bus_valid,
  output logic                          fill_bus_hi,
  output logic [BANK_W-1:0]             fill_bus_bank,
  output logic [HALF_BITS-1:0]          fill_bus_data,
  output logic [3:0]                    fill_bus_poison,

  // staged rows waiting for their write command
  output logic [NUM_BANKS-1:0]          fill_wr_req,
  output logic [SLOT_W-1:0]             fill_wr_slot [NUM_BANKS],
  output logic [ROW_W-1:0]              fill_wr_row [NUM_BANKS],
  input  logic [NUM_BANKS-1:0]          fill_wr_grant,

  // end of a fill
  output logic                          fill_done_valid,
  output logic [SLOT_W-1:0]             fill_done_slot
);

  localparam int JOBS = 4;
  localparam int JOB_W = 2;
  localparam int COUNT_W = ROW_W + 1;
  localparam int HALF_WORDS = WORDS / 2;

  function automatic logic [BANK_W-1:0] bank_of(input logic [ROW_W-1:0] row);
    return BANK_W'(row % ROW_W'(NUM_BANKS));
  endfunction

  // fill jobs in allocation order
  logic [JOBS-1:0] job_valid;
  logic [JOBS-1:0][SLOT_W-1:0] job_slot;
  logic [JOBS-1:0][TILE_ADDR_W-1:0] job_addr;
  logic [JOBS-1:0] job_from_wb;
  logic [JOBS-1:0][WB_ENTRY_W-1:0] job_entry;
  logic [JOBS-1:0] job_wait_spill;
  logic [JOBS-1:0] job_requested;
  logic [JOB_W-1:0] head;
  logic [JOB_W-1:0] tail;

  // progress of the head job
  logic [COUNT_W-1:0] rows_in;
  logic [COUNT_W-1:0] rows_asked;
  logic [COUNT_W-1:0] rows_written;

  // staging registers of the banks
  logic [NUM_BANKS-1:0] stage_busy;
  logic [NUM_BANKS-1:0] stage_full;
  logic [NUM_BANKS-1:0][SLOT_W-1:0] stage_slot;
  logic [NUM_BANKS-1:0][ROW_W-1:0] stage_row;

  // fill register and bus
  logic l2_ready_q;
  logic l2_accept_q;
  logic l2_open;
  logic l2_row_q;
  logic [ROW_BITS-1:0] l2_data_q;
  logic l2_err_q;
  logic l2_port_clk;
  logic bus_valid_q;
  logic bus_hi_q;
  logic [BANK_W-1:0] bus_bank_q;
  logic [HALF_BITS-1:0] bus_data_q;
  logic [HALF_WORDS-1:0] bus_poison_q;
  logic [HALF_BITS-1:0] hold_data_q;
  logic [HALF_WORDS-1:0] hold_poison_q;
  logic bus_clk;
  logic hold_clk;

  logic push;
  logic head_ready;
  logic head_from_l2;
  logic head_from_wb;
  logic any_requested;
  logic request_found;
  logic [JOB_W-1:0] request_job;
  logic request_load;
  logic request_valid_q;
  logic l2_take;
  logic row_in;
  logic [ROW_BITS-1:0] row_in_data;
  logic [WORDS-1:0] row_in_poison;
  logic fwd_take;
  logic [COUNT_W-1:0] rows_in_next;
  logic [COUNT_W-1:0] rows_asked_next;
  logic [COUNT_W-1:0] rows_written_next;
  logic [COUNT_W-1:0] grant_count;
  logic pop;
  logic [JOBS-1:0] job_valid_next;
  logic [2:0] jobs_used_next;
  logic jobs_room;
  logic l2_for_head_next;
  logic l2_idle_next;
  logic fwd_req_next;

  // job queue
  assign push = xfer_valid && xfer_fill;
  assign pop = job_valid[head] && rows_written_next[COUNT_W-1];

  always_comb begin
    job_valid_next = job_valid;
    if (pop) begin
      job_valid_next[head] = 1'b0;
    end
    if (push) begin
      job_valid_next[tail] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= '0;
      job_wait_spill <= '0;
      job_requested <= '0;
      head <= '0;
      tail <= '0;
    end else begin
      job_valid <= job_valid_next;
      if (pop) begin
        head <= head + 1'b1;
      end
      if (push) begin
        tail <= tail + 1'b1;
      end
      for (int j = 0; j < JOBS; j++) begin
        if (spill_done_valid && spill_done_slot == job_slot[j]) begin
          job_wait_spill[j] <= 1'b0;
        end
      end
      if (request_load) begin
        job_requested[request_job] <= 1'b1;
      end
      if (push) begin
        job_wait_spill[tail] <= xfer_spill;
        job_requested[tail] <= 1'b0;
      end
    end
  end

  // The base is taken when the slot is allocated.
  always_ff @(posedge clk) begin
    if (push) begin
      job_slot[tail] <= xfer_slot;
      job_addr[tail] <= {base, xfer_fill_name};
      job_from_wb[tail] <= fwd_hit;
      job_entry[tail] <= fwd_entry;
    end
  end

  always_comb begin
    jobs_used_next = '0;
    for (int j = 0; j < JOBS; j++) begin
      jobs_used_next = jobs_used_next + 3'(job_valid_next[j]);
    end
  end

  // A transfer is offered in the cycle after xfer_ready was seen, so both
  // the jobs and the writeback entries keep room for the transfer in flight
  // and one more. Whatever the dispatch side offers is then always taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      jobs_room <= 1'b1;
    end else begin
      jobs_room <= jobs_used_next < 3'(JOBS - 1);
    end
  end

  assign xfer_ready = jobs_room && wb_room;

  assign fill_idle = !(|job_valid);

  // L2 requests, oldest unrequested job first
  always_comb begin
    request_found = 1'b0;
    request_job = head;
    for (int i = JOBS - 1; i >= 0; i--) begin
      if (job_valid[head + JOB_W'(i)] && !job_from_wb[head + JOB_W'(i)] && !job_requested[head + JOB_W'(i)]) begin
        request_found = 1'b1;
        request_job = head + JOB_W'(i);
      end
    end
  end

  assign request_load = request_found && (!request_valid_q || l2_req_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
    end else if (!request_valid_q || l2_req_ready) begin
      request_valid_q <= request_found;
    end
  end

  // The register clears one edge after the reset arrives, so the port is
  // gated to refuse any transfer in the reset's first cycle.
  assign l2_req_valid = request_valid_q && rst_n;

  always_ff @(posedge clk) begin
    if (request_load) begin
      l2_req_addr <= job_addr[request_job];
    end
  end

  // head job
  // A job starts moving rows once the spill of the slot's old tile has read
  // all 16 rows, and a forwarding job also waits until its entry holds all
  // 16 rows.
  // L2 may answer in the cycle its request transfers, so the readiness for
  // L2 rows counts a request that loads at this edge as made.
  assign head_ready = job_valid[head] && !job_wait_spill[head];
  assign head_from_l2 = head_ready && !job_from_wb[head] && (job_requested[head] || (request_load && request_job == head));
  assign head_from_wb = head_ready && job_from_wb[head] && wb_written[job_entry[head]];
  assign any_requested = |(job_valid & job_requested) || request_load;

  // L2 rows
  // Ready is registered, so it is worked out one cycle ahead, and it stays
  // low for the cycle after a row because the row leaves as two halves.
  // With no request outstanding the port is ready, and a row that arrives
  // anyway is dropped.
  assign l2_take = l2_fill_valid && l2_ready_q && rst_n;
  assign fwd_take = fwd_req_valid && fwd_req_taken;
  assign row_in = l2_row_q || fwd_row_valid;

  always_comb begin
    grant_count = '0;
    for (int k = 0; k < NUM_BANKS; k++) begin
      grant_count = grant_count + COUNT_W'(fill_wr_grant[k]);
    end
  end

  assign rows_in_next = rows_in + COUNT_W'(row_in);
  assign rows_asked_next = rows_asked + COUNT_W'(fwd_take);
  assign rows_written_next = rows_written + grant_count;

  assign l2_for_head_next = head_from_l2 && !pop && !rows_in_next[COUNT_W-1] && !l2_take
                         && !stage_busy[bank_of(rows_in_next[ROW_W-1:0])];
  assign l2_idle_next = !any_requested && !l2_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_ready_q <= 1'b1;
      l2_accept_q <= 1'b0;
    end else begin
      l2_ready_q <= l2_for_head_next || l2_idle_next;
      l2_accept_q <= l2_for_head_next;
    end
  end

  assign l2_fill_ready = l2_ready_q && rst_n;

  // L2 port register
  // The port register loads in every cycle in which a row can be accepted,
  // and its valid bit says whether one came. This keeps l2_fill_valid off
  // the clock gates and the wide selects of the fill register, at the cost
  // of one cycle on every row from L2.
  assign l2_open = l2_ready_q && l2_accept_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_row_q <= 1'b0;
    end else begin
      l2_row_q <= l2_take && l2_accept_q;
    end
  end

  trc_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (l2_open),
    .test_enable (scan_en),
    .gclk        (l2_port_clk)
  );

  always_ff @(posedge l2_port_clk) begin
    l2_data_q <= l2_fill_data;
    l2_err_q <= l2_fill_err;
  end

  // forwarded rows
  // One read every other cycle matches the bus, which carries one row in
  // two cycles.
  assign fwd_req_next = head_from_wb && !pop && !rows_asked_next[COUNT_W-1] && !fwd_take
                     && !stage_busy[bank_of(rows_asked_next[ROW_W-1:0])];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fwd_req_valid <= 1'b0;
    end else begin
      fwd_req_valid <= fwd_req_next;
    end
  end

  assign fwd_req_entry = job_entry[head];
  assign fwd_req_row = rows_asked[ROW_W-1:0];

  // head progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_in <= '0;
      rows_asked <= '0;
      rows_written <= '0;
    end else if (pop) begin
      rows_in <= '0;
      rows_asked <= '0;
      rows_written <= '0;
    end else begin
      rows_in <= rows_in_next;
      rows_asked <= rows_asked_next;
      rows_written <= rows_written_next;
    end
  end

  // staging registers
  // A bank is busy from the row's first half, or from its forward read,
  // until its write command registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_busy <= '0;
      stage_full <= '0;
    end else begin
      for (int k = 0; k < NUM_BANKS; k++) begin
        if (fill_wr_grant[k]) begin
          stage_busy[k] <= 1'b0;
          stage_full[k] <= 1'b0;
        end
      end
      if (l2_row_q) begin
        stage_busy[bank_of(rows_in[ROW_W-1:0])] <= 1'b1;
      end
      if (fwd_take) begin
        stage_busy[bank_of(rows_asked[ROW_W-1:0])] <= 1'b1;
      end
      if (bus_valid_q && bus_hi_q) begin
        stage_full[bus_bank_q] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_in) begin
      stage_slot[bank_of(rows_in[ROW_W-1:0])] <= job_slot[head];
      stage_row[bank_of(rows_in[ROW_W-1:0])] <= rows_in[ROW_W-1:0];
    end
  end

  assign fill_wr_req = stage_full;

  always_comb begin
    for (int k = 0; k < NUM_BANKS; k++) begin
      fill_wr_slot[k] = stage_slot[k];
      fill_wr_row[k] = stage_row[k];
    end
  end

  // fill register and bus
  // The low half goes on the bus at once and the high half waits a cycle in
  // the hold register.
  always_comb begin
    if (fwd_row_valid) begin
      row_in_data = fwd_row_data;
      row_in_poison = fwd_row_uerr;
    end else begin
      row_in_data = l2_data_q;
      row_in_poison = {WORDS{l2_err_q}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid_q <= 1'b0;
      bus_hi_q <= 1'b0;
      bus_bank_q <= '0;
    end else begin
      bus_valid_q <= row_in || (bus_valid_q && !bus_hi_q);
      bus_hi_q <= !row_in && bus_valid_q && !bus_hi_q;
      if (row_in) begin
        bus_bank_q <= bank_of(rows_in[ROW_W-1:0]);
      end
    end
  end

  trc_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (row_in || (bus_valid_q && !bus_hi_q)),
    .test_enable (scan_en),
    .gclk        (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    if (row_in) begin
      bus_data_q <= row_in_data[HALF_BITS-1:0];
      bus_poison_q <= row_in_poison[HALF_WORDS-1:0];
    end else begin
      bus_data_q <= hold_data_q;
      bus_poison_q <= hold_poison_q;
    end
  end

  trc_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (row_in),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data_q <= row_in_data[ROW_BITS-1:HALF_BITS];
    hold_poison_q <= row_in_poison[WORDS-1:HALF_WORDS];
  end

  assign fill_bus_valid = bus_valid_q;
  assign fill_bus_hi = bus_hi_q;
  assign fill_bus_bank = bus_bank_q;
  assign fill_bus_data = bus_data_q;
  assign fill_bus_poison = bus_poison_q;

  // fill done when the 16th write command registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_done_valid <= 1'b0;
    end else begin
      fill_done_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    fill_done_slot <= job_slot[head];
  end

endmodule
