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
  // stage is kept apart for each destination to be placed near it. Each
  // stage has a process of its own with keep, since synthesis merges the
  // bits of one register that share their input.
  always_ff @(posedge clk) begin
    root <= synchronized;
  end

  (* keep *) always_ff @(posedge clk) begin
    hub_stage <= root;
  end

  (* keep *) always_ff @(posedge clk) begin
    south_stage <= root;
  end

  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    (* keep *) always_ff @(posedge clk) begin
      slice_stage[k] <= root;
    end
  end

  assign hub_rst_n   = hub_stage;
  assign south_rst_n = south_stage;
  assign slice_rst_n = slice_stage;

endmodule
