// ============================================================================
// tmu_pkg.sv
// Shared sizes, descriptor and beat layouts
// ============================================================================

package tmu_pkg;

  // Sizing
  localparam int EXTRACTORS     = 5;
  localparam int SLICES         = 8;
  localparam int SLICE_LINES    = 512;
  localparam int LINE_BITS      = 256;
  localparam int ROW_BITS       = 2 * LINE_BITS;
  localparam int PROBE_BITS     = 32;
  localparam int POINTER_BITS   = 12;
  localparam int LINE_ADDR_BITS = 9;
  localparam int SLICE_BITS     = 3;
  localparam int ENGINE_BITS    = 4;
  localparam int ROWS_PER_BATCH = 4;

  // Queues and credits
  localparam int QUEUE_DEPTH    = 8;
  localparam int OUTPUT_DEPTH   = 14;
  localparam int FLUSH_DEFAULT  = 16;
  localparam int COUNTERS       = 8;

  // Scan
  localparam int SLICE_CHAINS   = 28;
  localparam int TOP_CHAINS     = 72;
  localparam int SCAN_PORTS     = TOP_CHAINS + SLICES * SLICE_CHAINS;

  // Descriptor of one extractor
  localparam int DESC_BITS      = 17;
  localparam int DESC_OFFSET_LO = 0;
  localparam int DESC_OFFSET_HI = 5;
  localparam int DESC_KIND      = 6;
  localparam int DESC_SLOT_LO   = 7;
  localparam int DESC_SLOT_HI   = 8;
  localparam int DESC_WIDTH_LO  = 9;
  localparam int DESC_WIDTH_HI  = 11;
  localparam int DESC_NULL_LO   = 12;
  localparam int DESC_NULL_HI   = 15;
  localparam int DESC_SIGN      = 16;
  localparam int DESC_ALL_BITS  = EXTRACTORS * DESC_BITS;

  // Row header bytes
  localparam int HEADER_LENGTH  = 0;
  localparam int HEADER_NULLS   = 2;
  localparam int HEADER_SLOTS   = 4;

  // Column-batch beat
  localparam int BEAT_BITS       = 273;
  localparam int SLICE_BEAT_BITS = 266;
  localparam int BEAT_VALID_LO   = 256;
  localparam int BEAT_VALID_HI   = 259;
  localparam int BEAT_ROWS_LO    = 260;
  localparam int BEAT_ROWS_HI    = 261;
  localparam int BEAT_COLUMN_LO  = 262;
  localparam int BEAT_COLUMN_HI  = 264;
  localparam int BEAT_SLICE_LO   = 265;
  localparam int BEAT_SLICE_HI   = 267;
  localparam int BEAT_ENGINE_LO  = 268;
  localparam int BEAT_ENGINE_HI  = 271;
  localparam int BEAT_LAST       = 272;
  localparam int SLICE_BEAT_LAST = 265;
  localparam logic [2:0] ROW_ID_COLUMN = 3'd7;

endpackage
