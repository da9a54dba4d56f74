// ============================================================================
// tmu_tb_pkg.sv
// Encodings and reference rules for the tmu testbench
// ============================================================================

package tmu_tb_pkg;

  import tmu_pkg::*;

  // Sizes
  localparam int STORE_LINES  = SLICES * SLICE_LINES;
  localparam int LAST_LINE    = SLICE_LINES - 1;
  localparam int MAX_FIELDS   = 8;
  localparam int LANES        = 2;
  localparam int STREAMS      = 2;
  localparam int PORT_STALLS  = 5;
  localparam int SLICE_STALL0 = 6;
  localparam int SLICE_STALLS = 2;
  localparam int ROW_BYTES    = ROW_BITS / 8;
  localparam int LINE_BYTES   = LINE_BITS / 8;

  // AHB-Lite encodings
  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;
  localparam logic [2:0] HSIZE_BYTE    = 3'b000;
  localparam logic [2:0] HSIZE_HALF    = 3'b001;
  localparam logic [2:0] HSIZE_WORD    = 3'b010;
  localparam logic [2:0] HSIZE_DOUBLE  = 3'b011;

  // Register map
  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS  = 12'h008;
  localparam logic [11:0] ADDR_ENGINE  = 12'h00C;
  localparam logic [11:0] ADDR_FLUSH   = 12'h010;
  localparam logic [11:0] ADDR_DESC    = 12'h020;
  localparam logic [11:0] ADDR_COUNT   = 12'h040;

  // Register fields
  localparam logic [15:0] ID_TAG           = 16'h544D;
  localparam logic [31:0] CONTROL_NONE     = 32'h0000_0000;
  localparam logic [31:0] CONTROL_COMMIT   = 32'h0000_0001;
  localparam logic [31:0] CONTROL_SNAPSHOT = 32'h0000_0002;
  localparam logic [31:0] CONTROL_BOTH     = 32'h0000_0003;
  localparam int          COMMIT_BUSY      = 0;
  localparam int          SNAPSHOT_BUSY    = 1;
  localparam int          RELOAD           = 2;
  localparam int          CORE_RESET       = 3;
  localparam logic [31:0] STATUS_ANY       = 32'h0000_000F;
  localparam logic [31:0] STATUS_IN_RESET  = 32'h0000_000D;
  localparam logic [31:0] ENGINE_MASK      = 32'h0000_000F;
  localparam logic [31:0] FLUSH_MASK       = 32'h0000_FFFF;
  localparam logic [31:0] DESC_MASK        = 32'h0001_FFFF;

  // Expected responses
  localparam int EXPECT_OKAY  = 0;
  localparam int EXPECT_ERROR = 1;
  localparam int EXPECT_ANY   = 2;

  // Column-writer behaviour
  localparam int READY_LOW    = 0;
  localparam int READY_HIGH   = 1;
  localparam int READY_RANDOM = 2;

  // ==========================================================================
  // Descriptor sets
  // ==========================================================================

  typedef struct packed {
    logic [ENGINE_BITS-1:0]               engine;
    logic [15:0]                          flush;
    logic [MAX_FIELDS-1:0][DESC_BITS-1:0] desc;
  } descriptor_set_t;

  function automatic descriptor_set_t reset_set();
    descriptor_set_t set;
    set       = '0;
    set.flush = 16'(FLUSH_DEFAULT);
    return set;
  endfunction

  function automatic logic [DESC_BITS-1:0] make_descriptor(
    input bit kind,
    input int offset,
    input int slot,
    input int width,
    input int null_index,
    input bit sign
  );
    logic [DESC_BITS-1:0] desc;
    desc                                = '0;
    desc[DESC_OFFSET_HI:DESC_OFFSET_LO] = 6'(offset);
    desc[DESC_KIND]                     = kind;
    desc[DESC_SLOT_HI:DESC_SLOT_LO]     = 2'(slot);
    desc[DESC_WIDTH_HI:DESC_WIDTH_LO]   = 3'(width - 1);
    desc[DESC_NULL_HI:DESC_NULL_LO]     = 4'(null_index);
    desc[DESC_SIGN]                     = sign;
    return desc;
  endfunction

  // ==========================================================================
  // Field rule
  // ==========================================================================

  // Returns the validity bit above the 64-bit value.
  function automatic logic [64:0] extract_field(
    input logic [ROW_BITS-1:0]  row,
    input bit                   last_line,
    input logic [DESC_BITS-1:0] desc
  );
    int          length;
    int          start;
    int          width;
    int          stop;
    int          slot;
    logic [15:0] nulls;
    logic [63:0] value;
    bit          valid;

    length = int'(row[8*HEADER_LENGTH +: 8]);
    nulls  = row[8*HEADER_NULLS +: 16];
    slot   = int'(desc[DESC_SLOT_HI:DESC_SLOT_LO]);
    if (desc[DESC_KIND])
      start = int'(row[8*(HEADER_SLOTS + slot) +: 8]);
    else
      start = int'(desc[DESC_OFFSET_HI:DESC_OFFSET_LO]);
    width = int'(desc[DESC_WIDTH_HI:DESC_WIDTH_LO]) + 1;
    stop  = start + width;

    valid = !nulls[desc[DESC_NULL_HI:DESC_NULL_LO]]
         && stop <= length
         && stop <= ROW_BYTES
         && (!last_line || stop <= LINE_BYTES);

    value = '0;
    if (valid)
      for (int b = 0; b < width; b++)
        value[8*b +: 8] = row[8*(start + b) +: 8];
    return {valid, value};
  endfunction

  // ==========================================================================
  // Beat fields
  // ==========================================================================

  function automatic int beat_column(input logic [BEAT_BITS-1:0] beat);
    return int'(beat[BEAT_COLUMN_HI:BEAT_COLUMN_LO]);
  endfunction

  function automatic int beat_rows(input logic [BEAT_BITS-1:0] beat);
    return int'(beat[BEAT_ROWS_HI:BEAT_ROWS_LO]) + 1;
  endfunction

  function automatic int beat_slice(input logic [BEAT_BITS-1:0] beat);
    return int'(beat[BEAT_SLICE_HI:BEAT_SLICE_LO]);
  endfunction

  function automatic int beat_engine(input logic [BEAT_BITS-1:0] beat);
    return int'(beat[BEAT_ENGINE_HI:BEAT_ENGINE_LO]);
  endfunction

endpackage
