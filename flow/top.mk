# ============================================================================
# top.mk
# Flow stages of the top level tmu
# ============================================================================

include flow/settings.mk

.DELETE_ON_ERROR:
.PHONY: top-synth top-floorplan top-pdn top-place top-groute-floorplan \
        top-bumps top-check top-early top-force top-cts top-groute top-route top-eco top-mend top-eco-final top-gds top-views

TOP_BUILD            := build/top
TOP_DESIGN           := design.json
TOP_RTL               = $(shell $(DESIGN_FILES) $(TOP_DESIGN))
# Placement, the tree and the global route repeat exactly at this count.
TOP_THREADS          := 4
TOP_ROUTE_THREADS    := 8

# The slice's own flow writes its views here. Floorplan work ahead of it
# points this at a scratch abstract of the planned outline.
TOP_SLICE_VIEWS      ?= build/slice/views
TOP_SLICE_LEF        := $(TOP_SLICE_VIEWS)/tmu_slice.lef
TOP_SLICE_LIB        := $(TOP_SLICE_VIEWS)/tmu_slice_ss.lib
TOP_SLICE_LIB_FF     := $(TOP_SLICE_VIEWS)/tmu_slice_ff.lib
TOP_SLICE_INSERTION  := $(TOP_SLICE_VIEWS)/tmu_slice_ss.insertion
TOP_SLICE_INSERTION_FF := $(TOP_SLICE_VIEWS)/tmu_slice_ff.insertion

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

TOP_NETLIST          := $(TOP_BUILD)/synth/tmu.v
TOP_CLOCK_PS         := 1000

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

TOP_DIE_WIDTH        := 520
TOP_DIE_HEIGHT       := 650
TOP_NOTCH_WIDTH      := 208
TOP_NOTCH_HEIGHT     := 292.5
TOP_SOUTH_STRIP      := 85
TOP_WEST_STRIP       := 40
TOP_CHANNEL_MAX      := 10
# Column ports every 14 M5 tracks span 370 um of the south edge
TOP_STREAM_PORT_TRACKS := 14
# Stream outputs below this height over the column ports
TOP_STREAM_BAND      := 56
TOP_CORE_MARGIN      := 1.08
TOP_MIN_LAYER        := M2
TOP_MAX_LAYER        := M7
TOP_M7_TRACK_PITCH   := 0.080
TOP_HUB_CELLS        := u_lane_* u_dispatch.* u_request_repeater.* u_flush_timer.* \
                        u_build_port.* u_shadow.* u_reset.* head_* dispatch_* req_* \
                        desc_fields* flush_interval* engine*
# Column A's copy of the registers that all slices share
TOP_FEED_A_CELLS     := u_build_port.decode_line_a* u_build_port.decode_data_a* \
                        dispatch_line_a* dispatch_probe_a* desc_fields_a*
# The copy for columns B and C, fenced under the notch (width, height in um)
TOP_FEED_BC_CELLS    := desc_fields_bc*
TOP_FEED_BC_PIN      := desc_fields[0]
TOP_FEED_BC_SIZE     := 40 14
TOP_SOUTH_CELLS      := u_scheduler.* g_response* u_column_merge.* u_stream_* \
                        u_commit.* u_counters.* u_ahb.* merge_* col0_* col1_* \
                        snapshot* committed_* commit_* reload_* ahb_*

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

TOP_BUMP_PITCH       := 50
TOP_BUMP_SIZE        := 16
# Supply straps of each rail on M8 and M9
TOP_STRAP_PITCH_HIGH := 5
TOP_STRAP_WIDTH_HIGH := 1.4

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------

TOP_PLACE_DENSITY    := 0.55
TOP_REPEATER_ROUNDS  := 20
TOP_REPEATER_CLEARANCE := 5
# Buffer between each switching port and its logic (sign-off's electrical
# check), placed at the port; the clock ports feed their trees' roots.
TOP_PORT_BUFFER      := BUFx4_ASAP7_75t_L
TOP_CLOCK_PORTS      := clk hclk
TOP_CHAINS           := 72
TOP_CHAIN_BAND       := 30
TOP_SDC_FUNC         := constraints/tmu_func.sdc
TOP_SDC_FUNC_SCAN    := constraints/tmu_func_scan_ports.sdc
TOP_SDC_PIECES        = $(wildcard constraints/tmu_func.sdc constraints/tmu_top_*.sdc)

# The constraints time the last two top chains on hclk.
TOP_FABRIC_CHAINS    := 2

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

TOP_CLOCK_PORT       := clk
TOP_CLOCK_BUFFERS    := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
TOP_CLOCK_RC_LAYER   := M5
TOP_CLOCK_OPTIONS    := -sink_clustering_size 16 -sink_clustering_max_diameter 40
TOP_CLOCK_WIRE_MAX   := 150
# Clock-gate copies of up to 16 registers on ICGx2 held nine in ten of run
# 049r's clock pins over 60 ps at TT (run 052); the copies now take at most
# 8 registers on the next drive.
TOP_CLOCK_GATE_CELL  := ICGx3_ASAP7_75t_R
TOP_CLOCK_GATE_SINKS := 8
TOP_CLOCK_GATE_SPAN  := 30
TOP_CLOCK_GATE_ENABLE_BUFFER := BUFx4_ASAP7_75t_L
TOP_CLOCK_DELAY_BUFFER := BUFx2_ASAP7_75t_L
TOP_CLOCK_TOLERANCE  := 10
TOP_CLOCK_DELAY_STEPS := 40
# A delay buffer beside a slice's feed buffer, at SS
TOP_CLOCK_DELAY_STEP_PS := 18
# Placement parasitics against the routed top, region by region (run 044)
TOP_CLOCK_REGION_OFFSETS := south:-35 stream:-35
TOP_SETUP_MARGIN     := 10
TOP_HOLD_MARGIN      := 10
TOP_REPAIR_SLEW_MARGIN := 30
TOP_REPAIR_CAP_MARGIN := 20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

