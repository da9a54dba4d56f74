// ============================================================================
// tmu_corner_turn.sv
// Double-buffered corner-turn register
// ============================================================================

module tmu_corner_turn
  import tmu_pkg::*;
(
  input  logic                                                 clk,
  input  logic                                                 rst_n,
  input  logic                                                 scan_en,

  input  logic                                                 issue,
  input  logic [PROBE_BITS-1:0]                                issue_probe,
  output logic                                                 room,

  input  logic                                                 field_write,
  input  logic [EXTRACTORS-1:0][63:0]                          field_value,
  input  logic [EXTRACTORS-1:0]                                field_valid,

  input  logic                                                 flush,
  output logic                                                 partial,
  output logic                                                 holding,

  input  logic                                                 start,
  input  logic                                                 start_buffer,
  input  logic                                                 free,
  input  logic                                                 free_buffer,
  output logic [1:0]                                           ready,
  output logic [1:0][1:0]                                      rows_minus_one,
  output logic [1:0][ROWS_PER_BATCH-1:0][EXTRACTORS-1:0][63:0] stored_value,
  output logic [1:0][ROWS_PER_BATCH-1:0][EXTRACTORS-1:0]       stored_valid,
  output logic [1:0][ROWS_PER_BATCH-1:0][PROBE_BITS-1:0]       stored_probe
);

  localparam logic [1:0] LAST_SLOT = 2'(ROWS_PER_BATCH - 1);

  logic       issue_buffer;
  logic [1:0] issue_slot;
  logic       write_buffer;
  logic [1:0] write_slot;
  logic [1:0] closed;

  // Row reservation
  // A row takes its slot when it issues to the SRAM, so the pipeline behind
  // the issue point never needs back-pressure. A buffer is closed once its
  // last slot is taken or a flush ends it, and opens again when sent.
  assign room    = !closed[issue_buffer];
  assign partial = (issue_slot != 2'd0);
  assign holding = (closed != 2'b00) || partial;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_buffer <= 1'b0;
      issue_slot   <= 2'd0;
    end else if (flush) begin
      issue_buffer <= !issue_buffer;
      issue_slot   <= 2'd0;
    end else if (issue) begin
      issue_slot <= issue_slot + 2'd1;
      if (issue_slot == LAST_SLOT)
        issue_buffer <= !issue_buffer;
    end
  end

  // Write pointer
  // A flush comes only with nothing in flight, when both pointers agree.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_buffer <= 1'b0;
      write_slot   <= 2'd0;
    end else if (flush) begin
      write_buffer <= !write_buffer;
      write_slot   <= 2'd0;
    end else if (field_write) begin
      write_slot <= write_slot + 2'd1;
      if (write_slot == LAST_SLOT)
        write_buffer <= !write_buffer;
    end
  end

  // Buffer states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed         <= 2'b00;
      ready          <= 2'b00;
      rows_minus_one <= '0;
    end else begin
      if (issue && issue_slot == LAST_SLOT)
        closed[issue_buffer] <= 1'b1;
      if (flush) begin
        closed[issue_buffer]         <= 1'b1;
        ready[issue_buffer]          <= 1'b1;
        rows_minus_one[issue_buffer] <= issue_slot - 2'd1;
      end
      if (field_write && write_slot == LAST_SLOT) begin
        ready[write_buffer]          <= 1'b1;
        rows_minus_one[write_buffer] <= LAST_SLOT;
      end
      if (start)
        ready[start_buffer] <= 1'b0;
      if (free)
        closed[free_buffer] <= 1'b0;
    end
  end

  // Row slots
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar r = 0; r < ROWS_PER_BATCH; r++) begin : g_row
      logic                        field_enable;
      logic                        probe_enable;
      logic                        field_clk;
      logic                        probe_clk;
      logic [EXTRACTORS-1:0][63:0] slot_value;
      logic [EXTRACTORS-1:0]       slot_valid;
      logic [PROBE_BITS-1:0]       slot_probe;

      assign field_enable = field_write && (write_buffer == 1'(b)) && (write_slot == 2'(r));
      assign probe_enable = issue && (issue_buffer == 1'(b)) && (issue_slot == 2'(r));

      tmu_clock_gate u_field_gate (
        .clk         (clk),
        .enable      (field_enable),
        .test_enable (scan_en),
        .gated_clk   (field_clk)
      );

      always_ff @(posedge field_clk) begin
        slot_value <= field_value;
        slot_valid <= field_valid;
      end

      tmu_clock_gate u_probe_gate (
        .clk         (clk),
        .enable      (probe_enable),
        .test_enable (scan_en),
        .gated_clk   (probe_clk)
      );

      always_ff @(posedge probe_clk)
        slot_probe <= issue_probe;

      assign stored_value[b][r] = slot_value;
      assign stored_valid[b][r] = slot_valid;
      assign stored_probe[b][r] = slot_probe;
    end
  end

endmodule
