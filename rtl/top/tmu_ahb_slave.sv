// ============================================================================
// tmu_ahb_slave.sv
// AHB-Lite slave, register file and fabric handshakes
// ============================================================================

module tmu_ahb_slave
  import tmu_pkg::*;
(
  input  logic                      hclk,
  input  logic                      hresetn,

  // AHB-Lite
  input  logic                      ahb_hsel,
  input  logic [11:0]               ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      ahb_hwrite,
  input  logic [2:0]                ahb_hsize,
  input  logic [31:0]               ahb_hwdata,
  input  logic                      ahb_hready,
  output logic                      ahb_hreadyout,
  output logic                      ahb_hresp,
  output logic [31:0]               ahb_hrdata,

  // Commit handshake and committed set
  output logic                      commit_request,
  input  logic                      commit_acknowledge,
  input  logic                      reload_request,
  output logic [ENGINE_BITS-1:0]    committed_engine,
  output logic [15:0]               committed_flush,
  output logic [DESC_ALL_BITS-1:0]  committed_desc,

  // Snapshot handshake and snapshot registers
  output logic                      snapshot_request,
  input  logic                      snapshot_acknowledge,
  input  logic [COUNTERS-1:0][31:0] snapshot,

  // Core reset, active low
  input  logic                      core_rst_n
);

  // Assertions are armed by the first reset, since the design comes up in
  // any state at power-on.
  bit reset_seen = 1'b0;

  always @(posedge hclk) begin
    if (!hresetn) begin
      reset_seen <= 1'b1;
    end
  end

  localparam logic [9:0]  INDEX_ID      = 10'h000;
  localparam logic [9:0]  INDEX_CONTROL = 10'h001;
  localparam logic [9:0]  INDEX_STATUS  = 10'h002;
  localparam logic [9:0]  INDEX_ENGINE  = 10'h003;
  localparam logic [9:0]  INDEX_FLUSH   = 10'h004;
  localparam logic [9:0]  INDEX_DESC    = 10'h008;
  localparam logic [9:0]  INDEX_COUNT   = 10'h010;
  localparam logic [31:0] ID_VALUE      = {16'h544D, 8'(SLICES), 8'(EXTRACTORS)};

  localparam int          CONTROL_COMMIT   = 0;
  localparam int          CONTROL_SNAPSHOT = 1;

  // ==========================================================================
  // Synchronizers from the core
  // ==========================================================================

  logic commit_acknowledge_seen;
  logic snapshot_acknowledge_seen;
  logic reload_seen;
  logic core_rst_n_seen;
  logic core_in_reset;

  tmu_sync u_commit_sync (
    .clk (hclk),
    .d   (commit_acknowledge),
    .q   (commit_acknowledge_seen)
  );

  tmu_sync u_snapshot_sync (
    .clk (hclk),
    .d   (snapshot_acknowledge),
    .q   (snapshot_acknowledge_seen)
  );

  tmu_sync u_reload_sync (
    .clk (hclk),
    .d   (reload_request),
    .q   (reload_seen)
  );

  tmu_sync u_reset_sync (
    .clk (hclk),
    .d   (core_rst_n),
    .q   (core_rst_n_seen)
  );

  assign core_in_reset = !core_rst_n_seen;

  // ==========================================================================
  // Address phase decode
  // ==========================================================================

  logic       address_phase;
  logic [9:0] index;
  logic       hit_id;
  logic       hit_control;
  logic       hit_status;
  logic       hit_engine;
  logic       hit_flush;
  logic       hit_desc;
  logic       hit_count;
  logic [2:0] select;
  logic       mapped;
  logic       read_only;
  logic       commit_busy;
  logic       snapshot_busy;
  logic       control_blocked;
  logic       count_blocked;
  logic       error;

  // Data phase of an accepted write
  logic                  pending_control;
  logic                  pending_engine;
  logic                  pending_flush;
  logic [EXTRACTORS-1:0] pending_desc;

  assign address_phase = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign index         = ahb_haddr[11:2];
  assign select        = index[2:0];

  assign hit_id      = index == INDEX_ID;
  assign hit_control = index == INDEX_CONTROL;
  assign hit_status  = index == INDEX_STATUS;
  assign hit_engine  = index == INDEX_ENGINE;
  assign hit_flush   = index == INDEX_FLUSH;
  assign hit_desc    = index >= INDEX_DESC && index < INDEX_DESC + 10'(EXTRACTORS);
  assign hit_count   = index >= INDEX_COUNT && index < INDEX_COUNT + 10'(COUNTERS);

  assign mapped    = hit_id || hit_control || hit_status || hit_engine || hit_flush || hit_desc || hit_count;
  assign read_only = hit_id || hit_status || hit_count;

  // Busy flags include a CONTROL write in its data phase, whose HWDATA is
  // on the bus during this address phase.
  assign commit_busy   = commit_request || commit_acknowledge_seen || (pending_control && ahb_hwdata[CONTROL_COMMIT]);
  assign snapshot_busy = snapshot_request || snapshot_acknowledge_seen || (pending_control && ahb_hwdata[CONTROL_SNAPSHOT]);

  // HWDATA of a CONTROL write arrives after its response is registered, so
  // any open handshake or core reset refuses the whole CONTROL write.
  assign control_blocked = commit_busy || snapshot_busy || core_in_reset;
  assign count_blocked   = snapshot_busy || core_in_reset;

  assign error = ahb_hsize != 3'b010
              || ahb_haddr[1:0] != 2'b00
              || !mapped
              || (ahb_hwrite && read_only)
              || (ahb_hwrite && hit_control && control_blocked)
              || (!ahb_hwrite && hit_count && count_blocked);


  // ==========================================================================
  // Response
  // ==========================================================================

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else if (!ahb_hreadyout) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b1;
    end else if (address_phase && error) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp     <= 1'b1;
    end else begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end
  end

  // ==========================================================================
  // Data phase decode
  // ==========================================================================

  logic       data_phase;
  logic       data_write;
  logic [9:0] data_index;
  logic       data_okay;

  // Only the response is decided in the address phase. The write strobes
  // are decoded from the registered address, and HRESP, high in the first
  // cycle of an ERROR, cancels them.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_phase <= 1'b0;
      data_write <= 1'b0;
    end else begin
      data_phase <= address_phase;
      data_write <= ahb_hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    data_index <= index;
  end

  assign data_okay       = data_phase && data_write && !ahb_hresp;
  assign pending_control = data_okay && data_index == INDEX_CONTROL;
  assign pending_engine  = data_okay && data_index == INDEX_ENGINE;
  assign pending_flush   = data_okay && data_index == INDEX_FLUSH;

  always_comb begin
    for (int i = 0; i < EXTRACTORS; i++) begin
      pending_desc[i] = data_okay && data_index == INDEX_DESC + 10'(i);
    end
  end

  // ==========================================================================
  // Staging registers
  // ==========================================================================

  logic [ENGINE_BITS-1:0]               staging_engine;
  logic [15:0]                          staging_flush;
  logic [EXTRACTORS-1:0][DESC_BITS-1:0] staging_desc;
  logic [ENGINE_BITS-1:0]               engine_next;
  logic [15:0]                          flush_next;
  logic [EXTRACTORS-1:0][DESC_BITS-1:0] desc_next;

  // Next values also serve a read right behind the write
  always_comb begin
    engine_next = pending_engine ? ahb_hwdata[ENGINE_BITS-1:0] : staging_engine;
    flush_next  = pending_flush ? ahb_hwdata[15:0] : staging_flush;
    for (int i = 0; i < EXTRACTORS; i++) begin
      desc_next[i] = pending_desc[i] ? ahb_hwdata[DESC_BITS-1:0] : staging_desc[i];
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      staging_engine <= '0;
      staging_flush  <= 16'(FLUSH_DEFAULT);
      staging_desc   <= '0;
    end else begin
      staging_engine <= engine_next;
      staging_flush  <= flush_next;
      staging_desc   <= desc_next;
    end
  end

  // ==========================================================================
  // Commit handshake
  // ==========================================================================

  logic commit_idle;
  logic commit_write;
  logic control_claim;
  logic commit_start;
  logic committed_reset;

  // A reload is not served while a CONTROL write is in its address phase,
  // so that its data phase still finds the handshake idle.
  assign commit_idle     = !commit_request && !commit_acknowledge_seen;
  // A COMMIT write whose data phase ends with hresetn low has no effect: the
  // committed set keeps its value through a fabric reset, so its load is
  // qualified by the reset that closes the handshake.
  assign commit_write    = pending_control && ahb_hwdata[CONTROL_COMMIT] && commit_idle && hresetn;
  assign control_claim   = address_phase && ahb_hwrite && hit_control;
  assign commit_start    = commit_write || (commit_idle && reload_seen && !control_claim);
  assign committed_reset = !hresetn && core_in_reset;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      commit_request <= 1'b0;
    end else if (commit_request && commit_acknowledge_seen) begin
      commit_request <= 1'b0;
    end else if (commit_start) begin
      commit_request <= 1'b1;
    end
  end

  // The committed set keeps its values through a reset of either domain
  // alone, and loads only while the handshake is idle.
  always_ff @(posedge hclk) begin
    if (committed_reset) begin
      committed_engine <= '0;
      committed_flush  <= 16'(FLUSH_DEFAULT);
      committed_desc   <= '0;
    end else if (commit_write) begin
      committed_engine <= staging_engine;
      committed_flush  <= staging_flush;
      committed_desc   <= staging_desc;
    end
  end

  // ==========================================================================
  // Snapshot handshake
  // ==========================================================================

  logic snapshot_start;

  assign snapshot_start = pending_control && ahb_hwdata[CONTROL_SNAPSHOT];

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      snapshot_request <= 1'b0;
    end else if (snapshot_request && snapshot_acknowledge_seen) begin
      snapshot_request <= 1'b0;
    end else if (snapshot_start) begin
      snapshot_request <= 1'b1;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] read_value;
  logic [1:0]  group;
  logic        count_group;

  // The read multiplexer looks only at index bits 4:0. An address that the
  // full decode does not map gets ERROR, and its read data is not used.
  assign group       = index[4:3];
  assign count_group = group == INDEX_COUNT[4:3];

  always_comb begin
    read_value = '0;
    case (group)
      INDEX_ID[4:3]: begin
        case (select)
          INDEX_ID[2:0]:     read_value = ID_VALUE;
          INDEX_STATUS[2:0]: read_value = {28'd0, core_in_reset, reload_seen, snapshot_busy, commit_busy};
          INDEX_ENGINE[2:0]: read_value = 32'(engine_next);
          INDEX_FLUSH[2:0]:  read_value = 32'(flush_next);
          default:           read_value = '0;
        endcase
      end
      INDEX_DESC[4:3]: begin
        for (int i = 0; i < EXTRACTORS; i++) begin
          if (select == 3'(i)) begin
            read_value = 32'(desc_next[i]);
          end
        end
      end
      INDEX_COUNT[4:3]: begin
        read_value = snapshot[select];
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  // Read data loads on every read, ERROR or not. A read in the COUNTk group
  // while the snapshot handshake is open or the core is in reset does not
  // load, so the snapshot registers are sampled only while they hold still.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hrdata <= '0;
    end else if (address_phase && !ahb_hwrite && !(count_group && count_blocked)) begin
      ahb_hrdata <= read_value;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always @(posedge hclk) begin
    if (reset_seen && hresetn) begin
      assert (!(pending_control && ahb_hwdata[CONTROL_COMMIT] && !commit_idle))
        else $error("COMMIT accepted while the commit handshake was open");
      assert (!(snapshot_start && (snapshot_request || snapshot_acknowledge_seen)))
        else $error("SNAPSHOT accepted while the snapshot handshake was open");
    end
  end

endmodule