TOP_GUARD_LAYER      := M8
TOP_ROUTE_ADJUSTMENT := 0.15
TOP_ROUTE_ADJUSTMENT_TOP := 0
TOP_ROUTE_CONGESTION_ITERATIONS := 20
TOP_GROUTE_REPAIR    := 0
TOP_ROUTE_ITERATIONS := 24
# Rounds that route again the nets left in violation by the detailed route.
# At the top each of the router's first three passes sweeps the whole die
# (about 35 minutes a pass on 8 threads, run 044), so the mend is off here
# and the route's violations stay listed.
TOP_ROUTE_MEND_ROUNDS := 0
# Detailed routing starts only from a global route without overflow.
TOP_ROUTE_OVERFLOW_MAX ?= 0
TOP_FILL_CELLS       := $(foreach tag,$(VT_TAGS),FILLER_ASAP7_75t_$(tag) FILLERxp5_ASAP7_75t_$(tag))

# ----------------------------------------------------------------------------
# Routed ECO
# ----------------------------------------------------------------------------

# The slices' registers arrive 233 ps after their clock pins in flat timing
# and 197.4 ps in the slice's view (run 047), so the top's registers aim
# halfway between the two.
TOP_ECO_CLOCK_OFFSET_PS := 18
# Leaves further than this before the target get delay buffers of their own.
TOP_ECO_LEAF_TOLERANCE_PS := 25
TOP_ECO_SLEW_MARGIN  := 10
TOP_ECO_CAP_MARGIN   := 10
TOP_ECO_SETUP_MARGIN := 5
TOP_ECO_HOLD_MARGIN  := 5
TOP_ECO_PORT_HOLD_BUFFER := HB1xp67_ASAP7_75t_R
TOP_ECO_PORT_HOLD_ROUNDS := 4
# The ECO's nets are routed in windows beside the kept wiring (windows), or
# the whole top is routed again from a new global route (full). In the
# south strip the windows met over 20,000 violations in a first pass
# (run 049), so the top takes the full route.
TOP_ECO_ROUTE_MODE   := full
# Kept wires on these layers over a changed cell are routed again.
TOP_ECO_BLOCKER_LAYERS := M1 V1 M2
TOP_ECO_BLOCKER_MARGIN_UM := 0.1
TOP_ECO_ROUTE_THREADS := 4
TOP_ECO_ROUTE_JOBS   := 3
# The touched nets are routed in windows over a 6 x 6 grid of tiles, each
# net in the tile of its centre. A window of a tenth of the die took 9.5 GB
# in five passes (run 049).
TOP_ECO_ROUTE_TILES  := 6 6
TOP_ECO_ROUTE_WINDOW := 0.2
TOP_ECO_ROUTE_HALO_UM := 6.0
TOP_ECO_ROUTE_MARGIN_UM := 1.0
TOP_ECO_ROUTE_PASSES := 5
# Wires within this distance of a window's violation are routed again.
TOP_ECO_MEND_MARGIN_UM := 0.3

# ----------------------------------------------------------------------------
# Final database and GDS
# ----------------------------------------------------------------------------

TOP_FINAL_DB         := $(TOP_BUILD)/final.odb
# The routed database that the finish stage takes: the mended ECO route.
# TOP_FINISH_SOURCE=$(TOP_BUILD)/route/tmu.odb finishes the route stage's
# layout as it stands, without the ECO stage, to judge it at sign-off.
TOP_FINISH_SOURCE    ?= $(TOP_BUILD)/mend/tmu.odb
TOP_FINAL_GDS        := $(TOP_BUILD)/final.gds
TOP_FINAL_NETLIST    := $(TOP_BUILD)/final.v
TOP_SLICE_GDS        ?= build/slice/final.gds
TOP_VIEWS            := $(TOP_BUILD)/views
TOP_LIBS_ss          := $(LIBS_SLOW)
TOP_LIBS_tt          := $(LIBS_TYPICAL)
TOP_LIBS_ff          := $(LIBS_FAST)

# ----------------------------------------------------------------------------
# Stage environment
# ----------------------------------------------------------------------------

