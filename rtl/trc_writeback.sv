// Writeback buffer of four evicted tiles. An entry is reserved under the
// victim's tile address when the victim is chosen, takes the spill halves
// from the spill chain and stores each row re-encoded in two data and three
// check macros, then drains to L2 in reservation order at up to a row per
// cycle. Fills of a tile that an entry still holds read their rows from it.
// The macros are single-port, so each cycle gives them to a spill write, a
// forward read or a drain read, in that order.
module trc_writeback
  import trc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // save-area base
  input  logic [BASE_W-1:0]             base,

  // transfer requests from the tags
  input  logic                          xfer_valid,
  input  logic [SLOT_W-1:0]             xfer_slot,
  input  logic                          xfer_spill,
  input  logic [NAME_W-1:0]             xfer_spill_name,
  input  logic                          xfer_fill,
  input  logic [NAME_W-1:0]             xfer_fill_name,

  // newest entry holding the tile of the transfer's fill
  output logic                          fwd_hit,
  output logic [WB_ENTRY_W-1:0]         fwd_entry,

  // entry state
  output logic                          wb_free,
  output logic                          wb_room,
  output logic                          wb_empty,
  output logic                          spill_idle,
  output logic [WB_ENTRIES-1:0]         wb_written,

  // spill reads of the oldest entry not yet read
  output logic                          spill_job_valid,
  output logic [SLOT_W-1:0]             spill_job_slot,
  input  logic                          spill_done_valid,

  // spill halves from the spill chain
  input  logic                          spill_out_valid,
  input  logic                          spill_out_hi,
  input  logic [ROW_W-1:0]              spill_out_row,
  input  logic [HALF_BITS-1:0]          spill_out_data,
  input  logic [3:0]                    spill_out_poison,

  // buffer-target error injection
  input  logic                          inject_arm,
  input  logic                          inject_target,
  input  logic [2:0]                    inject_word,
  input  logic [6:0]                    inject_bit0,
  input  logic [6:0]                    inject_bit1,
  input  logic                          inject_double,
  output logic                          inject_taken,

  // forward reads for the fill path
  input  logic                          fwd_req_valid,
  input  logic [WB_ENTRY_W-1:0]         fwd_req_entry,
  input  logic [ROW_W-1:0]              fwd_req_row,
  output logic                          fwd_req_taken,
  output logic                          fwd_row_valid,
  output logic [ROW_BITS-1:0]           fwd_row_data,
  output logic [WORDS-1:0]              fwd_row_uerr,

  // drain to L2
  output logic                          l2_spill_valid,
  input  logic                          l2_spill_ready,
  output logic [TILE_ADDR_W-1:0]        l2_spill_addr,
  output logic [ROW_BITS-1:0]           l2_spill_data,
  output logic                          l2_spill_last,
  output logic                          l2_spill_err,

  // decoder events
  output ecc_event_t                    wb_ecc
);

  localparam int ADDR_W = WB_ENTRY_W + ROW_W;
  localparam int FWD_COUNT_W = 3;
  localparam int HALF_WORDS = WORDS / 2;
  localparam logic [2:0] WB_SOURCE = 3'd4;

  // entries
  logic [WB_ENTRIES-1:0] entry_valid;
  logic [WB_ENTRIES-1:0][TILE_ADDR_W-1:0] entry_addr;
  logic [WB_ENTRIES-1:0][SLOT_W-1:0] entry_slot;
  logic [WB_ENTRIES-1:0] entry_read;
  logic [WB_ENTRIES-1:0] entry_written;
  logic [WB_ENTRIES-1:0] entry_issued;
  logic [WB_ENTRIES-1:0] entry_drained;
  logic [WB_ENTRIES-1:0][FWD_COUNT_W-1:0] entry_fwd_count;

  // pointers in reservation order
  logic [WB_ENTRY_W-1:0] head;
  logic [WB_ENTRY_W-1:0] tail;
  logic [WB_ENTRY_W-1:0] read_ptr;
  logic [WB_ENTRY_W-1:0] write_ptr;
  logic [ROW_W-1:0] write_count;
  logic [WB_ENTRY_W-1:0] drain_ptr;
  logic [ROW_W-1:0] drain_row;

  // spill halves
  logic [HALF_BITS-1:0] low_data_q;
  logic [HALF_WORDS-1:0] low_poison_q;
  logic [HALF_BITS-1:0] high_data_q;
  logic [HALF_WORDS-1:0] high_poison_q;
  logic [ROW_W-1:0] high_row_q;
  logic write_pending;
  logic low_clk;
  logic high_clk;

  // read pipeline
  logic read1_valid;
  logic read1_fwd;
  logic [WB_ENTRY_W-1:0] read1_entry;
  logic [ROW_W-1:0] read1_row;
  logic read2_valid;
  logic read2_fwd;
  logic [WB_ENTRY_W-1:0] read2_entry;
  logic [ROW_W-1:0] read2_row;
  logic [ROW_BITS-1:0] raw_data;
  logic [ROW_CHECK_BITS-1:0] raw_check;
  logic raw_clk;

  // drain output
  logic out_valid;
  logic [WB_ENTRY_W-1:0] out_entry;
  logic out_last;
  logic out_err;
  logic [ROW_BITS-1:0] out_data;
  logic [TILE_ADDR_W-1:0] out_addr;
  logic out_clk;

  logic inject_taken_q;
  logic inject_now;
  logic [ROW_BITS-1:0] encoded_data;
  logic [ROW_CHECK_BITS-1:0] encoded_check;
  logic [ROW_BITS-1:0] ram_rdata;
  // The upper 20 bits of the third check macro are written as zero and not read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3*28-1:0] ram_rcheck;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3*28-1:0] ram_wcheck;
  logic ram_ce;
  logic [ADDR_W-1:0] ram_addr;

  logic alloc;
  logic [TILE_ADDR_W-1:0] fill_addr;
  logic [WB_ENTRIES-1:0] fill_match;
  logic [WB_ENTRIES-1:0] fwd_inc;
  logic [WB_ENTRIES-1:0] fwd_dec;
  logic release_head;
  logic [WB_ENTRIES-1:0] entry_valid_next;
  logic [2:0] entries_used_next;
  logic drain_can;
  logic drain_issue;
  logic drain_arrive;
  logic out_free;
  logic out_load;
  logic drop;
  logic out_accept;

  logic [ROW_BITS-1:0] dec_data;
  logic [WORDS-1:0] dec_uerr;
  logic dec_corrected;
  logic dec_uncorrectable;
  logic [2:0] dec_word;
  logic [CHECK_BITS-1:0] dec_syndrome;

  // reservation
  assign alloc = xfer_valid && xfer_spill;

  // forwarding search, newest first
  assign fill_addr = {base, xfer_fill_name};

  always_comb begin
    for (int e = 0; e < WB_ENTRIES; e++) begin
      fill_match[e] = entry_valid[e] && entry_addr[e] == fill_addr;
    end
  end

  always_comb begin
    fwd_hit = 1'b0;
    fwd_entry = head;
    for (int i = 0; i < WB_ENTRIES; i++) begin
      if (fill_match[head + WB_ENTRY_W'(i)]) begin
        fwd_hit = xfer_valid && xfer_fill;
        fwd_entry = head + WB_ENTRY_W'(i);
      end
    end
  end

  // forward counts
  // A forwarding fill holds its entry from the transfer until its read of
  // row 15.
  always_comb begin
    fwd_inc = '0;
    fwd_dec = '0;
    if (fwd_hit) begin
      fwd_inc[fwd_entry] = 1'b1;
    end
    if (fwd_req_taken && fwd_req_row == ROW_W'(ROWS - 1)) begin
      fwd_dec[fwd_req_entry] = 1'b1;
    end
  end

  // release after the drain and every forward
  assign release_head = entry_valid[head] && entry_drained[head]
                     && entry_fwd_count[head] == '0 && !fwd_inc[head];

  always_comb begin
    entry_valid_next = entry_valid;
    if (release_head) begin
      entry_valid_next[head] = 1'b0;
    end
    if (alloc) begin
      entry_valid_next[tail] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_read <= '0;
      entry_written <= '0;
      entry_issued <= '0;
      entry_drained <= '0;
      entry_fwd_count <= '0;
      head <= '0;
      tail <= '0;
    end else begin
      entry_valid <= entry_valid_next;
      if (release_head) begin
        head <= head + 1'b1;
      end
      for (int e = 0; e < WB_ENTRIES; e++) begin
        if (fwd_inc[e] && !fwd_dec[e]) begin
          entry_fwd_count[e] <= entry_fwd_count[e] + 1'b1;
        end
        if (fwd_dec[e] && !fwd_inc[e]) begin
          entry_fwd_count[e] <= entry_fwd_count[e] - 1'b1;
        end
      end
      if (spill_done_valid) begin
        entry_read[read_ptr] <= 1'b1;
      end
      if (write_pending && write_count == ROW_W'(ROWS - 1)) begin
        entry_written[write_ptr] <= 1'b1;
      end
      if (drop) begin
        entry_issued[read2_entry] <= 1'b0;
      end else if (drain_issue && drain_row == ROW_W'(ROWS - 1)) begin
        entry_issued[drain_ptr] <= 1'b1;
      end
      if (out_accept && out_last) begin
        entry_drained[out_entry] <= 1'b1;
      end
      if (alloc) begin
        tail <= tail + 1'b1;
        entry_read[tail] <= 1'b0;
        entry_written[tail] <= 1'b0;
        entry_issued[tail] <= 1'b0;
        entry_drained[tail] <= 1'b0;
        entry_fwd_count[tail] <= '0;
      end
    end
  end

  // The address is taken when the victim is chosen and kept until the drain.
  always_ff @(posedge clk) begin
    if (alloc) begin
      entry_addr[tail] <= {base, xfer_spill_name};
      entry_slot[tail] <= xfer_slot;
    end
  end

  // Room for the transfer in flight and one more, like the fill jobs.
  always_comb begin
    entries_used_next = '0;
    for (int e = 0; e < WB_ENTRIES; e++) begin
      entries_used_next = entries_used_next + 3'(entry_valid_next[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_free <= 1'b1;
      wb_room <= 1'b1;
      wb_empty <= 1'b1;
    end else begin
      wb_free <= entries_used_next != 3'(WB_ENTRIES);
      wb_room <= entries_used_next < 3'(WB_ENTRIES - 1);
      wb_empty <= entries_used_next == '0;
    end
  end

  assign spill_idle = !(|(entry_valid & ~entry_written));
  assign wb_written = entry_valid & entry_written;

  // spill reads
  assign spill_job_valid = entry_valid[read_ptr] && !entry_read[read_ptr];
  assign spill_job_slot = entry_slot[read_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
    end else if (spill_done_valid) begin
      read_ptr <= read_ptr + 1'b1;
    end
  end

  // spill halves
  // A row is written in the cycle after its high half arrives, from both
  // halves held here, and the next low half cannot come before that write.
  trc_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (spill_out_valid && !spill_out_hi),
    .test_enable (scan_en),
    .gclk        (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_data_q <= spill_out_data;
    low_poison_q <= spill_out_poison;
  end

  trc_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (spill_out_valid && spill_out_hi),
    .test_enable (scan_en),
    .gclk        (high_clk)
  );

  always_ff @(posedge high_clk) begin
    high_data_q <= spill_out_data;
    high_poison_q <= spill_out_poison;
    high_row_q <= spill_out_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_ptr <= '0;
      write_count <= '0;
    end else begin
      write_pending <= spill_out_valid && spill_out_hi;
      if (write_pending) begin
        write_count <= write_count + 1'b1;
        if (write_count == ROW_W'(ROWS - 1)) begin
          write_ptr <= write_ptr + 1'b1;
        end
      end
    end
  end

  // spill encoder
  assign inject_now = write_pending && inject_arm && inject_target && !inject_taken_q;

  trc_row_encode u_encode (
    .data          ({high_data_q, low_data_q}),
    .poison        ({high_poison_q, low_poison_q}),
    .inject        (inject_now),
    .inject_double (inject_double),
    .inject_word   (inject_word),
    .inject_bit0   (inject_bit0),
    .inject_bit1   (inject_bit1),
    .data_out      (encoded_data),
    .check         (encoded_check)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_taken_q <= 1'b0;
    end else begin
      inject_taken_q <= inject_now;
    end
  end

  assign inject_taken = inject_taken_q;

  // macro access
  assign fwd_req_taken = fwd_req_valid && !write_pending;
  assign drain_can = entry_valid[drain_ptr] && entry_written[drain_ptr] && !entry_issued[drain_ptr];
  assign drain_issue = drain_can && !write_pending && !fwd_req_valid;
  assign ram_ce = write_pending || fwd_req_taken || drain_issue;

  always_comb begin
    if (write_pending) begin
      ram_addr = {write_ptr, high_row_q};
    end else if (fwd_req_taken) begin
      ram_addr = {fwd_req_entry, fwd_req_row};
    end else begin
      ram_addr = {drain_ptr, drain_row};
    end
  end

  assign ram_wcheck = {20'd0, encoded_check};

  for (genvar m = 0; m < 2; m++) begin : g_data_ram
    trc_sram_64x256 u_sram (
      .clk   (clk),
      .ce    (ram_ce),
      .we    (write_pending),
      .addr  (ram_addr),
      .wdata (encoded_data[HALF_BITS*m +: HALF_BITS]),
      .rdata (ram_rdata[HALF_BITS*m +: HALF_BITS])
    );
  end

  for (genvar m = 0; m < 3; m++) begin : g_check_ram
    trc_sram_64x28 u_sram (
      .clk   (clk),
      .ce    (ram_ce),
      .we    (write_pending),
      .addr  (ram_addr),
      .wdata (ram_wcheck[28*m +: 28]),
      .rdata (ram_rcheck[28*m +: 28])
    );
  end

  // read pipeline
  // A drain row that finds the output register full is dropped together
  // with the drain read behind it, and the drain starts again from that row.
  // This keeps the output at a row per cycle without a skid buffer, because
  // the entry still holds every row.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
    end else begin
      read1_valid <= fwd_req_taken || (drain_issue && !drop);
      read2_valid <= read1_valid && (read1_fwd || !drop);
    end
  end

  always_ff @(posedge clk) begin
    read1_fwd <= fwd_req_taken;
    read1_entry <= ram_addr[ADDR_W-1:ROW_W];
    read1_row <= ram_addr[ROW_W-1:0];
    read2_fwd <= read1_fwd;
    read2_entry <= read1_entry;
    read2_row <= read1_row;
  end

  trc_clock_gate u_raw_gate (
    .clk         (clk),
    .enable      (read1_valid),
    .test_enable (scan_en),
    .gclk        (raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    raw_data <= ram_rdata;
    raw_check <= ram_rcheck[ROW_CHECK_BITS-1:0];
  end

  // drain and forward decoder
  trc_row_decode u_decode (
    .data           (raw_data),
    .check          (raw_check),
    .data_out       (dec_data),
    .uerr           (dec_uerr),
    .corrected      (dec_corrected),
    .uncorrectable  (dec_uncorrectable),
    .event_word     (dec_word),
    .event_syndrome (dec_syndrome)
  );

  assign fwd_row_valid = read2_valid && read2_fwd;
  assign fwd_row_data = dec_data;
  assign fwd_row_uerr = dec_uerr;

  // drain pointer
  assign drain_arrive = read2_valid && !read2_fwd;
  assign out_accept = out_valid && l2_spill_ready;
  assign out_free = !out_valid || l2_spill_ready;
  assign out_load = drain_arrive && out_free;
  assign drop = drain_arrive && !out_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_ptr <= '0;
      drain_row <= '0;
    end else if (drop) begin
      drain_ptr <= read2_entry;
      drain_row <= read2_row;
    end else if (drain_issue) begin
      drain_row <= drain_row + 1'b1;
      if (drain_row == ROW_W'(ROWS - 1)) begin
        drain_ptr <= drain_ptr + 1'b1;
      end
    end
  end

  // drain output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      out_err <= 1'b0;
      out_entry <= '0;
    end else if (out_load) begin
      out_valid <= 1'b1;
      out_last <= read2_row == ROW_W'(ROWS - 1);
      out_err <= dec_uncorrectable;
      out_entry <= read2_entry;
    end else if (out_accept) begin
      out_valid <= 1'b0;
    end
  end

  trc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= dec_data;
    out_addr <= entry_addr[read2_entry];
  end

  assign l2_spill_valid = out_valid && rst_n;
  assign l2_spill_addr = out_addr;
  assign l2_spill_data = out_data;
  assign l2_spill_last = out_last;
  assign l2_spill_err = out_err;

  // decoder events, one per row that leaves the decoder
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_ecc <= '0;
    end else begin
      wb_ecc <= '0;
      if (fwd_row_valid || out_load) begin
        wb_ecc.corrected <= dec_corrected;
        wb_ecc.uncorrectable <= dec_uncorrectable;
        wb_ecc.source <= WB_SOURCE;
        wb_ecc.slot <= {read2_entry, read2_row};
        wb_ecc.row <= read2_row;
        wb_ecc.word <= dec_word;
        wb_ecc.syndrome <= dec_syndrome;
      end
    end
  end

endmodule
