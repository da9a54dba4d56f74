// ============================================================================
// fakeram_256x64.v
// Behavioural model of the 256x64 SRAM macro
// ============================================================================

// The kit's model ORs each write into the old word. This model writes the
// word as given, and returns X after a cycle without ce_in so that idle read
// data never passes for a row.
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 64'bx;
    end
  end

endmodule
