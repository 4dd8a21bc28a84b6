// ----------------------------------------------------------------------------
// comb_pkg.sv : shared sizes and link constants
// ----------------------------------------------------------------------------
package comb_pkg;

  // sizing
  localparam int W            = 16;
  localparam int PARTITIONS   = 4;
  localparam int LANES        = 4;
  localparam int GROUPS       = 4;
  localparam int BANKS        = 4;
  localparam int ENTRIES      = 16;
  localparam int CARRIERS     = 8;

  // elastic buffer
  localparam int BUFFER_WORDS = 32;
  localparam int POINTER_BITS = 6;

  // link format
  localparam logic [11:0] SYNC_PATTERN = 12'hB5E;
  localparam int SEQ_BITS     = 4;
  localparam int CINIT_BITS   = 31;
  localparam int OFFSET_BITS  = 21;
  localparam int CRC_INIT     = 8'hFF;

  // values and words
  localparam int LLR_BITS     = 8;
  localparam int WEIGHTED_BITS = 14;
  localparam int SUM_BITS     = 16;
  localparam int OP_DATA_BITS = W * SUM_BITS;
  localparam int DEC_DATA_BITS = W * LLR_BITS;

  // keys and time
  localparam int CARRIER_BITS = 3;
  localparam int SLOT_BITS    = 8;
  localparam int INDEX_BITS   = 8;
  localparam int LENGTH_BITS  = 8;
  localparam int TIME_BITS    = 14;
  localparam int TICKS_PER_SLOT_LOG2 = 6;
  localparam int BUDGET_BITS  = 12;
  localparam int TAG_BITS     = CARRIER_BITS + SLOT_BITS + INDEX_BITS;

  // scan
  localparam int RP_CHAINS    = 8;
  localparam int TOP_CHAINS   = PARTITIONS * RP_CHAINS + 5;

endpackage
