# ============================================================================
# slice.mk
# Flow stages of the hardened slice tmu_slice
# ============================================================================

include flow/settings.mk

.DELETE_ON_ERROR:
.PHONY: slice-synth slice-floorplan slice-pdn slice-place slice-ci \
        slice-check slice-early slice-force slice-cts slice-groute \
        slice-route slice-eco slice-gds slice-views slice-signoff

SLICE_BUILD          := build/slice
SLICE_DESIGN         := designs/tmu_slice.json
SLICE_RTL             = $(shell $(DESIGN_FILES) $(SLICE_DESIGN))
SLICE_THREADS        := 8

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SLICE_NETLIST        := $(SLICE_BUILD)/synth/tmu_slice.v
SLICE_CLOCK_PS       := 1000

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

SLICE_UTILIZATION    := 0.53
SLICE_ASPECT         := 1.25
SLICE_ASPECT_MAX     := 1.3
SLICE_CORE_MARGIN    := 1.08
SLICE_MACRO_HALO     := 2.16
SLICE_EVEN_RANK      := *even*
SLICE_ODD_RANK       := *odd*
SLICE_ECO_DENSITY    := 0.45
SLICE_ECO_HEIGHT     := 8.64
SLICE_MIN_LAYER      := M2
SLICE_MAX_LAYER      := M6
SLICE_NORTH_PINS     := req_* wr_* desc_* clk rst_n scan_en
SLICE_SOUTH_PINS     := beat_* stat_* scan_in* scan_out*

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

SLICE_SUPPLY_LAYER   := M6
SLICE_STRAP_PITCH    := 5.4
SLICE_M5_STRAP_PITCH := 2.7
# One rail pitch inside the placement halo
SLICE_GRID_HALO      := 1.62

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------

SLICE_PLACE_DENSITY  := 0.62
SLICE_ECO_START      := field_value* *u_extractor.value_*
SLICE_CHAINS         := 28
SLICE_SDC_FUNC       := constraints/tmu_slice_func.sdc
SLICE_SDC_SHIFT      := constraints/tmu_slice_shift.sdc
SLICE_SDC_PIECES      = $(wildcard constraints/tmu_slice_*.sdc)

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

SLICE_CLOCK_PORT     := clk
SLICE_CLOCK_BUFFERS  := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
SLICE_CLOCK_RC_LAYER := M5
SLICE_CLOCK_MIN_LAYER := M4
SLICE_CLOCK_OPTIONS  := -sink_clustering_size 12 -sink_clustering_max_diameter 25
SLICE_SRAM_CLOCK_LEVELS := 6
SLICE_SETUP_MARGIN   := 10
SLICE_HOLD_MARGIN    := 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

SLICE_ROUTE_ADJUSTMENT := 0.25
SLICE_ROUTE_ITERATIONS := 64
# Rounds that route again the nets left in violation by the last ECO's route
SLICE_ROUTE_MEND_ROUNDS := 2
# Every flavour's filler is needed, since a gap takes the implant of the
# cells beside it.
SLICE_FILL_CELLS     := $(foreach tag,$(VT_TAGS),FILLER_ASAP7_75t_$(tag) FILLERxp5_ASAP7_75t_$(tag))
export RCX_RULES     := $(PLATFORM_DIR)/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Routed fixes, GDS and views
# ----------------------------------------------------------------------------

SLICE_ECO_HOLD_PINS  :=
SLICE_ECO_HOLD_BUFFER := BUFx2_ASAP7_75t_L
SLICE_ECO_PORT_BUFFER := BUFx4_ASAP7_75t_L
SLICE_ECO_CLOCK_BUFFER := BUFx8_ASAP7_75t_L
SLICE_ECO_REPAIR_DESIGN := 1
# 60 ps at TT, which wire-bound leaves reach at about 65 ps at SS
SLICE_CLOCK_SLEW_SS_PS := 60
# Second routed round: the register of run 009's port-skew miss, a hold
# margin over run 009's -20.6 ps at FF, and a slew margin over its 369 ps
# against 320. With a hold margin of 8 ps the reroute after the round left
# the scan link beat_data_reg[84] to stored_value[1676] 0.9 ps short at FF
# and one spacing violation; 16 ps took 2,747 hold buffers, which detailed
# placement could not place; 12 ps gave a clean route and left the link
# 1.1 ps short (runs 032a to 032d). The link's SI pin therefore gets a
# buffer of its own.
SLICE_ECO_EARLY_REGISTERS := stored_value[2127]
SLICE_ECO_LATE_REGISTERS := u_build.write_data[31]
SLICE_ECO_FINAL_HOLD_MARGIN := 12
SLICE_ECO_FINAL_HOLD_PINS := stored_value[1676]/SI
SLICE_ECO_SLEW_MARGIN := 20
SLICE_FINAL_DB       := $(SLICE_BUILD)/final.odb
SLICE_FINAL_NETLIST  := $(SLICE_BUILD)/final.v
SLICE_FINAL_GDS      := $(SLICE_BUILD)/final.gds
SLICE_VIEWS          := $(SLICE_BUILD)/views
SLICE_GDS_FILES      := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
KLAYOUT              ?= klayout
KLAYOUT_TECH         := $(PLATFORM_DIR)/KLayout/asap7.lyt
SLICE_LIBS_ss        := $(LIBS_SLOW)
SLICE_LIBS_tt        := $(LIBS_TYPICAL)
SLICE_LIBS_ff        := $(LIBS_FAST)

