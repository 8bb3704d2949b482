// One data bank: four data macros and one check macro per 256 rows. Writes
// take a result or fill row from its staging register, encode it with SEC-DED
// check bits and store it at E2. Reads land in the raw row register at E3 and
// are corrected into the row register at E4, from which a spill row also
// leaves as two 256-bit halves in the next two cycles.
module trc_bank
  import trc_pkg::*;
#(
  parameter int NUM_BANKS = 4,
  parameter int BANK = 0
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // command registered at E1
  input  bank_cmd_t                    bank_cmd,

  // result row to write
  input  logic                         res_load,
  input  logic [ROW_BITS-1:0]          res_data,
  input  logic                         res_poison,

  // fill halves
  input  logic                         fill_bus_valid,
  input  logic                         fill_bus_hi,
  input  logic [$clog2(NUM_BANKS)-1:0] fill_bus_bank,
  input  logic [HALF_BITS-1:0]         fill_bus_data,
  input  logic [3:0]                   fill_bus_poison,

  // error injection
  input  logic                         inject_double,
  input  logic [2:0]                   inject_word,
  input  logic [6:0]                   inject_bit0,
  input  logic [6:0]                   inject_bit1,

  // corrected row at E4
  output logic [ROW_BITS-1:0]          row_data,
  output logic [WORDS-1:0]             row_uerr,
  output row_tag_t                     row_tag,
  output ecc_event_t                   ecc_event,

  // spill halves
  output logic                         spill_valid,
  output logic                         spill_hi,
  output logic [ROW_W-1:0]             spill_row,
  output logic [HALF_BITS-1:0]         spill_data,
  output logic [3:0]                   spill_poison
);

  localparam int BANK_W = $clog2(NUM_BANKS);
  localparam int DEPTH = 4 / NUM_BANKS;
  localparam int DEEP_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int ADDR_W = SLOT_W + ROW_W - BANK_W;
  localparam int MACRO_ADDR_W = 8;
  localparam int DATA_MACROS = 4;
  localparam int MACRO_BITS = 128;
  localparam int HALF_WORDS = HALF_BITS / WORD_BITS;

  // staging registers
  logic                       result_gclk;
  logic                       fill_low_gclk;
  logic                       fill_high_gclk;
  logic                       fill_low_load;
  logic                       fill_high_load;
  logic [ROW_BITS-1:0]        result_data;
  logic                       result_poison;
  logic [HALF_BITS-1:0]       fill_low_data;
  logic [HALF_BITS-1:0]       fill_high_data;
  logic [HALF_WORDS-1:0]      fill_low_poison;
  logic [HALF_WORDS-1:0]      fill_high_poison;

  // write encoder
  logic [ROW_BITS-1:0]        write_source;
  logic [WORDS-1:0]           write_poison;
  logic [ROW_BITS-1:0]        write_data;
  logic [ROW_CHECK_BITS-1:0]  write_check;

  // macro access
  logic [ADDR_W-1:0]          sram_addr;
  logic [DEEP_W-1:0]          deep_select;
  logic                       access;

  // read pipeline
  logic                       read_e2;
  port_t                      port_e2;
  logic [ROW_W-1:0]           row_e2;
  logic [SLOT_W-1:0]          slot_e2;
  logic [DEEP_W-1:0]          deep_e2;
  logic [ROW_BITS-1:0]        sram_data [DEPTH];
  logic [ROW_CHECK_BITS-1:0]  sram_check [DEPTH];
  logic                       raw_gclk;
  logic [ROW_BITS-1:0]        raw_data;
  logic [ROW_CHECK_BITS-1:0]  raw_check;
  logic                       valid_e3;
  port_t                      port_e3;
  logic [ROW_W-1:0]           row_e3;
  logic [SLOT_W-1:0]          slot_e3;

  // decoder
  logic                       row_gclk;
  logic [ROW_BITS-1:0]        corrected_data;
  logic [WORDS-1:0]           word_uerr;
  logic                       any_corrected;
  logic                       any_uncorrectable;
  logic [2:0]                 event_word;
  logic [7:0]                 event_syndrome;
  logic                       valid_e4;
  port_t                      port_e4;
  logic [ROW_W-1:0]           row_e4;
  logic [SLOT_W-1:0]          slot_e4;
  logic                       corrected_e4;
  logic                       uncorrectable_e4;
  logic [2:0]                 event_word_e4;
  logic [7:0]                 event_syndrome_e4;

  // spill halves
  logic                       spill_low;
  logic                       spill_high;
  logic                       hold_gclk;
  logic [HALF_BITS-1:0]       hold_data;
  logic [HALF_WORDS-1:0]      hold_poison;
  logic [ROW_W-1:0]           hold_row;

  // result staging
  trc_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (res_load),
    .test_enable (scan_en),
    .gclk        (result_gclk)
  );

  always_ff @(posedge result_gclk) begin
    result_data <= res_data;
    result_poison <= res_poison;
  end

  // fill staging, one register per half
  assign fill_low_load = fill_bus_valid && !fill_bus_hi && fill_bus_bank == BANK_W'(BANK);
  assign fill_high_load = fill_bus_valid && fill_bus_hi && fill_bus_bank == BANK_W'(BANK);

  trc_clock_gate u_fill_low_gate (
    .clk         (clk),
    .enable      (fill_low_load),
    .test_enable (scan_en),
    .gclk        (fill_low_gclk)
  );

  trc_clock_gate u_fill_high_gate (
    .clk         (clk),
    .enable      (fill_high_load),
    .test_enable (scan_en),
    .gclk        (fill_high_gclk)
  );

  always_ff @(posedge fill_low_gclk) begin
    fill_low_data <= fill_bus_data;
    fill_low_poison <= fill_bus_poison;
  end

  always_ff @(posedge fill_high_gclk) begin
    fill_high_data <= fill_bus_data;
    fill_high_poison <= fill_bus_poison;
  end

  // write encoder
  assign write_source = bank_cmd.wr_fill ? {fill_high_data, fill_low_data} : result_data;
  assign write_poison = bank_cmd.wr_fill ? {fill_high_poison, fill_low_poison} : {WORDS{result_poison}};

  trc_row_encode u_encode (
    .data          (write_source),
    .poison        (write_poison),
    .inject        (bank_cmd.inject),
    .inject_double (inject_double),
    .inject_word   (inject_word),
    .inject_bit0   (inject_bit0),
    .inject_bit1   (inject_bit1),
    .data_out      (write_data),
    .check         (write_check)
  );

  // macro address from slot and the row bits above the bank index
  assign sram_addr = {bank_cmd.slot, bank_cmd.row[ROW_W-1:BANK_W]};
  assign access = bank_cmd.rd || bank_cmd.wr;

  if (DEPTH > 1) begin : g_deep_select
    assign deep_select = sram_addr[ADDR_W-1 -: DEEP_W];
  end else begin : g_single
    assign deep_select = 1'b0;
  end

  // data and check macros, DEPTH deep
  for (genvar d = 0; d < DEPTH; d++) begin : g_deep
    logic enable;

    assign enable = access && deep_select == DEEP_W'(d);

    for (genvar m = 0; m < DATA_MACROS; m++) begin : g_data
      trc_sram_256x128 u_sram (
        .clk   (clk),
        .ce    (enable),
        .we    (bank_cmd.wr),
        .addr  (sram_addr[MACRO_ADDR_W-1:0]),
        .wdata (write_data[MACRO_BITS*m +: MACRO_BITS]),
        .rdata (sram_data[d][MACRO_BITS*m +: MACRO_BITS])
      );
    end

    trc_sram_256x64 u_check_sram (
      .clk   (clk),
      .ce    (enable),
      .we    (bank_cmd.wr),
      .addr  (sram_addr[MACRO_ADDR_W-1:0]),
      .wdata (write_check),
      .rdata (sram_check[d])
    );
  end

  // read label at E2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_e2 <= 1'b0;
    end else begin
      read_e2 <= bank_cmd.rd;
    end
  end

  always_ff @(posedge clk) begin
    port_e2 <= bank_cmd.port;
    row_e2 <= bank_cmd.row;
    slot_e2 <= bank_cmd.slot;
    deep_e2 <= deep_select;
  end

  // raw row register E3
  trc_clock_gate u_raw_gate (
    .clk         (clk),
    .enable      (read_e2),
    .test_enable (scan_en),
    .gclk        (raw_gclk)
  );

  always_ff @(posedge raw_gclk) begin
    raw_data <= sram_data[deep_e2];
    raw_check <= sram_check[deep_e2];
    port_e3 <= port_e2;
    row_e3 <= row_e2;
    slot_e3 <= slot_e2;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_e3 <= 1'b0;
    end else begin
      valid_e3 <= read_e2;
    end
  end

  // correction
  trc_row_decode u_decode (
    .data           (raw_data),
    .check          (raw_check),
    .data_out       (corrected_data),
    .uerr           (word_uerr),
    .corrected      (any_corrected),
    .uncorrectable  (any_uncorrectable),
    .event_word     (event_word),
    .event_syndrome (event_syndrome)
  );

  // corrected row register E4
  trc_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (valid_e3),
    .test_enable (scan_en),
    .gclk        (row_gclk)
  );

  always_ff @(posedge row_gclk) begin
    row_data <= corrected_data;
    row_uerr <= word_uerr;
    port_e4 <= port_e3;
    row_e4 <= row_e3;
    slot_e4 <= slot_e3;
    event_word_e4 <= event_word;
    event_syndrome_e4 <= event_syndrome;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_e4 <= 1'b0;
      corrected_e4 <= 1'b0;
      uncorrectable_e4 <= 1'b0;
    end else begin
      valid_e4 <= valid_e3;
      corrected_e4 <= valid_e3 && any_corrected;
      uncorrectable_e4 <= valid_e3 && any_uncorrectable;
    end
  end

  assign row_tag.valid = valid_e4;
  assign row_tag.port = port_e4;
  assign row_tag.row = row_e4;
  assign ecc_event.corrected = corrected_e4;
  assign ecc_event.uncorrectable = uncorrectable_e4;
  assign ecc_event.source = 3'(BANK);
  assign ecc_event.slot = slot_e4;
  assign ecc_event.row = row_e4;
  assign ecc_event.word = event_word_e4;
  assign ecc_event.syndrome = event_syndrome_e4;

  // spill: low half from E4, high half from the hold register a cycle later
  assign spill_low = valid_e4 && port_e4 == PORT_SPILL;

  trc_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (spill_low),
    .test_enable (scan_en),
    .gclk        (hold_gclk)
  );

  always_ff @(posedge hold_gclk) begin
    hold_data <= row_data[ROW_BITS-1 -: HALF_BITS];
    hold_poison <= row_uerr[WORDS-1 -: HALF_WORDS];
    hold_row <= row_e4;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_high <= 1'b0;
    end else begin
      spill_high <= spill_low;
    end
  end

  assign spill_valid = spill_low || spill_high;
  assign spill_hi = spill_high;
  assign spill_row = spill_high ? hold_row : row_e4;
  assign spill_data = spill_high ? hold_data : row_data[HALF_BITS-1:0];
  assign spill_poison = spill_high ? hold_poison : row_uerr[HALF_WORDS-1:0];

endmodule
