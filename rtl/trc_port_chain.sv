module trc_port_chain
  import trc_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // corrected rows of the banks at E4
  input  logic [ROW_BITS-1:0]  row_data [NUM_BANKS],
  input  logic [WORDS-1:0]     row_uerr [NUM_BANKS],
  input  row_tag_t             row_tag [NUM_BANKS],

  // spill halves of the banks
  input  logic                 spill_valid [NUM_BANKS],
  input  logic                 spill_hi [NUM_BANKS],
  input  logic [ROW_W-1:0]     spill_row [NUM_BANKS],
  input  logic [HALF_BITS-1:0] spill_data [NUM_BANKS],
  input  logic [3:0]           spill_poison [NUM_BANKS],

  // A, B and C rows at E5
  output logic                 port_valid [3],
  output logic [ROW_W-1:0]     port_row [3],
  output logic [ROW_BITS-1:0]  port_data [3],
  output logic                 port_uerr [3],

  // spill halves toward the writeback buffer
  output logic                 spill_out_valid,
  output logic                 spill_out_hi,
  output logic [ROW_W-1:0]     spill_out_row,
  output logic [HALF_BITS-1:0] spill_out_data,
  output logic [3:0]           spill_out_poison
);

endmodule
