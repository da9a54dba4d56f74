// ============================================================================
// tmu_shadow_registers.sv
// Core copy of the committed descriptor set
// ============================================================================

module tmu_shadow_registers
  import tmu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Committed set, fabric clock domain
  input  logic                     load,
  input  logic [ENGINE_BITS-1:0]   committed_engine,
  input  logic [15:0]              committed_flush,
  input  logic [DESC_ALL_BITS-1:0] committed_desc,

  output logic [ENGINE_BITS-1:0]   engine,
  output logic [15:0]              flush_interval,
  // Descriptor fields, once for the slices of column A and once for those
  // of columns B and C
  output logic [DESC_ALL_BITS-1:0] desc_fields_a,
  output logic [DESC_ALL_BITS-1:0] desc_fields_bc,

  // Row accounting for the in-flight check
  input  logic [1:0]               rows_accepted,
  input  logic [3:0]               rows_delivered
);

  logic gated_clk;

  // The committed set is held static by the commit handshake while load is
  // high, so this capture is a qualified crossing from the fabric clock.
  tmu_clock_gate u_gate (
    .clk         (clk),
    .enable      (load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      engine         <= '0;
      flush_interval <= 16'(FLUSH_DEFAULT);
    end else begin
      engine         <= committed_engine;
      flush_interval <= committed_flush;
    end
  end

  // The descriptor fields are registered twice, so that each copy can stand
  // at the head of its own slices. Keep stops synthesis from merging them.
  (* keep *) always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      desc_fields_a <= '0;
    end else begin
      desc_fields_a <= committed_desc;
    end
  end

  (* keep *) always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      desc_fields_bc <= '0;
    end else begin
      desc_fields_bc <= committed_desc;
    end
  end

  // Rows in flight, lane transfer to response register
  logic [9:0] rows_in_flight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_in_flight <= '0;
    end else begin
      rows_in_flight <= rows_in_flight + 10'(rows_accepted[0]) + 10'(rows_accepted[1]) - 10'(rows_delivered);
    end
  end

  // Checked only after the first reset, since the reset pipeline and the
  // load come up in any state at power-on.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n && load) begin
      assert (rows_in_flight == '0)
        else $error("shadow registers loaded with %0d rows in flight", rows_in_flight);
    end
  end

endmodule
