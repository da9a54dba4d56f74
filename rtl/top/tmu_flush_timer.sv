// ============================================================================
// tmu_flush_timer.sv
// Lane idle timer and partial batch flush
// ============================================================================

module tmu_flush_timer
  import tmu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic [1:0]        transfer,
  input  logic [15:0]       interval,
  input  logic              drain,

  // Request path occupancy
  input  logic [1:0]        lane_occupied,
  input  logic [1:0]        dispatch_valid,
  input  logic [SLICES-1:0] repeater_valid,

  output logic              flush_level,
  output logic              path_busy
);

  logic [15:0] idle_cycles;
  logic        occupied;
  logic        reached;

  assign occupied = |lane_occupied || |dispatch_valid || |repeater_valid;
  assign reached  = idle_cycles >= interval;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_cycles <= '0;
      flush_level <= 1'b0;
      path_busy   <= 1'b0;
    end else begin
      if (|transfer) begin
        idle_cycles <= '0;
      end else if (idle_cycles != '1) begin
        idle_cycles <= idle_cycles + 16'd1;
      end

      flush_level <= drain || (reached && !occupied);
      path_busy   <= occupied;
    end
  end

endmodule
