// ============================================================================
// tmu_slice.sv
// Row-store slice with extractors and corner turn
// ============================================================================

module tmu_slice
  import tmu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       req_valid,
  input  logic [LINE_ADDR_BITS-1:0]  req_line,
  input  logic [PROBE_BITS-1:0]      req_probe,
  output logic                       req_credit,
  input  logic                       req_flush,

  input  logic                       wr_valid,
  input  logic [LINE_ADDR_BITS-1:0]  wr_line,
  input  logic [LINE_BITS-1:0]       wr_data,

  input  logic [DESC_ALL_BITS-1:0]   desc_fields,

  output logic                       beat_ready,
  input  logic                       beat_start,
  output logic                       beat_valid,
  output logic [SLICE_BEAT_BITS-1:0] beat_data,

  output logic                       stat_full,
  output logic                       stat_write,
  output logic                       stat_idle,

  input  logic                       scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICE_CHAINS-1:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_CHAINS-1:0]    scan_out
);

  // ==========================================================================
  // Signals
  // ==========================================================================

  logic                                                 write;
  logic [LINE_ADDR_BITS-1:0]                            write_line;
  logic [LINE_BITS-1:0]                                 write_data;

  logic                                                 issue;
  logic [LINE_ADDR_BITS-1:0]                            issue_line;
  logic [LINE_ADDR_BITS-2:0]                            issue_even_address;
  logic [PROBE_BITS-1:0]                                issue_probe;
  logic                                                 requests_empty;
  logic                                                 room;

  logic [LINE_BITS-1:0]                                 even_data;
  logic [LINE_BITS-1:0]                                 odd_data;
  logic                                                 reading;
  logic                                                 row_valid;
  logic                                                 row_last_line;
  logic [ROW_BITS-1:0]                                  row;
  logic [31:0]                                          header_slots;

  logic [EXTRACTORS-1:0][2:0]                           coarse_select;
  logic [EXTRACTORS-1:0][2:0]                           fine_select;
  logic [EXTRACTORS-1:0]                                field_check;
  logic [EXTRACTORS-1:0][2:0]                           field_width;
  logic [EXTRACTORS-1:0]                                field_sign;
  logic                                                 window_valid;
  logic                                                 aligned_valid;
  logic                                                 masked_valid;
  logic                                                 output_valid;
  logic                                                 pipeline_empty;

  logic [EXTRACTORS-1:0][63:0]                          field_value;
  logic [EXTRACTORS-1:0]                                field_valid;

  // Each extractor's output register carries its descriptor's sign bit for
  // the sign-extension ECO. Nothing reads it yet, so it is kept explicitly.
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *)
  logic [EXTRACTORS-1:0]                                field_sign_out;
  /* verilator lint_on UNUSEDSIGNAL */

  logic                                                 flush;
  logic                                                 partial;
  logic                                                 holding;
  logic                                                 start;
  logic                                                 start_buffer;
  logic                                                 free;
  logic                                                 free_buffer;
  logic                                                 sending;
  logic [1:0]                                           ready;
  logic [1:0][1:0]                                      rows_minus_one;
  logic [1:0][ROWS_PER_BATCH-1:0][EXTRACTORS-1:0][63:0] stored_value;
  logic [1:0][ROWS_PER_BATCH-1:0][EXTRACTORS-1:0]       stored_valid;
  logic [1:0][ROWS_PER_BATCH-1:0][PROBE_BITS-1:0]       stored_probe;

  assign scan_out = '0;

  // ==========================================================================
  // Requests and build writes
  // ==========================================================================

  tmu_request_queue u_queue (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .req_valid          (req_valid),
    .req_line           (req_line),
    .req_probe          (req_probe),
    .req_credit         (req_credit),
    .write_busy         (write),
    .room               (room),
    .issue              (issue),
    .issue_line         (issue_line),
    .issue_even_address (issue_even_address),
    .issue_probe        (issue_probe),
    .empty              (requests_empty),
    .stat_full          (stat_full),
    .stat_write         (stat_write)
  );

  tmu_build_write u_build (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .wr_valid   (wr_valid),
    .wr_line    (wr_line),
    .wr_data    (wr_data),
    .write      (write),
    .write_line (write_line),
    .write_data (write_data)
  );

  // ==========================================================================
  // Row store and read-data register
  // ==========================================================================

  tmu_row_store u_store (
    .clk               (clk),
    .read              (issue),
    .read_even_address (issue_even_address),
    .read_odd_address  (issue_line[LINE_ADDR_BITS-1:1]),
    .write             (write),
    .write_line        (write_line),
    .write_data        (write_data),
    .even_data         (even_data),
    .odd_data          (odd_data)
  );

  tmu_rank_swap u_swap (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read          (issue),
    .read_line     (issue_line),
    .even_data     (even_data),
    .odd_data      (odd_data),
    .reading       (reading),
    .row_valid     (row_valid),
    .row_last_line (row_last_line),
    .row           (row),
    .header_slots  (header_slots)
  );

  // ==========================================================================
  // Field extraction
  // ==========================================================================

  tmu_header_decode u_header (
    .clk           (clk),
    .scan_en       (scan_en),
    .desc_fields   (desc_fields),
    .reading       (reading),
    .header_slots  (header_slots),
    .row_valid     (row_valid),
    .row_last_line (row_last_line),
    .row_length    (row[8*HEADER_LENGTH +: 8]),
    .row_nulls     (row[8*HEADER_NULLS +: 16]),
    .coarse_select (coarse_select),
    .fine_select   (fine_select),
    .field_valid   (field_check),
    .width         (field_width),
    .sign          (field_sign)
  );

  // Row tokens
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid  <= 1'b0;
      aligned_valid <= 1'b0;
      masked_valid  <= 1'b0;
      output_valid  <= 1'b0;
    end else begin
      window_valid  <= row_valid;
      aligned_valid <= window_valid;
      masked_valid  <= aligned_valid;
      output_valid  <= masked_valid;
    end
  end

  assign pipeline_empty = !(reading || row_valid || window_valid
                           || aligned_valid || masked_valid || output_valid);

  for (genvar i = 0; i < EXTRACTORS; i++) begin : g_extractor
    tmu_extractor u_extractor (
      .clk           (clk),
      .scan_en       (scan_en),
      .row_valid     (row_valid),
      .row           (row),
      .coarse_select (coarse_select[i]),
      .window_valid  (window_valid),
      .fine_select   (fine_select[i]),
      .aligned_valid (aligned_valid),
      .width         (field_width[i]),
      .field_valid   (field_check[i]),
      .masked_valid  (masked_valid),
      .sign          (field_sign[i]),
      .value         (field_value[i]),
      .value_valid   (field_valid[i]),
      .value_sign    (field_sign_out[i])
    );
  end

  // ==========================================================================
  // Corner turn and beats
  // ==========================================================================

  tmu_corner_turn u_corner_turn (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .issue          (issue),
    .issue_probe    (issue_probe),
    .room           (room),
    .field_write    (output_valid),
    .field_value    (field_value),
    .field_valid    (field_valid),
    .flush          (flush),
    .partial        (partial),
    .holding        (holding),
    .start          (start),
    .start_buffer   (start_buffer),
    .free           (free),
    .free_buffer    (free_buffer),
    .ready          (ready),
    .rows_minus_one (rows_minus_one),
    .stored_value   (stored_value),
    .stored_valid   (stored_valid),
    .stored_probe   (stored_probe)
  );

  tmu_beat_output u_beat (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .beat_start     (beat_start),
    .beat_ready     (beat_ready),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .ready          (ready),
    .rows_minus_one (rows_minus_one),
    .stored_value   (stored_value),
    .stored_valid   (stored_valid),
    .stored_probe   (stored_probe),
    .start          (start),
    .start_buffer   (start_buffer),
    .free           (free),
    .free_buffer    (free_buffer),
    .sending        (sending)
  );

  tmu_idle_flush u_idle (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_valid      (req_valid),
    .req_flush      (req_flush),
    .requests_empty (requests_empty),
    .pipeline_empty (pipeline_empty),
    .partial        (partial),
    .holding        (holding),
    .sending        (sending),
    .beat_valid     (beat_valid),
    .flush          (flush),
    .stat_idle      (stat_idle)
  );

endmodule
