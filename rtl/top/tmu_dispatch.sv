// ============================================================================
// tmu_dispatch.sv
// Slice decode, per-slice credits and lane arbitration
// ============================================================================

module tmu_dispatch
  import tmu_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // Lane heads
  input  logic [1:0]                     head_valid,
  input  logic [1:0][PROBE_BITS-1:0]     head_probe,
  input  logic [1:0][POINTER_BITS-1:0]   head_pointer,
  output logic [1:0]                     head_pop,

  // Queue entries freed by the slices
  input  logic [SLICES-1:0]              req_credit,

  // Dispatch registers; line and probe, by lane, once for the slices of
  // column A and once for those of columns B and C
  output logic [1:0]                     dispatch_valid,
  output logic [1:0][SLICES-1:0]         dispatch_slice,
  output logic [1:0][LINE_ADDR_BITS-1:0] dispatch_line_a,
  output logic [1:0][PROBE_BITS-1:0]     dispatch_probe_a,
  output logic [1:0][LINE_ADDR_BITS-1:0] dispatch_line_bc,
  output logic [1:0][PROBE_BITS-1:0]     dispatch_probe_bc,

  output logic [1:0]                     held
);

  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);

  logic [SLICES-1:0]                  credit_return;
  logic [SLICES-1:0][CREDIT_BITS-1:0] credit;
  logic [SLICES-1:0]                  credit_available;
  logic [SLICES-1:0]                  credit_taken;
  logic [1:0][SLICE_BITS-1:0]         slice;
  logic [1:0][SLICES-1:0]             target;
  logic [1:0]                         want;
  logic                               conflict;
  logic                               favor_lane1;

  // Slice decode and credit check
  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      credit_available[k] = credit[k] != '0;
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign slice[lane]  = head_pointer[lane][POINTER_BITS-1:LINE_ADDR_BITS];
    assign target[lane] = SLICES'(1) << slice[lane];
    assign want[lane]   = head_valid[lane] && |(target[lane] & credit_available);

    always_ff @(posedge clk) begin
      if (head_pop[lane]) begin
        dispatch_slice[lane] <= target[lane];
      end
    end

    // The payload is registered twice, so that each copy can stand at the
    // head of its own slices. Keep stops synthesis from merging them.
    (* keep *) always_ff @(posedge clk) begin
      if (head_pop[lane]) begin
        dispatch_line_a[lane]  <= head_pointer[lane][LINE_ADDR_BITS-1:0];
        dispatch_probe_a[lane] <= head_probe[lane];
      end
    end

    (* keep *) always_ff @(posedge clk) begin
      if (head_pop[lane]) begin
        dispatch_line_bc[lane]  <= head_pointer[lane][LINE_ADDR_BITS-1:0];
        dispatch_probe_bc[lane] <= head_probe[lane];
      end
    end
  end

  // Lane arbitration
  // Both lanes for one slice: the favoured lane goes, and the favour passes
  // to the lane that waited.
  assign conflict    = want[0] && want[1] && (slice[0] == slice[1]);
  assign head_pop[0] = want[0] && !(conflict && favor_lane1);
  assign head_pop[1] = want[1] && !(conflict && !favor_lane1);

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      credit_taken[k] = (head_pop[0] && target[0][k]) || (head_pop[1] && target[1][k]);
    end
  end

  // Credits and control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return  <= '0;
      credit         <= {SLICES{CREDIT_BITS'(QUEUE_DEPTH)}};
      favor_lane1    <= 1'b0;
      dispatch_valid <= '0;
      held           <= '0;
    end else begin
      credit_return <= req_credit;

      for (int k = 0; k < SLICES; k++) begin
        credit[k] <= credit[k] - CREDIT_BITS'(credit_taken[k]) + CREDIT_BITS'(credit_return[k]);
      end

      if (conflict) begin
        favor_lane1 <= !favor_lane1;
      end

      dispatch_valid <= head_pop;
      held           <= head_valid & ~head_pop;
    end
  end

  // Credit bounds
  always @(posedge clk) begin
    if (rst_n) begin
      for (int k = 0; k < SLICES; k++) begin
        assert (!(credit_return[k] && !credit_taken[k] && credit[k] == CREDIT_BITS'(QUEUE_DEPTH)))
          else $error("slice %0d returned a credit it was never given", k);
      end
    end
  end

endmodule
