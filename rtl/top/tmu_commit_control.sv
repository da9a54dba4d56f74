// ============================================================================
// tmu_commit_control.sv
// Core side of the commit handshake and reload
// ============================================================================

module tmu_commit_control
  import tmu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Handshake with the fabric clock domain
  input  logic              commit_request,
  output logic              commit_acknowledge,
  output logic              reload_request,

  // Drain status
  input  logic              path_busy,
  input  logic [SLICES-1:0] stat_idle,
  input  logic              beats_busy,

  // Core control
  output logic              match_enable,
  output logic              build_enable,
  output logic              drain,
  output logic              copy
);

  // The drain must see the whole core quiet for DRAIN_SETTLE cycles in a
  // row, which covers the lag between a match leaving the repeaters and the
  // slice's stat_idle falling as seen here.
  localparam int DRAIN_SETTLE = 8;

  // The acknowledge stays high at least ACK_HOLD cycles after the copy, so
  // that the fabric sees reload_request low before it sees the handshake
  // close and never serves the reload twice.
  localparam int ACK_HOLD     = 8;

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    HOLD
  } state_t;

  state_t     state;
  logic       request_seen;
  logic [3:0] state_cycles;
  logic       quiet;
  logic       settled;
  logic       held;

  tmu_sync u_request_sync (
    .clk (clk),
    .d   (commit_request),
    .q   (request_seen)
  );

  // Drain status
  logic [SLICES-1:0] idle_seen;

  always_ff @(posedge clk) begin
    idle_seen <= stat_idle;
  end

  assign quiet   = !path_busy && &idle_seen && !beats_busy;
  assign settled = quiet && state_cycles == 4'(DRAIN_SETTLE - 1);
  assign held    = state_cycles >= 4'(ACK_HOLD - 1);

  // Handshake state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state              <= IDLE;
      state_cycles       <= '0;
      commit_acknowledge <= 1'b0;
      reload_request     <= 1'b1;
      match_enable       <= 1'b0;
      build_enable       <= 1'b0;
      drain              <= 1'b0;
      copy               <= 1'b0;
    end else begin
      copy <= 1'b0;

      if (state == IDLE) begin
        state_cycles <= '0;
        if (request_seen) begin
          state              <= DRAIN;
          commit_acknowledge <= 1'b1;
          match_enable       <= 1'b0;
          drain              <= 1'b1;
        end
      end else if (state == DRAIN) begin
        if (settled) begin
          state          <= HOLD;
          state_cycles   <= '0;
          reload_request <= 1'b0;
          match_enable   <= 1'b1;
          build_enable   <= 1'b1;
          drain          <= 1'b0;
          copy           <= 1'b1;
        end else if (quiet) begin
          state_cycles <= state_cycles + 4'd1;
        end else begin
          state_cycles <= '0;
        end
      end else begin
        if (!held) begin
          state_cycles <= state_cycles + 4'd1;
        end
        if (held && !request_seen) begin
          state              <= IDLE;
          commit_acknowledge <= 1'b0;
        end
      end
    end
  end

endmodule
