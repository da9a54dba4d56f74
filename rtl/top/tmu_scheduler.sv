// ============================================================================
// tmu_scheduler.sv
// Batch start scheduler for both column-batch streams
// ============================================================================

module tmu_scheduler
  import tmu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Slice batch control
  input  logic [SLICES-1:0] beat_ready,
  output logic [SLICES-1:0] beat_start,
  output logic [SLICES-1:0] start_stream,

  // Stream outputs
  input  logic [1:0]                       transfer,
  input  logic [1:0]                       stream_valid,
  input  logic [1:0]                       last_taken,
  input  logic [1:0][SLICE_BITS-1:0]       last_slice
);

  // Assertions are armed by the first reset, since the design comes up in
  // any state at power-on.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  localparam int BATCH_BEATS = EXTRACTORS + 1;
  localparam int CREDITS     = OUTPUT_DEPTH + 1;
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);
  localparam int GAP_BITS    = $clog2(BATCH_BEATS + 1);
  localparam int BATCH_LIMIT = (CREDITS + BATCH_BEATS - 1) / BATCH_BEATS + 2;
  localparam int OPEN_BITS   = $clog2(BATCH_LIMIT + 1);

  logic [SLICES-1:0]           ready_seen;
  logic [SLICES-1:0]           eligible;
  logic [1:0][SLICES-1:0]      sending;
  logic [1:0][SLICES-1:0]      pick;
  logic [1:0][SLICES-1:0]      above_last;
  logic [1:0][GAP_BITS-1:0]    since_start;
  logic [1:0][CREDIT_BITS-1:0] credit;

  logic [1:0]                  pick_valid;
  logic [1:0]                  due;
  logic [1:0]                  credit_ok;
  logic [1:0][CREDIT_BITS-1:0] credit_kept;
  logic [1:0][CREDIT_BITS-1:0] credit_spent;
  logic [1:0]                  launch;
  logic [1:0]                  want;
  logic [1:0]                  any;
  logic [1:0][SLICES-1:0]      request;
  logic [1:0][SLICES-1:0]      grant;
  logic [1:0][SLICES-1:0]      above_grant;
  logic [1:0][SLICES-1:0]      order_hold;
  logic [SLICES-1:0][OPEN_BITS-1:0] open_batches;
  logic [SLICES-1:0]           open_stream;

  // Slice eligibility
  // A started slice stays in sending for EXTRACTORS cycles, which outlasts
  // the three cycles before its beat_ready, seen through ready_seen, falls.
  assign eligible = ready_seen & ~sending[0] & ~sending[1] & ~pick[0] & ~pick[1];

  // Launch conditions
  // A batch starts only from the pick register, so the choice among the
  // slices and the start fall in different cycles.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      launch[s] = pick_valid[s] && due[s] && credit_ok[s];
      want[s]   = !pick_valid[s] || launch[s];
    end
  end

  // Row order across streams
  // A slice whose batch is still between its start and the port on one
  // stream is held back from the other stream, so that a batch on a free
  // stream never passes an older batch of the same slice on a stalled one.
  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      order_hold[0][k] = (open_batches[k] != '0) && open_stream[k];
      order_hold[1][k] = (open_batches[k] != '0) && !open_stream[k];
    end
  end

  // Next slice for each stream
  // Stream 0 chooses first and stream 1 chooses among the rest, so the two
  // streams never hold one slice. A choice is kept only where want is set.
  assign request[0] = eligible & ~order_hold[0];
  assign request[1] = eligible & ~order_hold[1] & ~(want[0] ? grant[0] : '0);

  tmu_round_robin u_choice_0 (
    .request     (request[0]),
    .above_last  (above_last[0]),
    .grant       (grant[0]),
    .above_grant (above_grant[0]),
    .any         (any[0])
  );

  tmu_round_robin u_choice_1 (
    .request     (request[1]),
    .above_last  (above_last[1]),
    .grant       (grant[1]),
    .above_grant (above_grant[1]),
    .any         (any[1])
  );

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      credit_kept[s]  = credit[s] + CREDIT_BITS'(transfer[s]);
      credit_spent[s] = credit_kept[s] - CREDIT_BITS'(BATCH_BEATS);
    end
  end

  // Open batches per slice
  // They count from the registered start, a cycle after the launch, while
  // sending still keeps the slice from the other stream.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_batches <= '0;
      open_stream  <= '0;
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        open_batches[k] <= open_batches[k]
                           + OPEN_BITS'(beat_start[k])
                           - OPEN_BITS'(last_taken[0] && last_slice[0] == SLICE_BITS'(k))
                           - OPEN_BITS'(last_taken[1] && last_slice[1] == SLICE_BITS'(k));
        if (beat_start[k]) begin
          open_stream[k] <= start_stream[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen   <= '0;
      beat_start   <= '0;
      start_stream <= '0;
      sending      <= '0;
      pick         <= '0;
      pick_valid   <= '0;
      above_last   <= '0;
      since_start  <= {2{GAP_BITS'(BATCH_BEATS)}};
      due          <= '1;
      credit       <= {2{CREDIT_BITS'(CREDITS)}};
      credit_ok    <= '1;
    end else begin
      ready_seen   <= beat_ready;
      beat_start   <= (launch[0] ? pick[0] : '0) | (launch[1] ? pick[1] : '0);
      start_stream <= launch[1] ? pick[1] : '0;

      for (int s = 0; s < 2; s++) begin
        if (launch[s]) begin
          sending[s] <= pick[s];
        end else if (since_start[s] == GAP_BITS'(EXTRACTORS - 1)) begin
          sending[s] <= '0;
        end

        if (want[s]) begin
          pick[s]       <= grant[s];
          pick_valid[s] <= any[s];
        end

        if (want[s] && any[s]) begin
          above_last[s] <= above_grant[s];
        end

        if (launch[s]) begin
          since_start[s] <= '0;
        end else if (since_start[s] < GAP_BITS'(BATCH_BEATS)) begin
          since_start[s] <= since_start[s] + GAP_BITS'(1);
        end
        due[s] <= !launch[s] && since_start[s] >= GAP_BITS'(EXTRACTORS - 1);

        // Credits cover the output register and FIFO of the stream
        if (launch[s]) begin
          credit[s]    <= credit_spent[s];
          credit_ok[s] <= credit_spent[s] >= CREDIT_BITS'(BATCH_BEATS);
        end else begin
          credit[s]    <= credit_kept[s];
          credit_ok[s] <= credit_kept[s] >= CREDIT_BITS'(BATCH_BEATS);
        end
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // A start slot at cycle c reaches the stream port at c + START_TO_PORT:
  // slice start and beat registers, response, merge and output registers.
  localparam int START_TO_PORT = 5;

  logic [1:0][SLICES-1:0]        eligible_seen;
  logic [1:0][SLICES-1:0]        eligible_before;
  logic [1:0]                    credit_ok_before;
  logic [1:0]                    pick_valid_before;
  logic [1:0]                    slot_covered;
  logic [1:0]                    slot_wasted;
  logic [1:0][START_TO_PORT-1:0] beat_expected;

  // A slot is wasted when the stream was due with credit one cycle earlier
  // and held a pick, or a slice was eligible for it one cycle before that,
  // in time for the pick register, and is still free of the other stream.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_covered[s] = since_start[s] < GAP_BITS'(BATCH_BEATS);
      slot_wasted[s]  = !slot_covered[s] && credit_ok_before[s]
                        && (pick_valid_before[s] || |(eligible_before[s] & ~sending[1-s] & ~pick[1-s]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible_seen      <= '0;
      eligible_before    <= '0;
      credit_ok_before   <= '0;
      pick_valid_before  <= '0;
    end else begin
      eligible_seen[0]   <= eligible & ~order_hold[0];
      eligible_seen[1]   <= eligible & ~order_hold[1];
      eligible_before    <= eligible_seen;
      credit_ok_before   <= credit_ok;
      pick_valid_before  <= pick_valid;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_stream_check
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        beat_expected[s] <= '0;
      end else begin
        beat_expected[s] <= {beat_expected[s][START_TO_PORT-2:0], slot_covered[s] || slot_wasted[s]};
      end
    end

    always @(posedge clk) begin
      if (reset_seen && rst_n) begin
        assert (!(beat_expected[s][START_TO_PORT-1] && !stream_valid[s]))
          else $error("stream %0d idle while a slice had a batch ready and the stream had credit", s);
      end
    end
  end

  always @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(|((sending[0] | pick[0]) & (sending[1] | pick[1]))))
        else $error("both streams picked one slice");
    end
  end

endmodule
