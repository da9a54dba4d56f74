// ============================================================================
// tmu_round_robin.sv
// Round-robin choice among the slices
// ============================================================================

module tmu_round_robin
  import tmu_pkg::*;
(
  input  logic [SLICES-1:0] request,
  input  logic [SLICES-1:0] above_last,
  output logic [SLICES-1:0] grant,
  output logic [SLICES-1:0] above_grant,
  output logic              any
);

  logic [SLICES-1:0] upper;
  logic [SLICES-1:0] candidates;
  logic [SLICES-1:0] candidates_below;

  // Lowest request above the last grant, else the lowest request
  assign upper      = request & above_last;
  assign candidates = (|upper) ? upper : request;
  assign any        = |request;

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      candidates_below[k] = |(candidates & ((SLICES'(1) << k) - SLICES'(1)));
    end
  end

  assign grant = candidates & ~candidates_below;

  // Pointer for the next choice
  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      above_grant[k] = |(grant & ((SLICES'(1) << k) - SLICES'(1)));
    end
  end

endmodule
