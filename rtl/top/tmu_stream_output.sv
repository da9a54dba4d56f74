// ============================================================================
// tmu_stream_output.sv
// Column-batch stream output register and FIFO
// ============================================================================

module tmu_stream_output
  import tmu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Column merge registers of this stream
  input  logic [2:0]                column_valid,
  input  logic [2:0][BEAT_BITS-1:0] column_data,

  // Stream port
  output logic                      stream_valid,
  input  logic                      stream_ready,
  output logic [BEAT_BITS-1:0]      stream_data,

  output logic                      transfer,
  output logic                      stall
);

  // Assertions are armed by the first reset, since the design comes up in
  // any state at power-on.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The skid register is one of the OUTPUT_DEPTH beat slots behind the
  // output register, so the scheduler's credits still count every slot.
  localparam int ENTRIES    = OUTPUT_DEPTH - 1;
  localparam int INDEX_BITS = $clog2(ENTRIES);

  logic                  incoming_valid;
  logic [BEAT_BITS-1:0]  incoming_data;
  logic                  output_free;
  logic                  skid_valid;
  logic [BEAT_BITS-1:0]  skid_data;
  logic                  skid_clk;
  logic                  offer_ready;
  logic                  offer_valid;
  logic [BEAT_BITS-1:0]  offer_data;
  logic                  take;
  logic                  queue_empty;
  logic                  queue_write;
  logic                  queue_read;
  logic [INDEX_BITS:0]   queue_count;
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [BEAT_BITS-1:0]  queue_head;
  logic [BEAT_BITS-1:0]  entry [ENTRIES];

  // Merge registers are zero when not valid
  assign incoming_valid = |column_valid;
  assign incoming_data  = column_data[0] | column_data[1] | column_data[2];

  // Offer to the output stage
  // The output stage takes a beat whenever its skid register is empty, so
  // the FIFO and its count never see stream_ready.
  assign offer_ready    = !skid_valid;
  assign queue_empty    = queue_count == '0;
  assign offer_valid    = !queue_empty || incoming_valid;
  assign offer_data     = queue_empty ? incoming_data : queue_head;
  assign take           = offer_ready && offer_valid;
  assign queue_write    = incoming_valid && !(offer_ready && queue_empty);
  assign queue_read     = offer_ready && !queue_empty;
  assign queue_head     = entry[read_index];

  // Output register and skid register
  // stream_ready reaches only the output register's enable and the skid
  // valid flag. A beat taken while the port stalls waits in the skid
  // register and goes out next.
  assign output_free    = !stream_valid || stream_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_valid <= 1'b0;
      skid_valid   <= 1'b0;
      transfer     <= 1'b0;
      stall        <= 1'b0;
    end else begin
      if (output_free) begin
        stream_valid <= skid_valid || take;
        skid_valid   <= 1'b0;
      end else if (take) begin
        skid_valid   <= 1'b1;
      end
      transfer <= stream_valid && stream_ready;
      stall    <= stream_valid && !stream_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      stream_data <= skid_valid ? skid_data : offer_data;
    end
  end

  tmu_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= offer_data;
  end

  // FIFO pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      queue_count <= '0;
    end else begin
      if (queue_write) begin
        write_index <= write_index == INDEX_BITS'(ENTRIES - 1) ? '0 : write_index + INDEX_BITS'(1);
      end
      if (queue_read) begin
        read_index <= read_index == INDEX_BITS'(ENTRIES - 1) ? '0 : read_index + INDEX_BITS'(1);
      end
      queue_count <= queue_count + (INDEX_BITS + 1)'(queue_write) - (INDEX_BITS + 1)'(queue_read);
    end
  end

  // FIFO entries, gated per entry
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic                 gated_clk;
    logic [BEAT_BITS-1:0] beat;

    tmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_write && write_index == INDEX_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      beat <= incoming_data;
    end

    assign entry[i] = beat;
  end

  // Scheduler credits bound the FIFO
  always @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(queue_write && !queue_read && queue_count == (INDEX_BITS + 1)'(ENTRIES)))
        else $error("stream FIFO overflow");
    end
  end

endmodule
