// ============================================================================
// tmu_build_port.sv
// Build line input, decode and slice repeaters
// ============================================================================

module tmu_build_port
  import tmu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  enable,

  // Build port
  input  logic                                  build_valid,
  output logic                                  build_ready,
  input  logic [POINTER_BITS-1:0]               build_line,
  input  logic [LINE_BITS-1:0]                  build_data,

  // Slice write ports
  output logic [SLICES-1:0]                     wr_valid,
  output logic [SLICES-1:0][LINE_ADDR_BITS-1:0] wr_line,
  output logic [SLICES-1:0][LINE_BITS-1:0]      wr_data,

  output logic                                  stall
);

  logic                      input_valid;
  logic [POINTER_BITS-1:0]   input_line;
  logic [LINE_BITS-1:0]      input_data;
  logic [SLICES-1:0]         decode_valid;
  logic [LINE_ADDR_BITS-1:0] decode_line;
  logic [LINE_BITS-1:0]      decode_data;
  logic                      decode_clk;

  // Cycle 0, input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_ready <= 1'b0;
      input_valid <= 1'b0;
      stall       <= 1'b0;
    end else begin
      build_ready <= enable;
      input_valid <= build_valid && build_ready;
      stall       <= build_valid && !build_ready;
    end
  end

  always_ff @(posedge clk) begin
    input_line <= build_line;
    input_data <= build_data;
  end

  // Cycle 1, slice decode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= '0;
    end else begin
      decode_valid <= input_valid ? SLICES'(1) << input_line[POINTER_BITS-1:LINE_ADDR_BITS] : '0;
    end
  end

  tmu_clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (input_valid),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    decode_line <= input_line[LINE_ADDR_BITS-1:0];
    decode_data <= input_data;
  end

  // Cycle 2, slice repeaters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= '0;
    end else begin
      wr_valid <= decode_valid;
    end
  end

  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    logic                      gated_clk;
    logic [LINE_ADDR_BITS-1:0] line;
    logic [LINE_BITS-1:0]      data;

    tmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (decode_valid[k]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      line <= decode_line;
      data <= decode_data;
    end

    assign wr_line[k] = line;
    assign wr_data[k] = data;
  end

endmodule
