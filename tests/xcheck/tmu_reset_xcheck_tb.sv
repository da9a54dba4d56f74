// ============================================================================
// tmu_reset_xcheck_tb.sv
// Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module tmu_reset_xcheck_tb;

  import tmu_pkg::*;

  // Clocks
  logic clk  = 1'b0;
  logic hclk = 1'b0;

  always #0.5 clk  = ~clk;
  always #1.0 hclk = ~hclk;

  // Stimulus
  logic                    rst_n;
  logic                    hresetn;
  logic                    core_reset_given;
  logic                    checking;
  int                      failures;

  logic                    hash0_ready;
  logic                    hash1_ready;
  logic                    build_ready;
  logic                    col0_valid;
  logic                    col1_valid;
  logic [BEAT_BITS-1:0]    col0_data;
  logic [BEAT_BITS-1:0]    col1_data;
  logic                    ahb_hreadyout;
  logic                    ahb_hresp;
  logic [31:0]             ahb_hrdata;
  logic [SCAN_PORTS-1:0]   scan_out;

  tmu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hash0_valid   (1'b0),
    .hash0_ready   (hash0_ready),
    .hash0_probe   ('0),
    .hash0_pointer ('0),
    .hash1_valid   (1'b0),
    .hash1_ready   (hash1_ready),
    .hash1_probe   ('0),
    .hash1_pointer ('0),
    .build_valid   (1'b0),
    .build_ready   (build_ready),
    .build_line    ('0),
    .build_data    ('0),
    .col0_valid    (col0_valid),
    .col0_ready    (1'b1),
    .col0_data     (col0_data),
    .col1_valid    (col1_valid),
    .col1_ready    (1'b1),
    .col1_data     (col1_data),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // Control outputs
  always @(negedge clk) begin
    if (checking) begin
      if ((^{hash0_ready, hash1_ready, build_ready, col0_valid, col1_valid}) === 1'bx) begin
        failures = failures + 1;
        $display("XCHECK unknown core control output at %0.1f ns: hash_ready %b%b build_ready %b col_valid %b%b",
                 $realtime, hash0_ready, hash1_ready, build_ready, col0_valid, col1_valid);
      end
      if ((^{ahb_hreadyout, ahb_hresp}) === 1'bx) begin
        failures = failures + 1;
        $display("XCHECK unknown AHB control output at %0.1f ns: hreadyout %b hresp %b",
                 $realtime, ahb_hreadyout, ahb_hresp);
      end
    end
  end

  // Sequence
  initial begin
    failures = 0;
    checking = 1'b0;
    core_reset_given = !$test$plusargs("no_core_reset");
    rst_n   = core_reset_given ? 1'b0 : 1'bx;
    hresetn = 1'b0;

    // Power-up: both resets for 12 hclk cycles, checked from the 8th
    repeat (8) @(posedge hclk);
    checking = 1'b1;
    repeat (4) @(posedge hclk);
    rst_n   = 1'b1;
    hresetn = 1'b1;
    repeat (200) @(posedge clk);

    // Core reset alone
    rst_n = 1'b0;
    repeat (12) @(posedge clk);
    rst_n = 1'b1;
    repeat (200) @(posedge clk);

    // Fabric reset alone
    @(posedge hclk);
    hresetn = 1'b0;
    repeat (8) @(posedge hclk);
    hresetn = 1'b1;
    repeat (200) @(posedge clk);

    if (failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d unknown control samples", failures);
    $finish;
  end

endmodule