# ----------------------------------------------------------------------------
# Stage environment
# ----------------------------------------------------------------------------

SLICE_ENV = DESIGN_NAME=tmu_slice THREADS=$(SLICE_THREADS) \
  STAGE_DIR=$(@D) NETLIST=$(SLICE_NETLIST) CLOCK_PERIOD_PS=$(SLICE_CLOCK_PS) \
  UTILIZATION=$(SLICE_UTILIZATION) ASPECT=$(SLICE_ASPECT) \
  CORE_MARGIN=$(SLICE_CORE_MARGIN) MACRO_HALO=$(SLICE_MACRO_HALO) \
  EVEN_RANK='$(SLICE_EVEN_RANK)' ODD_RANK='$(SLICE_ODD_RANK)' \
  ECO_DENSITY=$(SLICE_ECO_DENSITY) ECO_HEIGHT=$(SLICE_ECO_HEIGHT) \
  MIN_LAYER=$(SLICE_MIN_LAYER) MAX_LAYER=$(SLICE_MAX_LAYER) \
  SUPPLY_LAYER=$(SLICE_SUPPLY_LAYER) STRAP_PITCH=$(SLICE_STRAP_PITCH) \
  M5_STRAP_PITCH=$(SLICE_M5_STRAP_PITCH) GRID_HALO=$(SLICE_GRID_HALO) \
  PLACE_DENSITY=$(SLICE_PLACE_DENSITY) SCAN_CHAINS=$(SLICE_CHAINS) \
  SDC_FUNC=$(SLICE_SDC_FUNC) SDC_SHIFT=$(SLICE_SDC_SHIFT) ASPECT_MAX=$(SLICE_ASPECT_MAX) \
  NORTH_PINS='$(SLICE_NORTH_PINS)' SOUTH_PINS='$(SLICE_SOUTH_PINS)' \
  SYNC_LIST=$(SLICE_BUILD)/synth/sync_first_stages.txt ECO_START='$(SLICE_ECO_START)' \
  CLOCK_PORT=$(SLICE_CLOCK_PORT) CLOCK_BUFFERS='$(SLICE_CLOCK_BUFFERS)' \
  CLOCK_RC_LAYER=$(SLICE_CLOCK_RC_LAYER) CLOCK_MIN_LAYER=$(SLICE_CLOCK_MIN_LAYER) \
  CTS_OPTIONS='$(SLICE_CLOCK_OPTIONS)' SRAM_CLOCK_LEVELS=$(SLICE_SRAM_CLOCK_LEVELS) \
  SETUP_MARGIN=$(SLICE_SETUP_MARGIN) HOLD_MARGIN=$(SLICE_HOLD_MARGIN) \
  ROUTE_ADJUSTMENT=$(SLICE_ROUTE_ADJUSTMENT) ROUTE_ITERATIONS=$(SLICE_ROUTE_ITERATIONS) ROUTE_MEND_ROUNDS=$(SLICE_ROUTE_MEND_ROUNDS) \
  FILL_CELLS='$(SLICE_FILL_CELLS)' ECO_HOLD_PINS='$(SLICE_ECO_HOLD_PINS)' \
  ECO_HOLD_BUFFER=$(SLICE_ECO_HOLD_BUFFER) ECO_PORT_BUFFER=$(SLICE_ECO_PORT_BUFFER) \
  ECO_CLOCK_BUFFER=$(SLICE_ECO_CLOCK_BUFFER) ECO_REPAIR_DESIGN=$(SLICE_ECO_REPAIR_DESIGN) \
  CLOCK_SLEW_SS_PS=$(SLICE_CLOCK_SLEW_SS_PS) FINAL_DB=$(SLICE_FINAL_DB) VIEWS_DIR=$(SLICE_VIEWS) \
  FINAL_NETLIST=$(SLICE_FINAL_NETLIST) ECO_EARLY_REGISTERS='$(SLICE_ECO_EARLY_REGISTERS)' ECO_LATE_REGISTERS='$(SLICE_ECO_LATE_REGISTERS)' \
  ECO_HOLD_MARGIN=$(SLICE_ECO_FINAL_HOLD_MARGIN) ECO_FINAL_HOLD_PINS='$(SLICE_ECO_FINAL_HOLD_PINS)' \
  ECO_SLEW_MARGIN=$(SLICE_ECO_SLEW_MARGIN)

