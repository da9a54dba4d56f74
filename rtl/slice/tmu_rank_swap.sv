// ============================================================================
// tmu_rank_swap.sv
// Rank swap and 512-bit read-data register
// ============================================================================

module tmu_rank_swap
  import tmu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      read,
  input  logic [LINE_ADDR_BITS-1:0] read_line,
  input  logic [LINE_BITS-1:0]      even_data,
  input  logic [LINE_BITS-1:0]      odd_data,

  output logic                      reading,
  output logic                      row_valid,
  output logic                      row_last_line,
  output logic [ROW_BITS-1:0]       row,
  output logic [31:0]               header_slots
);

  logic                swap;
  logic                last_line;
  logic                row_clk;
  logic [ROW_BITS-1:0] swapped;

  // Read tokens
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading   <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      reading   <= read;
      row_valid <= reading;
    end
  end

  always_ff @(posedge clk) begin
    swap      <= read_line[0];
    last_line <= &read_line;
  end

  // Rank swap
  assign swapped      = swap ? {even_data, odd_data} : {odd_data, even_data};
  assign header_slots = swapped[8*HEADER_SLOTS +: 32];

  // Read-data register
  // Loaded only in the cycle after a read, because the SRAM model returns X
  // after an idle cycle and that must never enter the extractors.
  tmu_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (reading),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row           <= swapped;
    row_last_line <= last_line;
  end

endmodule
