// ============================================================================
// tmu_build_write.sv
// Build write input register
// ============================================================================

module tmu_build_write
  import tmu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      wr_valid,
  input  logic [LINE_ADDR_BITS-1:0] wr_line,
  input  logic [LINE_BITS-1:0]      wr_data,

  output logic                      write,
  output logic [LINE_ADDR_BITS-1:0] write_line,
  output logic [LINE_BITS-1:0]      write_data
);

  logic data_clk;

  // Write valid
  always_ff @(posedge clk) begin
    if (!rst_n)
      write <= 1'b0;
    else
      write <= wr_valid;
  end

  // Line and data
  tmu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (wr_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_line <= wr_line;
    write_data <= wr_data;
  end

endmodule