slice-force:

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Each stage hashes what it reads into inputs.sha. The stamp changes only
# with that content, so an unchanged database upstream stops the rerun.

$(SLICE_BUILD)/synth/inputs.sha: slice-force
	@$(STAMP) $@ $(SLICE_DESIGN) $(SLICE_RTL) flow/common/synth.tcl flow/common/vt_share.py \
	  --value 'libs=$(LIBS_SLOW) $(SRAM_LIB) $(FLOP_LIB)' \
	  --value 'dont_use=$(DONT_USE)' --value 'clock=$(SLICE_CLOCK_PS)' \
	  --value 'abc=$(ABC_DRIVER) $(ABC_LOAD_FF)' --value 'vt=$(SLVT_SHARE_MAX)'

$(SLICE_NETLIST): $(SLICE_BUILD)/synth/inputs.sha
	$(SLICE_ENV) SYNTH_FILES='$(SLICE_RTL)' SYNTH_REPORTS=$(@D) SYNTH_NETLIST=$@ \
	  $(YOSYS) -q -l $(@D)/synth.log -c flow/common/synth.tcl
	$(PYTHON) flow/common/vt_share.py $@ > $(@D)/vt_share.txt

$(SLICE_BUILD)/floorplan/inputs.sha: $(SLICE_NETLIST) slice-force
	@$(STAMP) $@ $(SLICE_NETLIST) flow/slice/floorplan.py \
	  --value 'floorplan=$(SLICE_UTILIZATION) $(SLICE_ASPECT) $(SLICE_CORE_MARGIN) $(SLICE_MACRO_HALO) $(SLICE_ECO_DENSITY) $(SLICE_ECO_HEIGHT)' \
	  --value 'grid=$(GRID_X) $(GRID_Y) $(SITE) $(TAP_CELL) $(TAP_DISTANCE)' \
	  --value 'pins=$(PIN_LAYER_HORIZONTAL) $(PIN_LAYER_VERTICAL) $(SLICE_EVEN_RANK) $(SLICE_ODD_RANK)'

$(SLICE_BUILD)/floorplan/tmu_slice.odb: $(SLICE_BUILD)/floorplan/inputs.sha
	$(SLICE_ENV) $(OPENROAD_PYTHON) -log $(@D)/floorplan.log flow/slice/floorplan.py

$(SLICE_BUILD)/pdn/inputs.sha: $(SLICE_BUILD)/floorplan/tmu_slice.odb slice-force
	@$(STAMP) $@ $< flow/slice/pdn.tcl \
	  --value 'grid=$(SLICE_SUPPLY_LAYER) $(SLICE_STRAP_PITCH) $(SLICE_M5_STRAP_PITCH) $(SLICE_GRID_HALO) $(RAIL_WIDTH) $(RAIL_PITCH) $(SLICE_MACRO_HALO)'

$(SLICE_BUILD)/pdn/tmu_slice.odb: $(SLICE_BUILD)/pdn/inputs.sha
	$(SLICE_ENV) $(OPENROAD) -log $(@D)/pdn.log flow/slice/pdn.tcl

