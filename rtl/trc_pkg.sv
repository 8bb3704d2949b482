// Tile register cache: shared sizes and internal bus types
package trc_pkg;

  // tiles and slots
  localparam int NAME_W = 10;
  localparam int SLOT_W = 6;
  localparam int NUM_SLOTS = 64;
  localparam int ROW_W = 4;
  localparam int ROWS = 16;

  // rows and words
  localparam int ROW_BITS = 512;
  localparam int HALF_BITS = 256;
  localparam int WORD_BITS = 64;
  localparam int WORDS = 8;
  localparam int CHECK_BITS = 8;
  localparam int ROW_CHECK_BITS = 64;

  // save area and L2
  localparam int BASE_W = 32;
  localparam int TILE_ADDR_W = 42;

  // writeback buffer
  localparam int WB_ENTRIES = 4;
  localparam int WB_ENTRY_W = 2;

  // read port of a bank row
  typedef enum logic [1:0] {
    PORT_A = 2'd0,
    PORT_B = 2'd1,
    PORT_C = 2'd2,
    PORT_SPILL = 2'd3
  } port_t;

  // One bank command, registered at E1 and captured by the SRAM at E2.
  // rd and wr are never both set. The bank forms its SRAM address from
  // slot and the row bits above the bank index.
  typedef struct packed {
    logic rd;
    port_t port;
    logic wr;
    logic wr_fill;
    logic inject;
    logic [SLOT_W-1:0] slot;
    logic [ROW_W-1:0] row;
  } bank_cmd_t;

  // Label of a corrected row on its way from a bank to a port
  typedef struct packed {
    logic valid;
    port_t port;
    logic [ROW_W-1:0] row;
  } row_tag_t;

  // One decoder's report for one row, towards the ECC log.
  // source is the bank number, or 4 for the writeback buffer, whose
  // location is {entry, row} in place of the slot.
  typedef struct packed {
    logic corrected;
    logic uncorrectable;
    logic [2:0] source;
    logic [SLOT_W-1:0] slot;
    logic [ROW_W-1:0] row;
    logic [2:0] word;
    logic [CHECK_BITS-1:0] syndrome;
  } ecc_event_t;

endpackage
