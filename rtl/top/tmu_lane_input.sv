// ============================================================================
// tmu_lane_input.sv
// Hash lane skid register at the notch
// ============================================================================

module tmu_lane_input
  import tmu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    enable,

  // Lane port
  input  logic                    lane_valid,
  output logic                    lane_ready,
  input  logic [PROBE_BITS-1:0]   lane_probe,
  input  logic [POINTER_BITS-1:0] lane_pointer,

  // Head entry to dispatch
  output logic                    head_valid,
  output logic [PROBE_BITS-1:0]   head_probe,
  output logic [POINTER_BITS-1:0] head_pointer,
  input  logic                    head_pop,

  // Status
  output logic                    occupied,
  output logic                    transfer,
  output logic                    stall
);

  logic                    accept;
  logic                    head_free;
  logic                    head_next_valid;
  logic                    spare_valid;
  logic                    spare_next_valid;
  logic [PROBE_BITS-1:0]   spare_probe;
  logic [POINTER_BITS-1:0] spare_pointer;

  assign accept    = lane_valid && lane_ready;
  assign head_free = !head_valid || head_pop;
  assign occupied  = head_valid || spare_valid;

  // Entry occupancy
  // Ready is registered from the spare entry's next state, so a match is
  // accepted only while the spare entry is empty.
  always_comb begin
    if (head_free) begin
      head_next_valid  = spare_valid || accept;
      spare_next_valid = 1'b0;
    end else begin
      head_next_valid  = 1'b1;
      spare_next_valid = spare_valid || accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      lane_ready  <= 1'b0;
      transfer    <= 1'b0;
      stall       <= 1'b0;
    end else begin
      head_valid  <= head_next_valid;
      spare_valid <= spare_next_valid;
      lane_ready  <= enable && !spare_next_valid;
      transfer    <= accept;
      stall       <= lane_valid && !lane_ready;
    end
  end

  // Entry payloads
  always_ff @(posedge clk) begin
    if (head_free && spare_valid) begin
      head_probe   <= spare_probe;
      head_pointer <= spare_pointer;
    end else if (head_free && accept) begin
      head_probe   <= lane_probe;
      head_pointer <= lane_pointer;
    end

    if (!head_free && accept) begin
      spare_probe   <= lane_probe;
      spare_pointer <= lane_pointer;
    end
  end

endmodule
