// ============================================================================
// tmu_reset_sync.sv
// Core reset synchronizer, both edges
// ============================================================================

module tmu_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n
);

  // Both edges pass through two plain flops, because no ASAP7 scan flop
  // has an asynchronous reset. The clock must run while rst_n_async is low.
  logic stage1;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_async;
    rst_n  <= stage1;
  end

endmodule
