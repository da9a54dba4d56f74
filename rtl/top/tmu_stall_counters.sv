// ============================================================================
// tmu_stall_counters.sv
// Stall counters and their snapshot registers
// ============================================================================

module tmu_stall_counters
  import tmu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      indicator_rst_n,
  input  logic                      hresetn,
  input  logic                      scan_en,

  // Stall events
  input  logic [1:0]                lane_stall,
  input  logic                      build_stall,
  input  logic [1:0]                stream_stall,
  input  logic [1:0]                dispatch_held,

  // Slice events
  input  logic [SLICES-1:0]         stat_full,
  input  logic [SLICES-1:0]         stat_write,

  // Snapshot handshake with the fabric clock domain
  input  logic                      snapshot_request,
  output logic                      snapshot_acknowledge,
  output logic [COUNTERS-1:0][31:0] snapshot
);

  localparam int HALF      = SLICES / 2;
  localparam int HALF_BITS = $clog2(HALF + 1);
  localparam int SUM_BITS  = $clog2(SLICES + 1);

  // Event sampling and slice adder tree
  logic [1:0]                lane_seen;
  logic                      build_seen;
  logic [1:0]                stream_seen;
  logic [1:0]                held_seen;
  logic [SLICES-1:0]         full_seen;
  logic [SLICES-1:0]         write_seen;
  logic [1:0][HALF_BITS-1:0] full_half;
  logic [1:0][HALF_BITS-1:0] write_half;
  logic [1:0][HALF_BITS-1:0] full_half_next;
  logic [1:0][HALF_BITS-1:0] write_half_next;
  logic [SUM_BITS-1:0]       full_total;
  logic [SUM_BITS-1:0]       write_total;

  always_comb begin
    full_half_next  = '0;
    write_half_next = '0;
    for (int h = 0; h < 2; h++) begin
      for (int k = 0; k < HALF; k++) begin
        full_half_next[h]  = full_half_next[h] + HALF_BITS'(full_seen[h * HALF + k]);
        write_half_next[h] = write_half_next[h] + HALF_BITS'(write_seen[h * HALF + k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_seen   <= '0;
      build_seen  <= 1'b0;
      stream_seen <= '0;
      held_seen   <= '0;
      full_seen   <= '0;
      write_seen  <= '0;
      full_half   <= '0;
      write_half  <= '0;
      full_total  <= '0;
      write_total <= '0;
    end else begin
      lane_seen   <= lane_stall;
      build_seen  <= build_stall;
      stream_seen <= stream_stall;
      held_seen   <= dispatch_held;
      full_seen   <= stat_full;
      write_seen  <= stat_write;
      full_half   <= full_half_next;
      write_half  <= write_half_next;
      full_total  <= SUM_BITS'(full_half[0]) + SUM_BITS'(full_half[1]);
      write_total <= SUM_BITS'(write_half[0]) + SUM_BITS'(write_half[1]);
    end
  end

  // Counters
  logic [COUNTERS-1:0][31:0]         counter;
  logic [COUNTERS-1:0][SUM_BITS-1:0] increment;

  assign increment[0] = SUM_BITS'(lane_seen[0]);
  assign increment[1] = SUM_BITS'(lane_seen[1]);
  assign increment[2] = SUM_BITS'(build_seen);
  assign increment[3] = SUM_BITS'(stream_seen[0]);
  assign increment[4] = SUM_BITS'(stream_seen[1]);
  assign increment[5] = SUM_BITS'(held_seen[0]) + SUM_BITS'(held_seen[1]);
  assign increment[6] = full_total;
  assign increment[7] = write_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int k = 0; k < COUNTERS; k++) begin
        counter[k] <= counter[k] + 32'(increment[k]);
      end
    end
  end

  // Snapshot handshake
  logic request_seen;
  logic capture;
  logic snapshot_clk;

  tmu_sync u_request_sync (
    .clk (clk),
    .d   (snapshot_request),
    .q   (request_seen)
  );

  // The snapshot registers keep their value through a core reset, so a
  // capture is qualified by the reset.
  assign capture = request_seen && !snapshot_acknowledge && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_acknowledge <= 1'b0;
    end else if (capture) begin
      snapshot_acknowledge <= 1'b1;
    end else if (!request_seen) begin
      snapshot_acknowledge <= 1'b0;
    end
  end

  // Snapshot registers
  // The fabric may read the snapshot up to a few hclk cycles into a core
  // reset before it sees that reset, so a core reset alone keeps the
  // snapshot. It is cleared only while both domains are in reset. The
  // synchronized fabric reset shows hresetn as it was up to three clk edges
  // earlier, so it clears only once the core-reset indicator has been low
  // for three edges: the fabric was then in reset while the core was. The
  // indicator leaves reset before the core's logic, so the clear ends before
  // the fabric can see the core out of reset.
  logic       fabric_in_reset;
  logic [1:0] indicator_history;
  logic       clear;

  tmu_sync u_fabric_reset_sync (
    .clk (clk),
    .d   (!hresetn),
    .q   (fabric_in_reset)
  );

  always_ff @(posedge clk) begin
    indicator_history <= {indicator_history[0], !indicator_rst_n};
  end

  assign clear = !indicator_rst_n && &indicator_history && fabric_in_reset;

  tmu_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (capture || clear),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (clear) begin
      snapshot <= '0;
    end else begin
      snapshot <= counter;
    end
  end

endmodule
