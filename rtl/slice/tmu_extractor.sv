// ============================================================================
// tmu_extractor.sv
// Field extractor, byte alignment and masking
// ============================================================================

module tmu_extractor
  import tmu_pkg::*;
(
  input  logic                clk,
  input  logic                scan_en,

  input  logic                row_valid,
  input  logic [ROW_BITS-1:0] row,
  input  logic [2:0]          coarse_select,

  input  logic                window_valid,
  input  logic [2:0]          fine_select,

  input  logic                aligned_valid,
  input  logic [2:0]          width,
  input  logic                field_valid,

  input  logic                masked_valid,
  input  logic                sign,

  output logic [63:0]         value,
  output logic                value_valid,
  output logic                value_sign
);

  localparam int FIELD_BITS  = 64;
  localparam int WINDOW_BITS = 2 * FIELD_BITS - 8;

  logic [ROW_BITS+FIELD_BITS-1:0] row_padded;
  logic [WINDOW_BITS-1:0]         window;
  logic [FIELD_BITS-1:0]          aligned;
  logic [FIELD_BITS-1:0]          width_mask;
  logic [FIELD_BITS-1:0]          masked;
  logic                           masked_field_valid;
  logic                           window_clk;
  logic                           aligned_clk;
  logic                           masked_clk;
  logic                           output_clk;

  // Coarse shift to a 16-byte window
  // The fine shift never reads the window's last byte, so it is not stored.
  // Window 7 reaches past byte 63, so the row is padded with zero bytes.
  assign row_padded = {{FIELD_BITS{1'b0}}, row};

  tmu_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (row_valid),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk)
    window <= row_padded[{1'b0, coarse_select, 6'b000000} +: WINDOW_BITS];

  // Fine shift to 8 bytes
  tmu_clock_gate u_aligned_gate (
    .clk         (clk),
    .enable      (window_valid),
    .test_enable (scan_en),
    .gated_clk   (aligned_clk)
  );

  always_ff @(posedge aligned_clk)
    aligned <= window[{1'b0, fine_select, 3'b000} +: FIELD_BITS];

  // Width mask
  assign width_mask = {FIELD_BITS{1'b1}} >> {~width, 3'b000};

  tmu_clock_gate u_masked_gate (
    .clk         (clk),
    .enable      (aligned_valid),
    .test_enable (scan_en),
    .gated_clk   (masked_clk)
  );

  always_ff @(posedge masked_clk) begin
    masked             <= aligned & width_mask;
    masked_field_valid <= field_valid;
  end

  // Output register
  tmu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (masked_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    value       <= masked & {FIELD_BITS{masked_field_valid}};
    value_valid <= masked_field_valid;
    value_sign  <= sign;
  end

endmodule