$(SLICE_BUILD)/place/inputs.sha: $(SLICE_BUILD)/pdn/tmu_slice.odb slice-force
	@$(STAMP) $@ $< $(SLICE_BUILD)/synth/sync_first_stages.txt $(SLICE_SDC_PIECES) \
	  flow/common/libraries.tcl \
	  flow/slice/global_place.tcl flow/common/scan.py flow/slice/place.tcl \
	  flow/common/path_summary.tcl \
	  --value 'place=$(SLICE_PLACE_DENSITY) $(SLICE_CHAINS) $(SCAN_LENGTH_MAX) $(SCAN_FLOP_MAP) $(SLICE_ECO_START)' \
	  --value 'tree=$(SCAN_TREE_FANOUT) $(SCAN_TREE_BUFFERS)'

$(SLICE_BUILD)/place/scan.odb: $(SLICE_BUILD)/place/inputs.sha
	$(SLICE_ENV) $(OPENROAD) -log $(@D)/global_place.log \
	  flow/slice/global_place.tcl
	$(SLICE_ENV) INPUT_DB=$(@D)/global.odb OUTPUT_DB=$@ CHAIN_LIST=$(@D)/chains.txt \
	  $(OPENROAD_PYTHON) -log $(@D)/scan.log flow/common/scan.py

$(SLICE_BUILD)/place/tmu_slice.odb: $(SLICE_BUILD)/place/scan.odb
	$(SLICE_ENV) $(OPENROAD) -log $(@D)/place.log flow/slice/place.tcl

$(SLICE_BUILD)/cts/inputs.sha: $(SLICE_BUILD)/place/tmu_slice.odb slice-force
	@$(STAMP) $@ $< $(SLICE_SDC_PIECES) flow/common/corners.tcl flow/common/timing_reports.tcl \
	  flow/slice/cts.tcl \
	  --value 'libs=$(LIBS_SLOW) $(LIBS_FAST) $(SRAM_LIB)' \
	  --value 'tree=$(SLICE_CLOCK_PORT) $(SLICE_CLOCK_BUFFERS) $(SLICE_CLOCK_RC_LAYER) $(SLICE_CLOCK_MIN_LAYER)' \
	  --value 'sram=$(SLICE_CLOCK_OPTIONS) $(SLICE_SRAM_CLOCK_LEVELS)' \
	  --value 'repair=$(SLICE_SETUP_MARGIN) $(SLICE_HOLD_MARGIN)'

$(SLICE_BUILD)/cts/tmu_slice.odb: $(SLICE_BUILD)/cts/inputs.sha
	$(SLICE_ENV) $(OPENROAD) -log $(@D)/cts.log flow/slice/cts.tcl

$(SLICE_BUILD)/groute/inputs.sha: $(SLICE_BUILD)/cts/tmu_slice.odb slice-force
	@$(STAMP) $@ $< $(SLICE_SDC_PIECES) flow/common/corners.tcl flow/common/timing_reports.tcl \
	  flow/slice/groute.tcl \
	  --value 'route=$(SLICE_MIN_LAYER) $(SLICE_MAX_LAYER) $(SLICE_CLOCK_MIN_LAYER) $(SLICE_ROUTE_ADJUSTMENT)' \
	  --value 'repair=$(SLICE_SETUP_MARGIN) $(SLICE_HOLD_MARGIN)'

$(SLICE_BUILD)/groute/tmu_slice.odb: $(SLICE_BUILD)/groute/inputs.sha
	$(SLICE_ENV) $(OPENROAD) -log $(@D)/groute.log flow/slice/groute.tcl

$(SLICE_BUILD)/route/inputs.sha: $(SLICE_BUILD)/groute/tmu_slice.odb slice-force
	@$(STAMP) $@ $< flow/slice/route.tcl \
	  --value 'route=$(SLICE_MIN_LAYER) $(SLICE_MAX_LAYER) $(SLICE_CLOCK_MIN_LAYER) $(SLICE_ROUTE_ITERATIONS) $(SLICE_FILL_CELLS)'

$(SLICE_BUILD)/route/tmu_slice.odb: $(SLICE_BUILD)/route/inputs.sha
	$(SLICE_ENV) $(OPENROAD) -log $(@D)/route.log flow/slice/route.tcl

$(SLICE_BUILD)/eco/inputs.sha: $(SLICE_BUILD)/route/tmu_slice.odb slice-force
	@$(STAMP) $@ $< $(SLICE_SDC_PIECES) flow/common/corners.tcl flow/slice/eco.tcl \
	  --value 'eco=$(SLICE_ECO_HOLD_PINS) $(SLICE_ECO_HOLD_BUFFER) $(SLICE_SETUP_MARGIN) $(SLICE_HOLD_MARGIN)' \
  --value 'electrical=$(SLICE_ECO_PORT_BUFFER) $(SLICE_ECO_CLOCK_BUFFER) $(SLICE_ECO_REPAIR_DESIGN) $(SLICE_CLOCK_SLEW_SS_PS)'