TOP_ENV = DESIGN_NAME=tmu THREADS=$(TOP_THREADS) \
  STAGE_DIR=$(@D) TOP_BUILD=$(TOP_BUILD) NETLIST=$(TOP_NETLIST) \
  CLOCK_PERIOD_PS=$(TOP_CLOCK_PS) SYNTH_BLACKBOXES=tmu_slice \
  SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB=$(TOP_SLICE_LIB) \
  DIE_WIDTH=$(TOP_DIE_WIDTH) DIE_HEIGHT=$(TOP_DIE_HEIGHT) \
  NOTCH_WIDTH=$(TOP_NOTCH_WIDTH) NOTCH_HEIGHT=$(TOP_NOTCH_HEIGHT) \
  SOUTH_STRIP=$(TOP_SOUTH_STRIP) WEST_STRIP=$(TOP_WEST_STRIP) CHANNEL_MAX=$(TOP_CHANNEL_MAX) STREAM_PORT_TRACKS=$(TOP_STREAM_PORT_TRACKS) STREAM_BAND=$(TOP_STREAM_BAND) CORE_MARGIN=$(TOP_CORE_MARGIN) \
  HUB_CELLS='$(TOP_HUB_CELLS)' SOUTH_CELLS='$(TOP_SOUTH_CELLS)' FEED_A_CELLS='$(TOP_FEED_A_CELLS)' \
  FEED_BC_CELLS='$(TOP_FEED_BC_CELLS)' FEED_BC_PIN='$(TOP_FEED_BC_PIN)' FEED_BC_SIZE='$(TOP_FEED_BC_SIZE)' \
  MIN_LAYER=$(TOP_MIN_LAYER) MAX_LAYER=$(TOP_MAX_LAYER) M7_TRACK_PITCH=$(TOP_M7_TRACK_PITCH) \
  BUMP_PITCH=$(TOP_BUMP_PITCH) BUMP_SIZE=$(TOP_BUMP_SIZE) \
  STRAP_PITCH_HIGH=$(TOP_STRAP_PITCH_HIGH) STRAP_WIDTH_HIGH=$(TOP_STRAP_WIDTH_HIGH) \
  PLACE_DENSITY=$(TOP_PLACE_DENSITY) SCAN_CHAINS=$(TOP_CHAINS) REPEATER_ROUNDS=$(TOP_REPEATER_ROUNDS) \
  REPEATER_CLEARANCE=$(TOP_REPEATER_CLEARANCE) PORT_BUFFER=$(TOP_PORT_BUFFER) CLOCK_PORTS='$(TOP_CLOCK_PORTS)' \
  SCAN_FABRIC_CHAINS=$(TOP_FABRIC_CHAINS) SCAN_BAND=$(TOP_CHAIN_BAND) \
  SDC_FUNC=$(TOP_SDC_FUNC) SLICE_LIB_FF=$(TOP_SLICE_LIB_FF) \
  SLICE_INSERTION=$(TOP_SLICE_INSERTION) SLICE_INSERTION_FF=$(TOP_SLICE_INSERTION_FF) CLOCK_PORT=$(TOP_CLOCK_PORT) \
  CLOCK_BUFFERS='$(TOP_CLOCK_BUFFERS)' CLOCK_RC_LAYER=$(TOP_CLOCK_RC_LAYER) \
  CTS_OPTIONS='$(TOP_CLOCK_OPTIONS)' CLOCK_WIRE_MAX=$(TOP_CLOCK_WIRE_MAX) \
  CLOCK_GATE_CELL=$(TOP_CLOCK_GATE_CELL) CLOCK_GATE_SINKS=$(TOP_CLOCK_GATE_SINKS) \
  CLOCK_GATE_SPAN=$(TOP_CLOCK_GATE_SPAN) CLOCK_GATE_ENABLE_BUFFER=$(TOP_CLOCK_GATE_ENABLE_BUFFER) \
  CLOCK_REGION_OFFSETS='$(TOP_CLOCK_REGION_OFFSETS)' \
  REPAIR_SLEW_MARGIN=$(TOP_REPAIR_SLEW_MARGIN) REPAIR_CAP_MARGIN=$(TOP_REPAIR_CAP_MARGIN) \
  CLOCK_DELAY_BUFFER=$(TOP_CLOCK_DELAY_BUFFER) CLOCK_TARGET_TOLERANCE=$(TOP_CLOCK_TOLERANCE) \
  CLOCK_DELAY_STEPS_MAX=$(TOP_CLOCK_DELAY_STEPS) CLOCK_DELAY_STEP_PS=$(TOP_CLOCK_DELAY_STEP_PS) SETUP_MARGIN=$(TOP_SETUP_MARGIN) \
  HOLD_MARGIN=$(TOP_HOLD_MARGIN) GUARD_LAYER=$(TOP_GUARD_LAYER) \
  ROUTE_ADJUSTMENT=$(TOP_ROUTE_ADJUSTMENT) ROUTE_ADJUSTMENT_TOP=$(TOP_ROUTE_ADJUSTMENT_TOP) ROUTE_CONGESTION_ITERATIONS=$(TOP_ROUTE_CONGESTION_ITERATIONS) GROUTE_REPAIR=$(TOP_GROUTE_REPAIR) \
  ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) ROUTE_MEND_ROUNDS=$(TOP_ROUTE_MEND_ROUNDS) FILL_CELLS='$(TOP_FILL_CELLS)' FINAL_DB=$(TOP_FINAL_DB) \
  FINAL_NETLIST=$(TOP_FINAL_NETLIST) TAP_CELL=$(TAP_CELL)

