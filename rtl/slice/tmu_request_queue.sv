// ============================================================================
// tmu_request_queue.sv
// Request input register, queue with bypass, issue rule
// ============================================================================

module tmu_request_queue
  import tmu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      req_valid,
  input  logic [LINE_ADDR_BITS-1:0] req_line,
  input  logic [PROBE_BITS-1:0]     req_probe,
  output logic                      req_credit,

  input  logic                      write_busy,
  input  logic                      room,
  output logic                      issue,
  output logic [LINE_ADDR_BITS-1:0] issue_line,
  output logic [LINE_ADDR_BITS-2:0] issue_even_address,
  output logic [PROBE_BITS-1:0]     issue_probe,
  output logic                      empty,

  output logic                      stat_full,
  output logic                      stat_write
);

  localparam int ADDRESS_BITS = LINE_ADDR_BITS - 1;

  logic                                       input_valid;
  logic [LINE_ADDR_BITS-1:0]                  input_line;
  logic [ADDRESS_BITS-1:0]                    input_even_address;
  logic [PROBE_BITS-1:0]                      input_probe;
  logic [QUEUE_DEPTH-1:0]                     occupied;
  logic [QUEUE_DEPTH-1:0]                     head;
  logic [QUEUE_DEPTH-1:0]                     tail;
  logic [QUEUE_DEPTH-1:0][LINE_ADDR_BITS-1:0] entry_line;
  logic [QUEUE_DEPTH-1:0][ADDRESS_BITS-1:0]   entry_even_address;
  logic [QUEUE_DEPTH-1:0][PROBE_BITS-1:0]     entry_probe;
  logic [LINE_ADDR_BITS-1:0]                  head_line;
  logic [ADDRESS_BITS-1:0]                    head_even_address;
  logic [PROBE_BITS-1:0]                      head_probe;
  logic                                       queue_empty;
  logic                                       pending;
  logic                                       push;
  logic                                       pop;

  // Input register
  always_ff @(posedge clk) begin
    if (!rst_n)
      input_valid <= 1'b0;
    else
      input_valid <= req_valid;
  end

  always_ff @(posedge clk) begin
    input_line  <= req_line;
    input_probe <= req_probe;
  end

  // A row at an odd line continues in the even rank one word up. At line 511
  // this wraps to line 0, whose bytes the field rule never accepts.
  assign input_even_address = input_line[LINE_ADDR_BITS-1:1] + ADDRESS_BITS'(input_line[0]);

  // Issue rule
  assign queue_empty = (occupied == '0);
  assign pending     = input_valid || !queue_empty;
  assign empty       = !pending;
  assign issue       = pending && !write_busy && room;

  assign issue_line         = queue_empty ? input_line : head_line;
  assign issue_even_address = queue_empty ? input_even_address : head_even_address;
  assign issue_probe        = queue_empty ? input_probe : head_probe;

  // Queue head
  // Head and tail are one-hot and the even-rank address is stored with each
  // entry, so the path to the SRAM pins has no decoder or adder in it.
  always_comb begin
    head_line         = '0;
    head_even_address = '0;
    head_probe        = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      head_line         |= entry_line[i] & {LINE_ADDR_BITS{head[i]}};
      head_even_address |= entry_even_address[i] & {ADDRESS_BITS{head[i]}};
      head_probe        |= entry_probe[i] & {PROBE_BITS{head[i]}};
    end
  end

  // Queue entries
  assign pop  = issue && !queue_empty;
  assign push = input_valid && !(issue && queue_empty);

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic                      entry_clk;
    logic [LINE_ADDR_BITS-1:0] line;
    logic [ADDRESS_BITS-1:0]   even_address;
    logic [PROBE_BITS-1:0]     probe;

    tmu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && tail[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line         <= input_line;
      even_address <= input_even_address;
      probe        <= input_probe;
    end

    assign entry_line[i]         = line;
    assign entry_even_address[i] = even_address;
    assign entry_probe[i]        = probe;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      head     <= QUEUE_DEPTH'(1);
      tail     <= QUEUE_DEPTH'(1);
    end else begin
      occupied <= (occupied & ~(head & {QUEUE_DEPTH{pop}})) | (tail & {QUEUE_DEPTH{push}});
      if (pop)
        head <= {head[QUEUE_DEPTH-2:0], head[QUEUE_DEPTH-1]};
      if (push)
        tail <= {tail[QUEUE_DEPTH-2:0], tail[QUEUE_DEPTH-1]};
    end
  end

  // The top sends only against a credit, so a full queue never takes a push.
  always @(posedge clk) begin
    if (rst_n)
      assert (!(push && |(occupied & tail & ~(head & {QUEUE_DEPTH{pop}}))))
        else $error("request queue overflow");
  end

  // Credit and stall events
  // A cycle in which both a build write and a full corner turn hold a request
  // back is counted by neither event.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_credit <= 1'b0;
      stat_full  <= 1'b0;
      stat_write <= 1'b0;
    end else begin
      req_credit <= issue;
      stat_full  <= pending && !write_busy && !room;
      stat_write <= pending && write_busy && room;
    end
  end

endmodule
