// ============================================================================
// tmu_header_decode.sv
// Row header decode, field offsets and validity
// ============================================================================

module tmu_header_decode
  import tmu_pkg::*;
(
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic [DESC_ALL_BITS-1:0]   desc_fields,

  input  logic                       reading,
  input  logic [31:0]                header_slots,

  input  logic                       row_valid,
  input  logic                       row_last_line,
  input  logic [7:0]                 row_length,
  input  logic [15:0]                row_nulls,

  output logic [EXTRACTORS-1:0][2:0] coarse_select,
  output logic [EXTRACTORS-1:0][2:0] fine_select,
  output logic [EXTRACTORS-1:0]      field_valid,
  output logic [EXTRACTORS-1:0][2:0] width,
  output logic [EXTRACTORS-1:0]      sign
);

  logic [DESC_ALL_BITS-1:0] desc;
  logic [7:0]               length;
  logic                     last_line;
  logic                     start_clk;
  logic                     offset_clk;

  // Descriptor register
  always_ff @(posedge clk)
    desc <= desc_fields;

  // Stage clock gates
  tmu_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (reading),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  tmu_clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (row_valid),
    .test_enable (scan_en),
    .gated_clk   (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    length    <= row_length;
    last_line <= row_last_line;
  end

  for (genvar i = 0; i < EXTRACTORS; i++) begin : g_field
    logic [DESC_BITS-1:0] descriptor;
    logic [1:0]           slot;
    logic [3:0]           null_index;
    logic [7:0]           start_next;
    logic [7:0]           start;
    logic [2:0]           start_low;
    logic [8:0]           field_end;
    logic                 field_null;
    logic                 checked;

    assign descriptor = desc[i*DESC_BITS +: DESC_BITS];
    assign slot       = descriptor[DESC_SLOT_HI:DESC_SLOT_LO];
    assign null_index = descriptor[DESC_NULL_HI:DESC_NULL_LO];
    assign width[i]   = descriptor[DESC_WIDTH_HI:DESC_WIDTH_LO];
    assign sign[i]    = descriptor[DESC_SIGN];

    // Field start
    // Taken from the SRAM data beside the read-data register, so the coarse
    // shift after that register starts from a registered select.
    assign start_next = descriptor[DESC_KIND]
                      ? header_slots[8*slot +: 8]
                      : {2'b00, descriptor[DESC_OFFSET_HI:DESC_OFFSET_LO]};

    always_ff @(posedge start_clk)
      start <= start_next;

    assign coarse_select[i] = start[5:3];
    assign fine_select[i]   = start_low;

    // Field end
    always_ff @(posedge offset_clk) begin
      start_low  <= start[2:0];
      field_end  <= {1'b0, start} + {6'b000000, width[i]} + 9'd1;
      field_null <= row_nulls[null_index];
    end

    // Limit check
    always_ff @(posedge clk) begin
      checked <= !field_null
              && (field_end <= {1'b0, length})
              && (field_end <= 9'd64)
              && (!last_line || field_end <= 9'd32);
    end

    assign field_valid[i] = checked;
  end

endmodule