top-force:

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(TOP_BUILD)/synth/inputs.sha: top-force
	@$(STAMP) $@ $(TOP_RTL) flow/common/synth.tcl flow/top/slice_ports.tcl \
	  --value 'libs=$(LIBS_SLOW) $(SRAM_LIB) $(FLOP_LIB)' \
	  --value 'dont_use=$(DONT_USE)' --value 'clock=$(TOP_CLOCK_PS)' \
	  --value 'abc=$(ABC_DRIVER) $(ABC_LOAD_FF)'

$(TOP_NETLIST): $(TOP_BUILD)/synth/inputs.sha
	$(TOP_ENV) SYNTH_FILES='$(TOP_RTL)' SYNTH_REPORTS=$(@D) SYNTH_NETLIST=$(@D)/generic.v \
	  $(YOSYS) -q -l $(@D)/synth.log -c flow/common/synth.tcl
	$(TOP_ENV) SYNTH_REPORTS=$(@D) SYNTH_NETLIST=$@ \
	  $(YOSYS) -q -l $(@D)/slice_ports.log -c flow/top/slice_ports.tcl

$(TOP_BUILD)/floorplan/inputs.sha: $(TOP_NETLIST) top-force
	@$(STAMP) $@ $(TOP_NETLIST) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) \
	  flow/top/floorplan.tcl flow/top/floorplan.py \
	  --value 'die=$(TOP_DIE_WIDTH) $(TOP_DIE_HEIGHT) $(TOP_NOTCH_WIDTH) $(TOP_NOTCH_HEIGHT)' \
	  --value 'strips=$(TOP_SOUTH_STRIP) $(TOP_WEST_STRIP) $(TOP_CHANNEL_MAX) $(TOP_STREAM_PORT_TRACKS) $(TOP_STREAM_BAND) $(TOP_CORE_MARGIN) $(GRID_X) $(GRID_Y) $(SITE)' \
	  --value 'tracks=$(TOP_M7_TRACK_PITCH)' \
	  --value 'regions=$(TOP_HUB_CELLS) / $(TOP_SOUTH_CELLS) / $(TOP_FEED_A_CELLS) / $(TOP_FEED_BC_CELLS) $(TOP_FEED_BC_PIN) $(TOP_FEED_BC_SIZE)'

$(TOP_BUILD)/floorplan/tmu.odb: $(TOP_BUILD)/floorplan/inputs.sha
	$(TOP_ENV) $(OPENROAD) -log $(@D)/floorplan.log flow/top/floorplan.tcl
	$(TOP_ENV) $(OPENROAD_PYTHON) -log $(@D)/floorplan_odb.log flow/top/floorplan.py

$(TOP_BUILD)/pdn/inputs.sha: $(TOP_BUILD)/floorplan/tmu.odb top-force
	@$(STAMP) $@ $< flow/top/pdn.tcl \
	  --value 'grid=$(TOP_BUMP_PITCH) $(TOP_CORE_MARGIN) $(TAP_CELL) $(TAP_DISTANCE) $(RAIL_WIDTH) $(RAIL_PITCH) $(TOP_STRAP_PITCH_HIGH) $(TOP_STRAP_WIDTH_HIGH)'

$(TOP_BUILD)/pdn/tmu.odb: $(TOP_BUILD)/pdn/inputs.sha
	$(TOP_ENV) $(OPENROAD) -log $(@D)/pdn.log flow/top/pdn.tcl

$(TOP_BUILD)/place/inputs.sha: $(TOP_BUILD)/pdn/tmu.odb top-force
	@$(STAMP) $@ $< $(TOP_SDC_PIECES) flow/common/libraries.tcl flow/top/global_place.tcl \
	  --value 'place=$(TOP_PLACE_DENSITY) $(TOP_MIN_LAYER) $(TOP_MAX_LAYER)'

$(TOP_BUILD)/place/global.odb: $(TOP_BUILD)/place/inputs.sha
	$(TOP_ENV) $(OPENROAD) -log $(@D)/global_place.log flow/top/global_place.tcl

# The floorplan's global route takes the legal placement, since global
# placement leaves some cells over the slices, where no layer runs east-west.
$(TOP_BUILD)/groute-floorplan/inputs.sha: $(TOP_BUILD)/place/tmu.odb top-force
	@$(STAMP) $@ $< flow/top/groute_floorplan.tcl \
	  --value 'layers=$(TOP_MIN_LAYER) $(TOP_MAX_LAYER) $(TOP_GUARD_LAYER) $(TOP_ROUTE_ADJUSTMENT) $(TOP_ROUTE_ADJUSTMENT_TOP) $(TOP_ROUTE_CONGESTION_ITERATIONS)'

$(TOP_BUILD)/groute-floorplan/tmu.odb: $(TOP_BUILD)/groute-floorplan/inputs.sha
	$(TOP_ENV) $(OPENROAD) -log $(@D)/groute.log flow/top/groute_floorplan.tcl

