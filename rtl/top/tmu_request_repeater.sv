// ============================================================================
// tmu_request_repeater.sv
// Per-slice request and flush repeater registers
// ============================================================================

module tmu_request_repeater
  import tmu_pkg::*;
#(
  // Slices below FEED_SLICES (column A) take the first copy of the shared
  // registers, the others (columns B and C) the second
  parameter int FEED_SLICES = 4
)
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // Dispatch registers
  input  logic [1:0]                            dispatch_valid,
  input  logic [1:0][SLICES-1:0]                dispatch_slice,
  input  logic [1:0][LINE_ADDR_BITS-1:0]        dispatch_line_a,
  input  logic [1:0][PROBE_BITS-1:0]            dispatch_probe_a,
  input  logic [1:0][LINE_ADDR_BITS-1:0]        dispatch_line_bc,
  input  logic [1:0][PROBE_BITS-1:0]            dispatch_probe_bc,
  input  logic                                  flush_level,

  // Slice request ports
  output logic [SLICES-1:0]                     req_valid,
  output logic [SLICES-1:0][LINE_ADDR_BITS-1:0] req_line,
  output logic [SLICES-1:0][PROBE_BITS-1:0]     req_probe,
  output logic [SLICES-1:0]                     req_flush
);

  // Assertions are armed by the first reset, since the design comes up in
  // any state at power-on.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  logic [SLICES-1:0]            from_lane0;
  logic [SLICES-1:0]            from_lane1;
  logic [SLICES-1:0]            hit;
  (* keep *) logic [SLICES-1:0] flush_stage;

  assign from_lane0 = dispatch_valid[0] ? dispatch_slice[0] : '0;
  assign from_lane1 = dispatch_valid[1] ? dispatch_slice[1] : '0;
  assign hit        = from_lane0 | from_lane1;

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= '0;
    end else begin
      req_valid <= hit;
    end
  end

  // One flush stage for each slice, each in a process of its own with keep,
  // since synthesis merges the bits of one register that share their input
  for (genvar k = 0; k < SLICES; k++) begin : g_flush
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        flush_stage[k] <= 1'b0;
      end else begin
        flush_stage[k] <= flush_level;
      end
    end
  end

  assign req_flush = flush_stage;

  // Payloads, gated per slice
  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    logic                           gated_clk;
    logic [LINE_ADDR_BITS-1:0]      line;
    logic [PROBE_BITS-1:0]          probe;
    logic [1:0][LINE_ADDR_BITS-1:0] feed_line;
    logic [1:0][PROBE_BITS-1:0]     feed_probe;

    assign feed_line  = k < FEED_SLICES ? dispatch_line_a : dispatch_line_bc;
    assign feed_probe = k < FEED_SLICES ? dispatch_probe_a : dispatch_probe_bc;

    tmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (hit[k]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      line  <= from_lane1[k] ? feed_line[1] : feed_line[0];
      probe <= from_lane1[k] ? feed_probe[1] : feed_probe[0];
    end

    assign req_line[k]  = line;
    assign req_probe[k] = probe;
  end

  // Dispatch sends each slice at most one match a cycle
  always @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(|(from_lane0 & from_lane1)))
        else $error("both lanes dispatched to one slice in one cycle");
    end
  end

endmodule
