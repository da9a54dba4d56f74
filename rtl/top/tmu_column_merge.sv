// ============================================================================
// tmu_column_merge.sv
// Per-column beat merge for both streams
// ============================================================================

module tmu_column_merge
  import tmu_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // Response registers
  input  logic [SLICES-1:0][1:0]           response_valid,
  input  logic [SLICES-1:0][BEAT_BITS-1:0] response_data,

  // Column A is slices 0 to 3, B is 4 and 5, C is 6 and 7
  output logic [1:0][2:0]                  merge_valid,
  output logic [1:0][2:0][BEAT_BITS-1:0]   merge_data,

  output logic                             beats_busy,
  output logic [3:0]                       rows_delivered
);

  // Assertions are armed by the first reset, since the design comes up in
  // any state at power-on.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  logic [1:0][2:0]                column_valid;
  logic [1:0][2:0][BEAT_BITS-1:0] column_data;
  logic [SLICES-1:0][2:0]         rows_of_slice;

  // One slice at most sends on a stream at a time, so a column is an OR of
  // its slices' beats for that stream.
  for (genvar s = 0; s < 2; s++) begin : g_stream
    logic [SLICES-1:0]                sender;
    logic [SLICES-1:0][BEAT_BITS-1:0] beat;

    for (genvar k = 0; k < SLICES; k++) begin : g_slice
      assign sender[k] = response_valid[k][s];
      assign beat[k]   = sender[k] ? response_data[k] : '0;
    end

    assign column_valid[s][0] = |sender[3:0];
    assign column_valid[s][1] = |sender[5:4];
    assign column_valid[s][2] = |sender[7:6];
    assign column_data[s][0]  = beat[0] | beat[1] | beat[2] | beat[3];
    assign column_data[s][1]  = beat[4] | beat[5];
    assign column_data[s][2]  = beat[6] | beat[7];

    always @(posedge clk) begin
      if (reset_seen && rst_n) begin
        assert ((sender & (sender - SLICES'(1))) == '0)
          else $error("two slices on stream %0d in one cycle", s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= '0;
      beats_busy  <= 1'b0;
    end else begin
      merge_valid <= column_valid;
      beats_busy  <= |response_valid || |merge_valid;
    end
  end

  always_ff @(posedge clk) begin
    merge_data <= column_data;
  end

  // Rows leaving in row-ID beats, for the in-flight check
  for (genvar k = 0; k < SLICES; k++) begin : g_rows
    logic                      last;
    logic [ROWS_PER_BATCH-1:0] present;

    assign last             = |response_valid[k] && response_data[k][BEAT_LAST];
    assign present          = response_data[k][BEAT_VALID_LO +: ROWS_PER_BATCH];
    assign rows_of_slice[k] = last ? 3'(present[0]) + 3'(present[1]) + 3'(present[2]) + 3'(present[3]) : '0;
  end

  always_comb begin
    rows_delivered = '0;
    for (int k = 0; k < SLICES; k++) begin
      rows_delivered = rows_delivered + 4'(rows_of_slice[k]);
    end
  end

endmodule
