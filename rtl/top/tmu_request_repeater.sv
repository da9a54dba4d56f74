// ============================================================================
// tmu_request_repeater.sv
// Per-slice request and flush repeater registers
// ============================================================================

module tmu_request_repeater
  import tmu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // Dispatch registers
  input  logic [1:0]                            dispatch_valid,
  input  logic [1:0][SLICES-1:0]                dispatch_slice,
  input  logic [1:0][LINE_ADDR_BITS-1:0]        dispatch_line,
  input  logic [1:0][PROBE_BITS-1:0]            dispatch_probe,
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
      req_valid   <= '0;
      flush_stage <= '0;
    end else begin
      req_valid   <= hit;
      flush_stage <= {SLICES{flush_level}};
    end
  end

  assign req_flush = flush_stage;

  // Payloads, gated per slice
  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    logic                      gated_clk;
    logic [LINE_ADDR_BITS-1:0] line;
    logic [PROBE_BITS-1:0]     probe;

    tmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (hit[k]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      line  <= from_lane1[k] ? dispatch_line[1] : dispatch_line[0];
      probe <= from_lane1[k] ? dispatch_probe[1] : dispatch_probe[0];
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
