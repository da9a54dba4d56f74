// ============================================================================
// tmu_beat_output.sv
// Batch sequencer and beat output register
// ============================================================================

module tmu_beat_output
  import tmu_pkg::*;
(
  input  logic                                                 clk,
  input  logic                                                 rst_n,
  input  logic                                                 scan_en,

  input  logic                                                 beat_start,
  output logic                                                 beat_ready,
  output logic                                                 beat_valid,
  output logic [SLICE_BEAT_BITS-1:0]                           beat_data,

  input  logic [1:0]                                           ready,
  input  logic [1:0][1:0]                                      rows_minus_one,
  input  logic [1:0][ROWS_PER_BATCH-1:0][EXTRACTORS-1:0][63:0] stored_value,
  input  logic [1:0][ROWS_PER_BATCH-1:0][EXTRACTORS-1:0]       stored_valid,
  input  logic [1:0][ROWS_PER_BATCH-1:0][PROBE_BITS-1:0]       stored_probe,
  output logic                                                 start,
  output logic                                                 start_buffer,
  output logic                                                 free,
  output logic                                                 free_buffer,
  output logic                                                 sending
);

  logic                                 start_request;
  logic                                 head;
  logic                                 active;
  logic [EXTRACTORS:1]                  step;
  logic [1:0]                           buffer_select;
  logic [EXTRACTORS:0]                  column_select;
  logic [1:0][ROWS_PER_BATCH-1:0]       present;
  logic                                 load;
  logic [2:0]                           column;
  logic                                 selected_buffer;
  logic [1:0][ROWS_PER_BATCH-1:0][63:0] row_value;
  logic [1:0][ROWS_PER_BATCH-1:0]       row_valid;
  logic [1:0][ROWS_PER_BATCH-1:0][31:0] row_probe;
  logic                                 beat_clk;
  logic [SLICE_BEAT_BITS-1:0]           beat_next;

  // Start and release
  // The beat after the first is chosen by a one-hot step register, so the
  // wide column selects of the beat multiplexer start from flip-flops.
  assign start        = start_request && ready[head] && !sending;
  assign start_buffer = head;
  assign free         = step[EXTRACTORS];
  assign free_buffer  = active;
  assign sending      = (step != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_request <= 1'b0;
      head          <= 1'b0;
      active        <= 1'b0;
      step          <= '0;
    end else begin
      start_request <= beat_start;
      step          <= {step[EXTRACTORS-1:1], start};
      if (start) begin
        head   <= !head;
        active <= head;
      end
    end
  end

  // The scheduler starts a slice only while it shows a waiting batch and
  // never again before the last beat of the batch has been loaded.
  always @(posedge clk) begin
    if (rst_n)
      assert (!start_request || start)
        else $error("beat_start without a waiting batch");
  end

  // Batch waiting
  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_ready <= 1'b0;
    else
      beat_ready <= start ? ready[!head] : ready[head];
  end

  // Beat selects
  assign selected_buffer  = sending ? active : head;
  assign buffer_select[0] = !selected_buffer;
  assign buffer_select[1] = selected_buffer;

  assign column_select = {step, start};
  assign load          = |column_select;

  always_comb begin
    column = ROW_ID_COLUMN & {3{free}};
    for (int c = 1; c < EXTRACTORS; c++)
      column |= 3'(c) & {3{step[c]}};
  end

  assign present[0] = {ROWS_PER_BATCH{1'b1}} >> ~rows_minus_one[0];
  assign present[1] = {ROWS_PER_BATCH{1'b1}} >> ~rows_minus_one[1];

  // Column select within each row slot
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar k = 0; k < ROWS_PER_BATCH; k++) begin : g_row
      logic        hit;
      logic [63:0] value;
      logic        valid;

      assign hit = buffer_select[b] && present[b][k];

      always_comb begin
        value = '0;
        valid = 1'b0;
        for (int c = 0; c < EXTRACTORS; c++) begin
          value |= stored_value[b][k][c] & {64{column_select[c]}};
          valid |= stored_valid[b][k][c] && column_select[c];
        end
      end

      assign row_value[b][k] = value & {64{hit}};
      assign row_valid[b][k] = (valid || column_select[EXTRACTORS]) && hit;
      assign row_probe[b][k] = stored_probe[b][k] & {32{hit && column_select[EXTRACTORS]}};
    end
  end

  // Beat assembly
  always_comb begin
    beat_next = '0;
    for (int k = 0; k < ROWS_PER_BATCH; k++) begin
      beat_next[64*k +: 64]        = row_value[0][k] | row_value[1][k];
      beat_next[BEAT_VALID_LO + k] = row_valid[0][k] || row_valid[1][k];
    end
    for (int k = 0; k < ROWS_PER_BATCH; k++)
      beat_next[32*k +: 32] |= row_probe[0][k] | row_probe[1][k];
    beat_next[BEAT_COLUMN_HI:BEAT_COLUMN_LO] = column;
    beat_next[BEAT_ROWS_HI:BEAT_ROWS_LO]     = rows_minus_one[selected_buffer] & {2{load}};
    beat_next[SLICE_BEAT_LAST]               = free;
  end

  // Beat register
  // The register also loads while in reset and in the cycle after a batch,
  // when beat_next is zero, so beat_data is zero whenever beat_valid is low.
  // The top ORs the response registers of several slices.
  tmu_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (load || beat_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk)
    beat_data <= beat_next;

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= load;
  end

endmodule
