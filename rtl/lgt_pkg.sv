// ----------------------------------------------------------------------
// lgt_pkg.sv    Widths and bus fields of the tile
// ----------------------------------------------------------------------

package lgt_pkg;

  // ----------------------------------------------------------------------
  // Encoding and arithmetic
  // ----------------------------------------------------------------------

  localparam int TOKENS           = 6;
  localparam int ELEMENT_BITS     = 8;
  localparam int GROUP_ELEMENTS   = 4;
  localparam int CODE_BITS        = 7;
  localparam int INDEX_BITS       = 6;
  localparam int SIGN_BIT         = 6;
  localparam int TABLE_ENTRIES    = 41;
  localparam int ENTRY_BITS       = 10;
  localparam int LOOKUP_BITS      = 11;
  localparam int PART_SUM_BITS    = 14;
  localparam int TILE_SUM_BITS    = 17;
  localparam int OUT_SUM_BITS     = 16;

  // ----------------------------------------------------------------------
  // Tile streams
  // ----------------------------------------------------------------------

  localparam int ROW_CODES        = 64;
  localparam int WC_BITS          = ROW_CODES * CODE_BITS;
  localparam int BEAT_ELEMENTS    = 8;
  localparam int ACT_BITS         = TOKENS * BEAT_ELEMENTS * ELEMENT_BITS;
  localparam int PS_BITS          = TOKENS * OUT_SUM_BITS;
  localparam int CHUNK_BEATS      = 32;

  // ----------------------------------------------------------------------
  // Partition buses
  // ----------------------------------------------------------------------

  localparam int POSITIONS        = 4;
  localparam int SLOT_CODES       = 8;
  localparam int LANE_INDEX_BITS  = 3;
  localparam int GROUP_BITS       = TOKENS * GROUP_ELEMENTS * ELEMENT_BITS;

  // code slot: eight codes, row valid, read slot
  localparam int CODE_SLOT_BITS   = 58;
  localparam int SLOT_VALID_BIT   = 56;
  localparam int SLOT_READ_BIT    = 57;
  localparam int CODE_BUS_BITS    = POSITIONS * CODE_SLOT_BITS;

  // sum slot: token t at [14t+13:14t]
  localparam int SUM_SLOT_BITS    = TOKENS * PART_SUM_BITS;
  localparam int SUM_BUS_BITS     = POSITIONS * SUM_SLOT_BITS;

  // build control: beat valid per position, beat, write slot, reset
  localparam int BLD_BITS         = 11;
  localparam int BLD_OUT_BITS     = 10;
  localparam int BLD_VALID_LSB    = 0;
  localparam int BLD_BEAT_LSB     = 4;
  localparam int BLD_BEAT_BITS    = 5;
  localparam int BLD_SLOT_BIT     = 9;
  localparam int BLD_RESET_BIT    = 10;

  // ----------------------------------------------------------------------
  // Table memory
  // ----------------------------------------------------------------------

  localparam int RAM_ADDR_BITS    = 7;
  localparam int RAM_WORD_BITS    = 64;
  localparam int RAM_DATA_BITS    = TOKENS * ENTRY_BITS;
  localparam int LOOKUP_WORD_BITS = TOKENS * LOOKUP_BITS;

endpackage
