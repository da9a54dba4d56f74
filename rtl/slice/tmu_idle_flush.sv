// ============================================================================
// tmu_idle_flush.sv
// Partial batch flush and slice idle status
// ============================================================================

module tmu_idle_flush (
  input  logic clk,
  input  logic rst_n,

  input  logic req_valid,
  input  logic req_flush,

  input  logic requests_empty,
  input  logic pipeline_empty,
  input  logic partial,
  input  logic holding,
  input  logic sending,
  input  logic beat_valid,

  output logic flush,
  output logic stat_idle
);

  logic flush_request;

  // Flush request
  always_ff @(posedge clk) begin
    if (!rst_n)
      flush_request <= 1'b0;
    else
      flush_request <= req_flush;
  end

  // Partial batch close
  assign flush = flush_request && requests_empty && pipeline_empty && partial;

  // Idle status
  // Also cleared by a request still on req_valid, so the top never sees an
  // idle slice in the cycle after it has dispatched a request to it.
  always_ff @(posedge clk) begin
    if (!rst_n)
      stat_idle <= 1'b0;
    else
      stat_idle <= !req_valid && requests_empty && pipeline_empty && !holding && !sending && !beat_valid;
  end

endmodule
