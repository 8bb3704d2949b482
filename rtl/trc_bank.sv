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

endmodule