$(TOP_BUILD)/place/scan-inputs.sha: $(TOP_BUILD)/place/global.odb top-force
	@$(STAMP) $@ $< $(TOP_BUILD)/synth/sync_first_stages.txt flow/top/scan.py flow/top/place.tcl \
	  --value 'scan=$(SCAN_LENGTH_MAX) $(SCAN_FLOP_MAP) $(SCAN_TREE_FANOUT) $(SCAN_TREE_BUFFERS)' \
	  --value 'chains=$(TOP_CHAINS) $(TOP_FABRIC_CHAINS) $(TOP_CHAIN_BAND)' \
	  --value 'repeaters=$(TOP_REPEATER_ROUNDS) $(TOP_REPEATER_CLEARANCE)' \
	  --value 'ports=$(TOP_PORT_BUFFER) $(TOP_CLOCK_PORTS)'

$(TOP_BUILD)/place/tmu.odb: $(TOP_BUILD)/place/scan-inputs.sha
	$(TOP_ENV) SYNC_LIST=$(TOP_BUILD)/synth/sync_first_stages.txt \
	  INPUT_DB=$(@D)/global.odb OUTPUT_DB=$(@D)/scan.odb CHAIN_LIST=$(@D)/chains.txt \
	  $(OPENROAD_PYTHON) -log $(@D)/scan.log flow/top/scan.py
	$(TOP_ENV) $(OPENROAD) -log $(@D)/place.log flow/top/place.tcl

$(TOP_BUILD)/cts/inputs.sha: $(TOP_BUILD)/place/tmu.odb top-force
	@$(STAMP) $@ $< $(TOP_SDC_PIECES) $(TOP_SLICE_LIB_FF) $(TOP_SLICE_INSERTION) $(TOP_SLICE_INSERTION_FF) \
	  flow/common/corners.tcl flow/common/timing_reports.tcl flow/common/clock_groups.tcl flow/top/cts.tcl \
	  --value 'libs=$(LIBS_SLOW) $(LIBS_FAST) $(SRAM_LIB)' \
	  --value 'tree=$(TOP_CLOCK_PORT) $(TOP_CLOCK_BUFFERS) $(TOP_CLOCK_RC_LAYER) $(TOP_CLOCK_OPTIONS) $(TOP_CLOCK_WIRE_MAX)' \
	  --value 'gates=$(TOP_CLOCK_GATE_CELL) $(TOP_CLOCK_GATE_SINKS) $(TOP_CLOCK_GATE_SPAN) $(TOP_CLOCK_GATE_ENABLE_BUFFER)' \
	  --value 'target=$(TOP_CLOCK_DELAY_BUFFER) $(TOP_CLOCK_TOLERANCE) $(TOP_CLOCK_DELAY_STEPS) $(TOP_CLOCK_DELAY_STEP_PS) $(TOP_CLOCK_REGION_OFFSETS)' \
	  --value 'repair=$(TOP_SETUP_MARGIN) $(TOP_HOLD_MARGIN) $(TOP_REPAIR_SLEW_MARGIN) $(TOP_REPAIR_CAP_MARGIN)'

$(TOP_BUILD)/cts/tmu.odb: $(TOP_BUILD)/cts/inputs.sha
	$(TOP_ENV) $(OPENROAD) -log $(@D)/cts.log flow/top/cts.tcl

$(TOP_BUILD)/groute/inputs.sha: $(TOP_BUILD)/cts/tmu.odb top-force
	@$(STAMP) $@ $< $(TOP_SDC_PIECES) $(TOP_SLICE_INSERTION) $(TOP_SLICE_INSERTION_FF) \
	  flow/common/corners.tcl flow/common/timing_reports.tcl flow/common/clock_groups.tcl \
	  flow/top/groute.tcl \
	  --value 'route=$(TOP_MIN_LAYER) $(TOP_MAX_LAYER) $(TOP_GUARD_LAYER) $(TOP_ROUTE_ADJUSTMENT) $(TOP_ROUTE_ADJUSTMENT_TOP) $(TOP_ROUTE_CONGESTION_ITERATIONS)' \
	  --value 'repair=$(TOP_SETUP_MARGIN) $(TOP_HOLD_MARGIN) $(TOP_GROUTE_REPAIR)'

$(TOP_BUILD)/groute/tmu.odb: $(TOP_BUILD)/groute/inputs.sha
	$(TOP_ENV) $(OPENROAD) -log $(@D)/groute.log flow/top/groute.tcl

$(TOP_BUILD)/route/inputs.sha: $(TOP_BUILD)/groute/tmu.odb top-force
	@$(STAMP) $@ $< flow/top/route.tcl \
	  --value 'route=$(TOP_MIN_LAYER) $(TOP_MAX_LAYER) $(TOP_GUARD_LAYER) $(TOP_ROUTE_ITERATIONS) $(TOP_FILL_CELLS)'

$(TOP_BUILD)/route/tmu.odb: $(TOP_BUILD)/route/inputs.sha
	$(TOP_ENV) THREADS=$(TOP_ROUTE_THREADS) ROUTE_OVERFLOW_MAX=$(TOP_ROUTE_OVERFLOW_MAX) $(OPENROAD) -log $(@D)/route.log flow/top/route.tcl

