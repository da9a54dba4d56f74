// ============================================================================
// tmu_response_register.sv
// Slice beat register in the south strip
// ============================================================================

module tmu_response_register
  import tmu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [SLICE_BITS-1:0]      slice_index,
  input  logic [ENGINE_BITS-1:0]     engine,

  // Scheduler start of this slice
  input  logic                       beat_start,
  input  logic                       start_stream,

  // Slice beat port
  input  logic                       beat_valid,
  input  logic [SLICE_BEAT_BITS-1:0] beat_data,

  output logic [1:0]                 response_valid,
  output logic [BEAT_BITS-1:0]       response_data
);

  logic start_seen;
  logic stream_seen;
  logic stream;

  // Stream of the batch in the slice's beat register
  // It changes two cycles after the start, with the first beat, and holds
  // through the last beat when the next start follows on the other stream.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
      stream     <= 1'b0;
    end else begin
      start_seen <= beat_start;
      if (start_seen) begin
        stream <= stream_seen;
      end
    end
  end

  always_ff @(posedge clk) begin
    stream_seen <= start_stream;
  end

  // Beat fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= '0;
    end else begin
      response_valid <= {beat_valid && stream, beat_valid && !stream};
    end
  end

  always_ff @(posedge clk) begin
    response_data[BEAT_COLUMN_HI:0]              <= beat_data[BEAT_COLUMN_HI:0];
    response_data[BEAT_SLICE_HI:BEAT_SLICE_LO]   <= slice_index;
    response_data[BEAT_ENGINE_HI:BEAT_ENGINE_LO] <= engine;
    response_data[BEAT_LAST]                     <= beat_data[SLICE_BEAT_LAST];
  end

endmodule