$(SLICE_BUILD)/eco/tmu_slice.odb: $(SLICE_BUILD)/eco/inputs.sha
	$(SLICE_ENV) $(OPENROAD) -log $(@D)/eco.log flow/slice/eco.tcl

$(SLICE_BUILD)/eco_final/inputs.sha: $(SLICE_BUILD)/eco/tmu_slice.odb slice-force
	@$(STAMP) $@ $< $(SLICE_SDC_PIECES) flow/common/corners.tcl flow/slice/eco_final.tcl \
	  --value 'eco=$(SLICE_ECO_EARLY_REGISTERS) $(SLICE_ECO_LATE_REGISTERS) $(SLICE_ECO_FINAL_HOLD_MARGIN) $(SLICE_ECO_FINAL_HOLD_PINS) $(SLICE_ECO_SLEW_MARGIN)' \
	  --value 'cells=$(SLICE_ECO_PORT_BUFFER) $(SLICE_SETUP_MARGIN) $(SLICE_ROUTE_ITERATIONS) $(SLICE_FILL_CELLS)'

$(SLICE_BUILD)/eco_final/tmu_slice.odb: $(SLICE_BUILD)/eco_final/inputs.sha
	$(SLICE_ENV) $(OPENROAD) -log $(@D)/eco_final.log flow/slice/eco_final.tcl

# The nets that the last round's route left in violation are routed again.
$(SLICE_BUILD)/mend/inputs.sha: $(SLICE_BUILD)/eco_final/tmu_slice.odb slice-force
	@$(STAMP) $@ $< flow/slice/mend.tcl flow/common/route_mend.tcl \
	  --value 'mend=$(SLICE_ROUTE_MEND_ROUNDS) $(SLICE_ROUTE_ITERATIONS) $(SLICE_FILL_CELLS)'

$(SLICE_BUILD)/mend/tmu_slice.odb: $(SLICE_BUILD)/mend/inputs.sha
	$(SLICE_ENV) $(OPENROAD) -log $(@D)/mend.log flow/slice/mend.tcl

$(SLICE_BUILD)/stamps/finish.sha: slice-force
	@$(STAMP) $@ flow/slice/finish.tcl

$(SLICE_FINAL_DB): $(SLICE_BUILD)/mend/tmu_slice.odb $(SLICE_BUILD)/stamps/finish.sha
	mkdir -p $(SLICE_BUILD)/finish
	$(SLICE_ENV) STAGE_DIR=$(SLICE_BUILD)/finish $(OPENROAD) \
	  -log $(SLICE_BUILD)/finish/finish.log flow/slice/finish.tcl

$(SLICE_BUILD)/stamps/gds.sha: slice-force
	@$(STAMP) $@ flow/common/stream_gds.py

$(SLICE_FINAL_GDS): $(SLICE_FINAL_DB) $(SLICE_BUILD)/stamps/gds.sha
	$(KLAYOUT) -zz -rd design=tmu_slice -rd tech_file=$(KLAYOUT_TECH) \
	  -rd lef_files='$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)' \
	  -rd def_file=$(SLICE_BUILD)/finish/tmu_slice.def -rd gds_files='$(SLICE_GDS_FILES)' \
	  -rd black_boxes='$(SRAM_MASTER)' -rd out_file=$@ \
	  -r flow/common/stream_gds.py > $(SLICE_BUILD)/finish/stream.log 2>&1 || \
	  { tail -20 $(SLICE_BUILD)/finish/stream.log; exit 1; }

$(SLICE_BUILD)/stamps/picture.sha: slice-force
	@$(STAMP) $@ flow/common/layout_image.py

$(SLICE_BUILD)/slice.png: $(SLICE_FINAL_GDS) $(SLICE_BUILD)/stamps/picture.sha
	$(KLAYOUT) -zz -rd gds_file=$< -rd layer_properties=$(PLATFORM_DIR)/KLayout/asap7.lyp \
	  -rd width=600 -rd out_file=$@ -r flow/common/layout_image.py

$(SLICE_BUILD)/stamps/views.sha: slice-force
	@$(STAMP) $@ $(SLICE_SDC_PIECES) flow/slice/views.tcl