# The routed ECO balances the clock at the latency target, repairs slew,
# setup and hold on extracted parasitics, and routes the touched nets in
# windows beside the kept wiring.
$(TOP_BUILD)/eco/inputs.sha: $(TOP_BUILD)/route/tmu.odb top-force
	@$(STAMP) $@ $< $(TOP_SDC_PIECES) $(TOP_SDC_FUNC_SCAN) $(TOP_SLICE_LIB_FF) $(TOP_SLICE_INSERTION) \
	  flow/common/corners.tcl flow/top/eco.tcl flow/top/eco_procs.tcl flow/common/route_mend.tcl flow/common/path_summary.tcl \
	  flow/common/eco_blockers.py \
	  --value 'clock=$(TOP_CLOCK_DELAY_BUFFER) $(TOP_CLOCK_TOLERANCE) $(TOP_CLOCK_DELAY_STEPS) $(TOP_CLOCK_DELAY_STEP_PS) $(TOP_ECO_CLOCK_OFFSET_PS) $(TOP_ECO_LEAF_TOLERANCE_PS)' \
	  --value 'repair=$(TOP_ECO_SLEW_MARGIN) $(TOP_ECO_CAP_MARGIN) $(TOP_ECO_SETUP_MARGIN) $(TOP_ECO_HOLD_MARGIN) $(TOP_ECO_PORT_HOLD_BUFFER) $(TOP_ECO_PORT_HOLD_ROUNDS)' \
	  --value 'route=$(TOP_MIN_LAYER) $(TOP_MAX_LAYER) $(TOP_GUARD_LAYER) $(TOP_ROUTE_ADJUSTMENT) $(TOP_ROUTE_ADJUSTMENT_TOP) $(TOP_ROUTE_CONGESTION_ITERATIONS)' \
	  --value 'blockers=$(TOP_ECO_BLOCKER_LAYERS) $(TOP_ECO_BLOCKER_MARGIN_UM)'

$(TOP_BUILD)/eco/route-inputs.sha: $(TOP_BUILD)/eco/patched.odb top-force
	@$(STAMP) $@ $< flow/common/window_route.py flow/top/eco_fill.tcl \
	  --value 'windows=$(TOP_MIN_LAYER) $(TOP_MAX_LAYER) $(TOP_FILL_CELLS) $(TOP_ECO_ROUTE_THREADS) $(TOP_ECO_ROUTE_JOBS) $(TOP_ECO_ROUTE_TILES) $(TOP_ECO_ROUTE_WINDOW) $(TOP_ECO_ROUTE_HALO_UM) $(TOP_ECO_ROUTE_MARGIN_UM) $(TOP_ECO_ROUTE_PASSES)'

TOP_ECO_ENV = $(TOP_ENV) THREADS=$(TOP_THREADS) RCX_RULES=$(RCX_RULES) SDC_FUNC_SCAN=$(TOP_SDC_FUNC_SCAN) \
  ECO_CLOCK_OFFSET_PS=$(TOP_ECO_CLOCK_OFFSET_PS) ECO_LEAF_TOLERANCE_PS=$(TOP_ECO_LEAF_TOLERANCE_PS) \
  ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(TOP_ECO_CAP_MARGIN) \
  ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
  ECO_PORT_HOLD_BUFFER=$(TOP_ECO_PORT_HOLD_BUFFER) ECO_PORT_HOLD_ROUNDS=$(TOP_ECO_PORT_HOLD_ROUNDS)

TOP_ECO_ROUTE_ENV = $(TOP_ECO_ENV) ROUTE_THREADS=$(TOP_ECO_ROUTE_THREADS) CLOCK_MIN_LAYER=M4 \
  ECO_ROUTE_WINDOW=$(TOP_ECO_ROUTE_WINDOW) ECO_ROUTE_HALO_UM=$(TOP_ECO_ROUTE_HALO_UM) \
  ECO_ROUTE_MARGIN_UM=$(TOP_ECO_ROUTE_MARGIN_UM) ECO_ROUTE_PASSES=$(TOP_ECO_ROUTE_PASSES)

# $(call top_eco_windows,FOLDER,TILES): the touched nets of FOLDER's
# patched.odb routed in windows, wave by wave, TOP_ECO_ROUTE_JOBS windows
# side by side, and spliced into FOLDER/spliced.odb.
define top_eco_windows
	rm -f $(1)/window_* $(1)/route_drc_*.rpt
	$(TOP_ECO_ROUTE_ENV) STAGE_DIR=$(1) PATCHED_DB=$(1)/patched.odb TOUCHED_NETS=$(1)/touched_nets.txt \
	  OUTPUT_DB=$(1)/spliced.odb ECO_ROUTE_TILES='$(2)' sh -c '\
	  $(OPENROAD_PYTHON) flow/common/window_route.py windows && \
	  $(OPENROAD_PYTHON) flow/common/window_route.py waves | awk "\$$1 ~ /^[0-9]+\$$/" > $(1)/waves.txt && \
	  for wave in $$(cut -d" " -f1 $(1)/waves.txt | sort -n -u); do \
	    awk -v wave=$$wave "\$$1 == wave {print \$$2}" $(1)/waves.txt | xargs -n $(TOP_ECO_ROUTE_JOBS) echo | \
	    while read group; do \
	      for window in $$group; do \
	        { $(OPENROAD_PYTHON) flow/common/window_route.py route --window $$window > $(1)/window_$$window.log 2>&1 || \
	          touch $(1)/window_$$window.failed; } & \
	      done; \
	      wait; \
	    done; \
	    if ls $(1)/window_*.failed > /dev/null 2>&1; then tail -20 $(1)/window_*.log; exit 1; fi; \
	  done && \
	  $(OPENROAD_PYTHON) flow/common/window_route.py splice'
	cat $(1)/route_drc_*.rpt > $(1)/route_drc.rpt
