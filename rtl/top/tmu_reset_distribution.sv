// ============================================================================
// tmu_reset_distribution.sv
// Core reset synchronizer and equal-depth distribution
// ============================================================================

module tmu_reset_distribution
  import tmu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n_async,

  output logic              hub_rst_n,
  output logic              south_rst_n,
  output logic [SLICES-1:0] slice_rst_n
);

  logic                         synchronized;
  logic                         root;
  (* keep *) logic              hub_stage;
  (* keep *) logic              south_stage;
  (* keep *) logic [SLICES-1:0] slice_stage;

  tmu_reset_sync u_sync (
    .clk         (clk),
    .rst_n_async (rst_n_async),
    .rst_n       (synchronized)
  );

  // Every destination sits two stages behind the synchronizer, so the hub,
  // the south strip and all slices leave reset in the same cycle. The last
  // stage is kept apart for each destination to be placed near it.
  always_ff @(posedge clk) begin
    root        <= synchronized;
    hub_stage   <= root;
    south_stage <= root;
    slice_stage <= {SLICES{root}};
  end

  assign hub_rst_n   = hub_stage;
  assign south_rst_n = south_stage;
  assign slice_rst_n = slice_stage;

endmodule
