// Reference model of the tile register cache, as seen at its ports
package trc_ref_pkg;

  import trc_pkg::*;

  typedef logic [ROW_BITS-1:0] row_t;
  typedef logic [TILE_ADDR_W-1:0] tile_addr_t;
  typedef logic [WORDS-1:0] word_mask_t;
  typedef logic [NUM_SLOTS-1:0] slot_mask_t;

  // A row as it should read out: data and the words that are poisoned
  typedef struct packed {
    row_t data;
    word_mask_t poison;
  } row_state_t;

  // operands
  localparam int OPERAND_A = 0;
  localparam int OPERAND_B = 1;
  localparam int OPERAND_C = 2;
  localparam int OPERAND_W = 3;

  // bank count as built, NUM_BANKS of the top
  localparam int BANKS = 4;

  // register offsets
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_BASE = 12'h008;
  localparam logic [11:0] REG_ECC_CORR = 12'h00C;
  localparam logic [11:0] REG_ECC_UNCORR = 12'h010;
  localparam logic [11:0] REG_ECC_LAST = 12'h014;
  localparam logic [11:0] REG_ECC_INJECT = 12'h018;

  // Result writes may sit in the result queue behind reads. We take a slot's
  // write as surely finished this many cycles after its last result row
  // went in, and a fill this many cycles after its last row.
  localparam int WRITE_SETTLE = 120;
  localparam int FILL_SETTLE = 48;

  // A fill crosses the bank area as halves, one row every other cycle at
  // best, so no fill can finish this soon after its allocation.
  localparam int FILL_MIN_CYCLES = 24;

  // Reads are issued five edges before their rows leave the east edge
  localparam int READ_TO_PORT = 6;

  // data patterns
  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9e37_79b9_7f4a_7c15;
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    return z ^ (z >> 31);
  endfunction

  function automatic row_t pattern_row(input logic [63:0] salt, input logic [63:0] key);
    row_t row;
    for (int w = 0; w < WORDS; w++) begin
      row[w*WORD_BITS +: WORD_BITS] = mix64(salt ^ mix64(key * 8 + 64'(w)));
    end
    return row;
  endfunction

  // Contents of a tile that L2 holds before anything was spilled to it
  function automatic row_t l2_initial_row(input tile_addr_t addr, input int row);
    return pattern_row(64'h4c32_0000_0000_0001, {18'b0, addr, 4'(row)});
  endfunction

  // Result row that the engine returns for one operation
  function automatic row_t result_row(input int seq, input int row);
    return pattern_row(64'h5265_0000_0000_0002, {28'b0, 32'(seq), 4'(row)});
  endfunction

  function automatic tile_addr_t tile_address(input logic [BASE_W-1:0] base,
                                             input logic [NAME_W-1:0] name);
    return {base, name};
  endfunction

  // Words that differ, outside the words that may hold anything
  function automatic word_mask_t word_differences(input row_t got, input row_t want,
                                                  input word_mask_t skip);
    word_mask_t diff;
    for (int w = 0; w < WORDS; w++) begin
      diff[w] = !skip[w] && (got[w*WORD_BITS +: WORD_BITS] !== want[w*WORD_BITS +: WORD_BITS]);
    end
    return diff;
  endfunction

  // Hsiao code column of one of the 72 code word bits
  function automatic logic [7:0] code_column(input int index);
    int found;
    if (index >= 64) begin
      return 8'(1 << (index - 64));
    end
    if (index >= 56) begin
      logic [15:0] wide;
      wide = 16'h001F << (index - 56);
      return wide[7:0] | wide[15:8];
    end
    // three-bit columns in lexicographic order of their bit numbers
    found = 0;
    for (int i = 0; i < 8; i++) begin
      for (int j = i + 1; j < 8; j++) begin
        for (int k = j + 1; k < 8; k++) begin
          if (found == index) begin
            return 8'((1 << i) | (1 << j) | (1 << k));
          end
          found++;
        end
      end
    end
    return 8'h00;
  endfunction

  // Check bits of one data word, from the code columns
  function automatic logic [7:0] check_bits(input logic [WORD_BITS-1:0] data);
    logic [7:0] check;
    check = '0;
    for (int j = 0; j < WORD_BITS; j++) begin
      if (data[j]) begin
        check ^= code_column(j);
      end
    end
    return check;
  endfunction

  // Syndrome seen after flipping one or two code word bits
  function automatic logic [7:0] injected_syndrome(input int first_bit, input int second_bit,
                                                   input bit double_flip);
    logic [7:0] syndrome;
    syndrome = (first_bit < 72) ? code_column(first_bit) : 8'h00;
    if (double_flip && second_bit < 72 && second_bit != first_bit) begin
      syndrome ^= code_column(second_bit);
    end
    return syndrome;
  endfunction

  function automatic logic [31:0] ecc_inject_value(input bit target_buffer, input int word,
                                                   input int first_bit, input int second_bit,
                                                   input bit double_flip);
    logic [31:0] value;
    value = '0;
    value[0] = 1'b1;
    value[1] = target_buffer;
    value[4:2] = 3'(word);
    value[11:5] = 7'(first_bit);
    value[18:12] = 7'(second_bit);
    value[19] = double_flip;
    return value;
  endfunction

  function automatic logic [31:0] ecc_last_value(input logic [7:0] syndrome, input int word,
                                                 input int row, input int location,
                                                 input int source, input bit uncorrectable);
    logic [31:0] value;
    value = '0;
    value[7:0] = syndrome;
    value[10:8] = 3'(word);
    value[14:11] = 4'(row);
    value[20:15] = 6'(location);
    value[23:21] = 3'(source);
    value[24] = uncorrectable;
    value[31] = 1'b1;
    return value;
  endfunction

  // Seeded generator, independent of the simulator's own
  class random_source;
    logic [63:0] state;

    function new(input longint seed);
      state = mix64(64'(seed)) | 64'h1;
    endfunction

    function logic [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(input int limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'(next() % 64'(limit));
    endfunction

    function bit chance(input int percent);
      return below(100) < percent;
    endfunction
  endclass

  // The 16 rows of one tile
  class tile_rows;
    row_state_t rows [ROWS];
  endclass

  // Tile contents by tile address, with L2's initial contents by default
  class tile_store;
    row_state_t rows [logic [TILE_ADDR_W+3:0]];
    bit known [tile_addr_t];

    function row_state_t get(input tile_addr_t addr, input int row);
      logic [TILE_ADDR_W+3:0] key;
      row_state_t value;
      key = {addr, 4'(row)};
      if (rows.exists(key)) begin
        return rows[key];
      end
      value.data = l2_initial_row(addr, row);
      value.poison = '0;
      return value;
    endfunction

    function void put(input tile_addr_t addr, input int row, input row_state_t value);
      rows[{addr, 4'(row)}] = value;
      known[addr] = 1'b1;
    endfunction

    function tile_rows snapshot(input tile_addr_t addr);
      tile_rows copy;
      copy = new();
      for (int r = 0; r < ROWS; r++) begin
        copy.rows[r] = get(addr, r);
      end
      return copy;
    endfunction

    function void copy_from(input tile_store other);
      rows = other.rows;
      known = other.known;
    endfunction
  endclass

  // One tile operation from the issue side
  class trc_op;
    int seq;
    logic [NAME_W-1:0] name [4];
    logic [ROW_W-1:0] row [4];
    logic [SLOT_W-1:0] slot [4];
    bit hold;
    bit squash;
    bit dropped;
    bit directed;
    int lookup_limit;
    int lookups_sent;
    int lookups_answered;
    bit released;
    bit accepted;
    int requests;
    longint retry_cycle;
    longint request_cycle;
    longint accept_cycle;
    int replays;
    tile_rows expected [3];
    bit exact [3];
    int rows_seen [3];
    longint first_row_cycle;
    bit latency_probe;
    int results_sent;
    bit result_err [ROWS];
    bit custom_result;
    row_t result_rows [ROWS];

    function new(input int sequence_number);
      seq = sequence_number;
      lookup_limit = 4;
      first_row_cycle = -1;
      custom_result = 1'b0;
      for (int r = 0; r < ROWS; r++) begin
        result_err[r] = 1'b0;
      end
    endfunction

    // Result row that the engine returns for this operation
    function row_t result_value(input int r);
      return custom_result ? result_rows[r] : result_row(seq, r);
    endfunction

    function string describe();
      return $sformatf("op %0d (A %0d@%0d row %0d, B %0d@%0d row %0d, C %0d@%0d row %0d, W %0d@%0d row %0d)",
                       seq, name[0], slot[0], row[0], name[1], slot[1], row[1],
                       name[2], slot[2], row[2], name[3], slot[3], row[3]);
    endfunction
  endclass

  // A spill that L2 must see: the tile and its rows when its victim was chosen
  class spill_record;
    tile_addr_t addr;
    tile_rows rows;
  endclass

  // Slots, counts, tile contents and L2's image
  class trc_model;
    logic [BASE_W-1:0] base;
    tile_store truth;
    tile_store l2;

    // tags
    bit valid [NUM_SLOTS];
    logic [NAME_W-1:0] name [NUM_SLOTS];
    tile_addr_t addr [NUM_SLOTS];
    bit dirty [NUM_SLOTS];

    // uses that are sure to hold a count
    int dispatched [NUM_SLOTS];
    int writes_open [NUM_SLOTS];
    int reads_open [NUM_SLOTS];

    // fill and write progress as the bench can know it
    longint alloc_cycle [NUM_SLOTS];
    bit fill_done [NUM_SLOTS];
    bit fill_expect_l2 [NUM_SLOTS];
    int fill_rows [NUM_SLOTS];
    longint fill_end_cycle [NUM_SLOTS];
    longint write_end_cycle [NUM_SLOTS];

    // recency, in lookup order
    longint stamp [NUM_SLOTS];
    longint stamp_next;

    // spills of chosen victims, in the order L2 must see them
    spill_record evictions [$];

    // Under this base no test flips a data bit, so poisoned words must still
    // read and drain with the data that was written
    logic [BASE_W-1:0] exact_base;
    bit exact_base_valid;

    function new();
      truth = new();
      l2 = new();
      base = '0;
      exact_base_valid = 1'b0;
      clear_slots();
    endfunction

    function void clear_slots();
      for (int s = 0; s < NUM_SLOTS; s++) begin
        valid[s] = 1'b0;
        name[s] = '0;
        addr[s] = '0;
        dirty[s] = 1'b0;
        dispatched[s] = 0;
        writes_open[s] = 0;
        reads_open[s] = 0;
        alloc_cycle[s] = -1000000;
        fill_done[s] = 1'b0;
        fill_expect_l2[s] = 1'b0;
        fill_rows[s] = -1;
        fill_end_cycle[s] = 0;
        write_end_cycle[s] = -1000000;
        stamp[s] = 0;
      end
      stamp_next = 1;
    endfunction

    // A core reset loses every cached and buffered change
    function void core_reset();
      clear_slots();
      evictions.delete();
      truth.copy_from(l2);
      base = '0;
    endfunction

    function bit poison_exact(input tile_addr_t tile);
      return exact_base_valid && tile[TILE_ADDR_W-1:NAME_W] == exact_base;
    endfunction

    function int find(input logic [NAME_W-1:0] tile);
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (valid[s] && name[s] == tile) begin
          return s;
        end
      end
      return -1;
    endfunction

    // A slot that surely has a count above zero
    function bit busy(input int s);
      return dispatched[s] > 0 || writes_open[s] > 0;
    endfunction

    function slot_mask_t busy_mask();
      slot_mask_t mask;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        mask[s] = busy(s);
      end
      return mask;
    endfunction

    function int lowest_invalid();
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (!valid[s]) begin
          return s;
        end
      end
      return -1;
    endfunction

    // Least recently used slot among the valid ones not in the mask
    function int least_recent(input slot_mask_t excluded);
      int best;
      best = -1;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (valid[s] && !excluded[s] && (best < 0 || stamp[s] < stamp[best])) begin
          best = s;
        end
      end
      return best;
    endfunction

    function bit spill_pending(input tile_addr_t tile);
      foreach (evictions[i]) begin
        if (evictions[i].addr == tile) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Answer of one lookup. Returns an error text, or an empty string.
    function string lookup(input logic [NAME_W-1:0] tile, input int slot, input longint cycle,
                           input slot_mask_t excluded, input int expected_victim);
      int holder;
      tile_addr_t tile_addr;
      spill_record spill;
      holder = find(tile);
      if (holder >= 0) begin
        if (slot != holder) begin
          return $sformatf("lookup of tile %0d returned slot %0d, but slot %0d holds it (expected a hit)",
                           tile, slot, holder);
        end
        dispatched[slot]++;
        stamp[slot] = stamp_next++;
        return "";
      end
      if (excluded[slot] || busy(slot)) begin
        return $sformatf("lookup of tile %0d allocated slot %0d, which holds tile %0d with uses pending (dispatched %0d, writes %0d)",
                         tile, slot, name[slot], dispatched[slot], writes_open[slot]);
      end
      if (lowest_invalid() >= 0 && slot != lowest_invalid()) begin
        return $sformatf("lookup of tile %0d allocated slot %0d, expected the lowest invalid slot %0d",
                         tile, slot, lowest_invalid());
      end
      if (lowest_invalid() < 0 && expected_victim >= 0 && slot != expected_victim) begin
        return $sformatf("lookup of tile %0d allocated slot %0d, expected the least recently used slot %0d",
                         tile, slot, expected_victim);
      end
      if (valid[slot] && dirty[slot]) begin
        spill = new();
        spill.addr = addr[slot];
        spill.rows = truth.snapshot(addr[slot]);
        evictions.push_back(spill);
      end
      tile_addr = tile_address(base, tile);
      valid[slot] = 1'b1;
      name[slot] = tile;
      addr[slot] = tile_addr;
      dirty[slot] = 1'b0;
      dispatched[slot] = 1;
      alloc_cycle[slot] = cycle;
      fill_done[slot] = 1'b0;
      fill_expect_l2[slot] = !spill_pending(tile_addr);
      fill_rows[slot] = -1;
      stamp[slot] = stamp_next++;
      return "";
    endfunction

    function void release_use(input int slot);
      if (dispatched[slot] > 0) begin
        dispatched[slot]--;
      end
    endfunction

    // Hit and replay as far as the bench can be sure of them
    function bit must_replay(input trc_op op, input longint cycle, output string reason);
      for (int i = 0; i < 4; i++) begin
        int s;
        s = op.slot[i];
        if (!valid[s] || name[s] != op.name[i]) begin
          reason = $sformatf("operand %0d: slot %0d does not hold tile %0d", i, s, op.name[i]);
          return 1'b1;
        end
        if (!fill_done[s] && (cycle - alloc_cycle[s] < FILL_MIN_CYCLES ||
                              (fill_rows[s] >= 0 && fill_rows[s] < ROWS))) begin
          reason = $sformatf("operand %0d: slot %0d is still filling", i, s);
          return 1'b1;
        end
        if (i != OPERAND_W && writes_open[s] > 0) begin
          reason = $sformatf("operand %0d: slot %0d has result rows still to come", i, s);
          return 1'b1;
        end
      end
      reason = "";
      return 1'b0;
    endfunction

    function bit must_hit(input trc_op op, input longint cycle);
      for (int i = 0; i < 4; i++) begin
        int s;
        s = op.slot[i];
        if (!valid[s] || name[s] != op.name[i]) begin
          return 1'b0;
        end
        if (!fill_done[s] && !(fill_rows[s] == ROWS && cycle - fill_end_cycle[s] > FILL_SETTLE)) begin
          return 1'b0;
        end
        if (i != OPERAND_W && (writes_open[s] > 0 || cycle - write_end_cycle[s] <= WRITE_SETTLE)) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // An accepted operation: the rows it reads, and its result
    function void accept(input trc_op op, input longint cycle);
      for (int i = 0; i < 4; i++) begin
        int s;
        s = op.slot[i];
        release_use(s);
        fill_done[s] = 1'b1;
      end
      for (int i = 0; i < 3; i++) begin
        op.expected[i] = truth.snapshot(addr[op.slot[i]]);
        op.exact[i] = poison_exact(addr[op.slot[i]]);
        reads_open[op.slot[i]]++;
      end
      writes_open[op.slot[OPERAND_W]]++;
      for (int r = 0; r < ROWS; r++) begin
        row_state_t value;
        value.data = op.result_value(r);
        value.poison = op.result_err[r] ? '1 : '0;
        truth.put(addr[op.slot[OPERAND_W]], r, value);
      end
      op.accepted = 1'b1;
      op.accept_cycle = cycle;
    endfunction

    function void results_done(input trc_op op, input longint cycle);
      int s;
      s = op.slot[OPERAND_W];
      if (writes_open[s] > 0) begin
        writes_open[s]--;
      end
      write_end_cycle[s] = cycle;
      dirty[s] = 1'b1;
    endfunction

    // Slot holding a tile address, or -1
    function int slot_of_addr(input tile_addr_t tile);
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (valid[s] && addr[s] == tile) begin
          return s;
        end
      end
      return -1;
    endfunction

    // A result is written or outstanding only in a slot that holds a tile,
    // since every write hits a filled slot and a flush ends only after its
    // writes. So the valid term in the tags' spill of a victim never decides.
    function string slot_mark_error();
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if ((dirty[s] || writes_open[s] > 0) && !valid[s]) begin
          return $sformatf("slot %0d holds no tile, but it is dirty %b with %0d writes outstanding",
                           s, dirty[s], writes_open[s]);
        end
      end
      return "";
    endfunction

    function int dirty_count();
      int count;
      count = 0;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        count += (valid[s] && dirty[s]) ? 1 : 0;
      end
      return count;
    endfunction
  endclass

endpackage