endef

$(TOP_BUILD)/eco/patched.odb: $(TOP_BUILD)/eco/inputs.sha
	$(TOP_ECO_ENV) $(OPENROAD) -log $(@D)/eco.log flow/top/eco.tcl
	PATCHED_DB=$@ TOUCHED_NETS=$(@D)/touched_nets.txt CHANGED_INSTANCES=$(@D)/changed_instances.txt \
	  ECO_BLOCKER_LAYERS='$(TOP_ECO_BLOCKER_LAYERS)' ECO_BLOCKER_MARGIN_UM=$(TOP_ECO_BLOCKER_MARGIN_UM) \
	  $(OPENROAD_PYTHON) flow/common/eco_blockers.py > $(@D)/blockers.log 2>&1 || \
	  { tail -20 $(@D)/blockers.log; exit 1; }
	grep 'eco_blockers.py:' $(@D)/blockers.log

$(TOP_BUILD)/eco/spliced.odb: $(TOP_BUILD)/eco/route-inputs.sha
	$(call top_eco_windows,$(@D),$(TOP_ECO_ROUTE_TILES))

# The nets at the windows' violations, kept wires included, are routed
# again in a second round, on fresh guides.
$(TOP_BUILD)/stamps/eco_mend.sha: top-force
	@$(STAMP) $@ flow/common/window_mend.py flow/eco/slice_release.py

$(TOP_BUILD)/eco/mend/spliced.odb: $(TOP_BUILD)/eco/spliced.odb $(TOP_BUILD)/stamps/eco_mend.sha
	mkdir -p $(@D)
	$(OPENROAD_PYTHON) flow/eco/slice_release.py $< $(@D)/touched_nets.txt $(<D)/route_drc_*.rpt \
	  --halo-um $(TOP_ECO_MEND_MARGIN_UM) > $(@D)/release.log 2>&1 || { tail -20 $(@D)/release.log; exit 1; }
	grep 'slice_release.py:' $(@D)/release.log
	$(TOP_ECO_ROUTE_ENV) SPLICED_DB=$< TOUCHED_NETS=$(@D)/touched_nets.txt PATCHED_DB=$(@D)/patched.odb \
	  $(OPENROAD_PYTHON) flow/common/window_mend.py > $(@D)/mend.log 2>&1 || { tail -20 $(@D)/mend.log; exit 1; }
	grep 'window_mend.py:' $(@D)/mend.log
	$(call top_eco_windows,$(@D),)

ifeq ($(TOP_ECO_ROUTE_MODE),windows)
$(TOP_BUILD)/stamps/eco_windows.sha: top-force
	@$(STAMP) $@ flow/top/eco_fill.tcl

$(TOP_BUILD)/eco/tmu.odb: $(TOP_BUILD)/eco/mend/spliced.odb $(TOP_BUILD)/stamps/eco_windows.sha
	$(TOP_ECO_ENV) STAGE_DIR=$(TOP_BUILD)/eco SPLICED_DB=$< $(OPENROAD) -log $(@D)/fill.log flow/top/eco_fill.tcl
	cat $(TOP_BUILD)/eco/mend/route_drc.rpt > $(@D)/route_drc.rpt
else
$(TOP_BUILD)/stamps/eco_route.sha: top-force
	@$(STAMP) $@ flow/top/eco_route.tcl

$(TOP_BUILD)/eco/tmu.odb: $(TOP_BUILD)/eco/patched.odb $(TOP_BUILD)/stamps/eco_route.sha
	$(TOP_ECO_ENV) THREADS=$(TOP_ROUTE_THREADS) ROUTE_OVERFLOW_MAX=$(TOP_ROUTE_OVERFLOW_MAX) \
	  $(OPENROAD) -log $(@D)/eco_route.log flow/top/eco_route.tcl
endif

# The nets that a route left in violation are routed again on the guides
# that the database keeps.
$(TOP_BUILD)/mend/inputs.sha: $(TOP_BUILD)/eco/tmu.odb top-force
	@$(STAMP) $@ $< flow/top/mend.tcl flow/common/route_mend.tcl \
	  --value 'mend=$(TOP_MIN_LAYER) $(TOP_MAX_LAYER) $(TOP_ROUTE_MEND_ROUNDS) $(TOP_ROUTE_ITERATIONS) $(TOP_FILL_CELLS)'

$(TOP_BUILD)/mend/tmu.odb: $(TOP_BUILD)/mend/inputs.sha
	$(TOP_ENV) THREADS=$(TOP_ROUTE_THREADS) $(OPENROAD) -log $(@D)/mend.log flow/top/mend.tcl

# The last routed round: slew and hold on the final wiring's extracted
# parasitics, with only the nets that it touches routed again.
# TOP_ECO_FINAL_SOURCE names the routed database that it starts from.
TOP_ECO_FINAL_SOURCE ?= $(TOP_BUILD)/mend/tmu.odb