$(SLICE_VIEWS)/tmu_slice_%.lib: $(SLICE_FINAL_DB) $(SLICE_BUILD)/stamps/views.sha
	mkdir -p $(@D)
	$(SLICE_ENV) VIEW_CORNER=$* VIEW_LIBS='$(SLICE_LIBS_$*)' $(OPENROAD) \
	  -log $(@D)/views_$*.log flow/slice/views.tcl

$(SLICE_BUILD)/stamps/abstract.sha: slice-force
	@$(STAMP) $@ flow/slice/abstract.tcl flow/slice/abstract_lef.py

$(SLICE_VIEWS)/tmu_slice.lef: $(SLICE_FINAL_DB) $(SLICE_BUILD)/stamps/abstract.sha
	mkdir -p $(@D)
	$(SLICE_ENV) $(OPENROAD) -log $(@D)/abstract.log flow/slice/abstract.tcl
	$(PYTHON) flow/slice/abstract_lef.py $(@D)/tmu_slice_raw.lef $@

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

slice-synth: $(SLICE_NETLIST)
slice-floorplan: $(SLICE_BUILD)/floorplan/tmu_slice.odb
slice-pdn: $(SLICE_BUILD)/pdn/tmu_slice.odb
slice-place: $(SLICE_BUILD)/place/tmu_slice.odb
slice-cts: $(SLICE_BUILD)/cts/tmu_slice.odb
slice-groute: $(SLICE_BUILD)/groute/tmu_slice.odb
slice-route: $(SLICE_BUILD)/route/tmu_slice.odb
slice-eco: $(SLICE_BUILD)/mend/tmu_slice.odb
slice-gds: $(SLICE_FINAL_GDS) $(SLICE_BUILD)/slice.png
slice-views: $(SLICE_VIEWS)/tmu_slice.lef $(foreach corner,ss tt ff,$(SLICE_VIEWS)/tmu_slice_$(corner).lib)

# A sign-off run is redone only when what it reads has changed, and only a
# run that ends PASS or OPEN (exit status 0) leaves its stamp.
SLICE_SIGNOFF_JOBS   := 4
SLICE_SIGNOFF_READS   = $(SLICE_DESIGN) $(SLICE_RTL) $(wildcard tb/*.sv tb/models/*.v) \
                        $(SLICE_NETLIST) $(SLICE_FINAL_DB) $(SLICE_FINAL_GDS) \
                        $(SLICE_SDC_PIECES) constraints/func_scan_off.sdc \
                        $(wildcard signoff/tmu_slice.toml signoff/tmu_slice.limits.toml signoff/pending)

$(SLICE_BUILD)/signoff-inputs.sha: $(SLICE_FINAL_GDS) $(SLICE_FINAL_DB) top-force
	@$(STAMP) $@ $(SLICE_SIGNOFF_READS)

$(SLICE_BUILD)/signoff.done: $(SLICE_BUILD)/signoff-inputs.sha
	rm -f $@
	$(SIGNOFF) run signoff/tmu_slice.toml -j $(SLICE_SIGNOFF_JOBS) --out $(SLICE_BUILD)/signoff
	touch $@

slice-signoff: slice-gds slice-views $(SLICE_BUILD)/signoff.done

slice-ci: $(SLICE_BUILD)/place/scan.odb
	$(SLICE_ENV) INPUT_DB=$< SDC=$(SLICE_SDC_FUNC) $(OPENROAD) \
	  -log $(SLICE_BUILD)/place/ci_func.log flow/slice/ci_checks.tcl
	$(SLICE_ENV) INPUT_DB=$< SDC=$(SLICE_SDC_SHIFT) $(OPENROAD) \
	  -log $(SLICE_BUILD)/place/ci_shift.log flow/slice/ci_checks.tcl
	$(SLICE_ENV) $(OPENROAD_PYTHON) flow/checks/check_slice_floorplan.py \
	  $(SLICE_BUILD)/floorplan/tmu_slice.odb $< $(SLICE_BUILD)/place/chains.txt

slice-check: $(SLICE_BUILD)/place/tmu_slice.odb
	$(SLICE_ENV) $(OPENROAD_PYTHON) flow/checks/check_slice_floorplan.py \
	  $(SLICE_BUILD)/floorplan/tmu_slice.odb $< $(SLICE_BUILD)/place/chains.txt

slice-early: $(SLICE_BUILD)/place/tmu_slice.odb
	signoff run signoff/tmu_slice.toml --early $< --out $(SLICE_BUILD)/signoff-early