$(TOP_BUILD)/stamps/eco_final.sha: top-force
	@$(STAMP) $@ $(TOP_SDC_PIECES) $(TOP_SDC_FUNC_SCAN) flow/common/corners.tcl flow/top/eco_final.tcl \
	  flow/top/eco_procs.tcl flow/common/route_mend.tcl flow/common/path_summary.tcl

$(TOP_BUILD)/eco_final/tmu.odb: $(TOP_ECO_FINAL_SOURCE) $(TOP_BUILD)/stamps/eco_final.sha
	mkdir -p $(@D)
	$(TOP_ECO_ENV) THREADS=$(TOP_ROUTE_THREADS) ECO_FINAL_INPUT=$< \
	  $(OPENROAD) -log $(@D)/eco_final.log flow/top/eco_final.tcl

$(TOP_BUILD)/stamps/finish.sha: top-force
	@$(STAMP) $@ flow/top/finish.tcl

$(TOP_FINAL_DB): $(TOP_FINISH_SOURCE) $(TOP_BUILD)/stamps/finish.sha
	mkdir -p $(TOP_BUILD)/finish
	$(TOP_ENV) STAGE_DIR=$(TOP_BUILD)/finish FINISH_DB=$(TOP_FINISH_SOURCE) $(OPENROAD) \
	  -log $(TOP_BUILD)/finish/finish.log flow/top/finish.tcl

$(TOP_BUILD)/stamps/gds.sha: top-force
	@$(STAMP) $@ flow/common/stream_gds.py

$(TOP_FINAL_GDS): $(TOP_FINAL_DB) $(TOP_SLICE_GDS) $(TOP_BUILD)/stamps/gds.sha
	$(KLAYOUT) -zz -rd design=tmu -rd tech_file=$(KLAYOUT_TECH) \
	  -rd lef_files='$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(TOP_SLICE_LEF)' \
	  -rd def_file=$(TOP_BUILD)/finish/tmu.def -rd gds_files='$(SLICE_GDS_FILES) $(TOP_SLICE_GDS)' \
	  -rd black_boxes='$(SRAM_MASTER)' -rd out_file=$@ \
	  -r flow/common/stream_gds.py > $(TOP_BUILD)/finish/stream.log 2>&1 || \
	  { tail -20 $(TOP_BUILD)/finish/stream.log; exit 1; }

# Views for the chip: Liberty at each corner in a session of its own, and
# the abstract
$(TOP_BUILD)/stamps/views.sha: top-force
	@$(STAMP) $@ $(TOP_SDC_PIECES) flow/top/views.tcl

$(TOP_VIEWS)/tmu_%.lib: $(TOP_FINAL_DB) $(TOP_SLICE_VIEWS)/tmu_slice_%.lib $(TOP_BUILD)/stamps/views.sha
	mkdir -p $(@D)
	$(TOP_ENV) VIEW_CORNER=$* VIEW_LIBS='$(TOP_LIBS_$*)' VIEW_SLICE_LIB=$(TOP_SLICE_VIEWS)/tmu_slice_$*.lib \
	  VIEWS_DIR=$(@D) $(OPENROAD) -log $(@D)/views_$*.log flow/top/views.tcl

$(TOP_BUILD)/stamps/abstract.sha: top-force
	@$(STAMP) $@ flow/top/abstract.tcl flow/top/abstract_lef.py

$(TOP_VIEWS)/tmu.lef: $(TOP_FINAL_DB) $(TOP_BUILD)/stamps/abstract.sha
	mkdir -p $(@D)
	$(TOP_ENV) VIEWS_DIR=$(@D) $(OPENROAD) -log $(@D)/abstract.log flow/top/abstract.tcl
	$(PYTHON) flow/top/abstract_lef.py $(@D)/tmu_raw.lef $@ \
	  --notch-width $(TOP_NOTCH_WIDTH) --notch-height $(TOP_NOTCH_HEIGHT)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_BUILD)/floorplan/tmu.odb
top-pdn: $(TOP_BUILD)/pdn/tmu.odb
top-groute-floorplan: $(TOP_BUILD)/groute-floorplan/tmu.odb
top-place: $(TOP_BUILD)/place/tmu.odb
top-cts: $(TOP_BUILD)/cts/tmu.odb
top-groute: $(TOP_BUILD)/groute/tmu.odb
top-route: $(TOP_BUILD)/route/tmu.odb
top-eco: $(TOP_BUILD)/eco/tmu.odb
top-mend: $(TOP_BUILD)/mend/tmu.odb
top-eco-final: $(TOP_BUILD)/eco_final/tmu.odb
top-gds: $(TOP_FINAL_GDS)
top-views: $(TOP_VIEWS)/tmu.lef $(foreach corner,ss tt ff,$(TOP_VIEWS)/tmu_$(corner).lib)

# Feed points for the [power] table of signoff/tmu.toml
top-bumps: $(TOP_BUILD)/pdn/tmu.odb
	$(TOP_ENV) $(OPENROAD_PYTHON) flow/top/bumps.py $< $(TOP_BUILD)/pdn/bumps.toml

top-check: $(TOP_BUILD)/place/tmu.odb
	$(TOP_ENV) $(OPENROAD_PYTHON) flow/checks/check_top_floorplan.py $<

top-early: $(TOP_BUILD)/place/tmu.odb
	signoff run signoff/tmu.toml --early $< --out $(TOP_BUILD)/signoff-early
