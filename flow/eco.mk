# ============================================================================
# eco.mk
# Sign-extension ECO on the signed-off routed slice
# ============================================================================

include flow/settings.mk

.PHONY: eco-slice-synth eco-slice eco-slice-gds eco-slice-views eco-slice-signoff \
        eco-slice-scan-shift eco-slice-check-planted eco-top-gds eco-top-views eco-top-signoff

ECO_SLICE_BUILD      := build/eco/slice
ECO_SLICE_DESIGN     := designs/tmu_slice_eco.json
ECO_SLICE_RTL         = $(shell $(DESIGN_FILES) $(ECO_SLICE_DESIGN))
ECO_SLICE_THREADS    := 4

# The frozen slice is read only. Its files stand here as plain inputs and no
# rule of this file rebuilds them.
ECO_FROZEN_DB        := $(SLICE_FINAL_DB)
ECO_FROZEN_NETLIST   := $(SLICE_NETLIST)
ECO_FROZEN_CHAINS    := $(SLICE_BUILD)/place/chains.txt

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

ECO_SLICE_NETLIST    := $(ECO_SLICE_BUILD)/synth/tmu_slice.v

# ----------------------------------------------------------------------------
# Patch, placement and routing
# ----------------------------------------------------------------------------

ECO_SLICE_PREFIX     := eco_sign_
ECO_SLICE_PATTERNS   := 4096
ECO_SLICE_SCAN_AFTER := masked[31]
# Untouched wiring within this distance of a touched net's guides stands as
# obstructions in the route of the touched nets
ECO_SLICE_ROUTE_MARGIN_UM := 1.0
# Largest window of the touched nets' route, as a share of the die, and the
# room around their guides, which takes in their cells
ECO_SLICE_ROUTE_WINDOW := 0.5
ECO_SLICE_ROUTE_HALO_UM := 6.0
# The router's sixth pass, on stubborn tiles, took one window from 5.4 to
# 15.7 GB, so each window stops after five passes.
ECO_SLICE_ROUTE_PASSES := 5

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

ECO_SLICE_SETUP_MARGIN := 0
# Hold is repaired to 1 ps over, since the new buffers' nets are timed
# without wires until the route: 9 buffers, against 32 at 4 ps.
ECO_SLICE_HOLD_MARGIN := 1
# Buffer beside a frozen driver whose net gained the patch's loads
ECO_SLICE_SLEW_BUFFER := BUFx4_ASAP7_75t_L

# Threads of the whole route that ends the ECO
ECO_SLICE_REROUTE_THREADS := 4
# Last pass of that route (passes 0 to 7, the last the first on stubborn
# tiles). The router keeps the clock nets' wires as fixed, since they have
# no guides, and reads about 60 spacing violations on them that it cannot
# mend: run 051c held 62 from its fifth pass into its seventh, and run
# 051d ended at 59 (peak 35 GB in the seventh). Sign-off's routing check
# judges the layout.
ECO_SLICE_REROUTE_ITERATIONS := 7
# Scan link that the whole route shortened below hold (run 051d), buffered
# before the route
ECO_SLICE_REROUTE_HOLD_PINS := g_extractor[1].u_extractor.window[56]/SI
ECO_SLICE_HOLD_BUFFER       := BUFx2_ASAP7_75t_L

# Held nets with shapes this close to a violation of the last route are
# routed again with the nets in violation
ECO_SLICE_RELEASE_HALO_UM := 0.2
# The router numbers its passes from zero, so a round's windows stop before
# the stubborn-tile pass, which took a repair window from 7.2 to 15.6 GB.
# What is left goes to the next round.
ECO_SLICE_REPAIR_ROUTE_PASSES := 4
# Violations of held wiring that the windows' router does not report, listed
# a line each as sign-off's routing check writes them, for the third round.
# Run 050c gave it run 050b's 24 spacing lines, and the rounds traded them
# for 6 shorts with held M3 and M4 wires, so run 050 leaves it empty.
ECO_SLICE_LISTED_VIOLATIONS :=

# ----------------------------------------------------------------------------
# Final database, GDS and views
# ----------------------------------------------------------------------------

ECO_SLICE_FINAL_DB   := $(ECO_SLICE_BUILD)/final.odb
ECO_SLICE_FINAL_NETLIST := $(ECO_SLICE_BUILD)/final.v
ECO_SLICE_FINAL_GDS  := $(ECO_SLICE_BUILD)/final.gds
ECO_SLICE_VIEWS      := $(ECO_SLICE_BUILD)/views

# ----------------------------------------------------------------------------
# Stage environment
# ----------------------------------------------------------------------------

ECO_SLICE_ENV = $(SLICE_ENV) THREADS=$(ECO_SLICE_THREADS) STAGE_DIR=$(@D) \
  NETLIST=$(ECO_SLICE_NETLIST) FROZEN_DB=$(ECO_FROZEN_DB) FROZEN_NETLIST=$(ECO_FROZEN_NETLIST) \
  FROZEN_CHAINS=$(ECO_FROZEN_CHAINS) ECO_NETLIST=$(ECO_SLICE_NETLIST) ECO_PREFIX=$(ECO_SLICE_PREFIX) \
  ECO_PATTERNS=$(ECO_SLICE_PATTERNS) ECO_SCAN_AFTER='$(ECO_SLICE_SCAN_AFTER)' PLAN_DIR=$(ECO_SLICE_BUILD)/plan \
  SYNC_LIST=$(ECO_SLICE_BUILD)/synth/sync_first_stages.txt FINAL_DB=$(ECO_SLICE_FINAL_DB) \
  FINAL_NETLIST=$(ECO_SLICE_FINAL_NETLIST) VIEWS_DIR=$(ECO_SLICE_VIEWS)

# The touched nets' route, one session a step
ECO_ROUTE = $(ECO_SLICE_ENV) ROUTE_THREADS=$(ECO_SLICE_THREADS) PATCHED_DB=$(@D)/patched.odb \
  TOUCHED_NETS=$(@D)/touched_nets.txt OUTPUT_DB=$(@D)/spliced.odb \
  ECO_ROUTE_WINDOW=$(ECO_SLICE_ROUTE_WINDOW) ECO_ROUTE_HALO_UM=$(ECO_SLICE_ROUTE_HALO_UM) \
  ECO_ROUTE_MARGIN_UM=$(ECO_SLICE_ROUTE_MARGIN_UM) ECO_ROUTE_PASSES=$(or $(ECO_ROUND_PASSES),$(ECO_SLICE_ROUTE_PASSES)) \
  $(OPENROAD_PYTHON) flow/common/window_route.py

eco-force:

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# The sources are copied and patched again on every call, and the stamp
# stops the synthesis unless their content changed.
$(ECO_SLICE_BUILD)/synth/inputs.sha: eco-sources eco-force
	@$(STAMP) $@ $(ECO_SLICE_DESIGN) $(ECO_SLICE_RTL) flow/common/synth.tcl flow/common/vt_share.py \
	  --value 'libs=$(LIBS_SLOW) $(SRAM_LIB) $(FLOP_LIB)' \
	  --value 'dont_use=$(DONT_USE)' --value 'clock=$(SLICE_CLOCK_PS)' \
	  --value 'abc=$(ABC_DRIVER) $(ABC_LOAD_FF)' --value 'vt=$(SLVT_SHARE_MAX)'

$(ECO_SLICE_NETLIST): $(ECO_SLICE_BUILD)/synth/inputs.sha
	$(ECO_SLICE_ENV) SYNTH_FILES='$(ECO_SLICE_RTL)' SYNTH_REPORTS=$(@D) SYNTH_NETLIST=$@ \
	  $(YOSYS) -q -l $(@D)/synth.log -c flow/common/synth.tcl
	$(PYTHON) flow/common/vt_share.py $@ > $(@D)/vt_share.txt

$(ECO_SLICE_BUILD)/plan/inputs.sha: $(ECO_SLICE_NETLIST) eco-force
	@$(STAMP) $@ $(ECO_FROZEN_DB) $(ECO_FROZEN_NETLIST) $(ECO_FROZEN_CHAINS) $(ECO_SLICE_NETLIST) \
	  flow/eco/slice_plan.py \
	  --value 'libs=$(LIBS_SLOW)' --value 'scan=$(SCAN_FLOP_MAP) $(SCAN_LENGTH_MAX)' \
	  --value 'plan=$(ECO_SLICE_PREFIX) $(ECO_SLICE_PATTERNS) $(ECO_SLICE_SCAN_AFTER)'

$(ECO_SLICE_BUILD)/plan/edits.tcl: $(ECO_SLICE_BUILD)/plan/inputs.sha
	$(ECO_SLICE_ENV) $(OPENROAD_PYTHON) -log $(@D)/plan.log flow/eco/slice_plan.py

$(ECO_SLICE_BUILD)/route/inputs.sha: $(ECO_SLICE_BUILD)/plan/edits.tcl eco-force
	@$(STAMP) $@ $(ECO_FROZEN_DB) $< $(ECO_SLICE_BUILD)/plan/patch.txt $(SLICE_SDC_PIECES) \
	  flow/common/corners.tcl flow/eco/slice_eco.tcl flow/common/window_route.py flow/eco/slice_fill.tcl \
	  --value 'route=$(SLICE_MIN_LAYER) $(SLICE_MAX_LAYER) $(SLICE_CLOCK_MIN_LAYER) $(SLICE_ROUTE_ITERATIONS) $(SLICE_FILL_CELLS) $(ECO_SLICE_ROUTE_MARGIN_UM) $(ECO_SLICE_ROUTE_WINDOW) $(ECO_SLICE_ROUTE_HALO_UM) $(ECO_SLICE_ROUTE_PASSES)'

$(ECO_SLICE_BUILD)/route/tmu_slice.odb: $(ECO_SLICE_BUILD)/route/inputs.sha
	$(ECO_SLICE_ENV) $(OPENROAD) -log $(@D)/eco.log flow/eco/slice_eco.tcl
	$(ECO_ROUTE) windows
	for window in $$(awk '$$1 == "window" {print $$2}' $(@D)/windows.txt); do \
	  $(ECO_ROUTE) route --window $$window || exit 1; \
	done
	$(ECO_ROUTE) splice
	$(ECO_SLICE_ENV) SPLICED_DB=$(@D)/spliced.odb $(OPENROAD) -log $(@D)/fill.log flow/eco/slice_fill.tcl

# A repair round: the nets that the last route left in violation and the
# held nets beside them are released, timing and slew are repaired, and the
# touched nets are routed in windows. Arguments: the routed database and
# the violation reports of its route.
define ECO_REPAIR_ROUND
	rm -f $(@D)/patched.odb $(@D)/windows.txt $(@D)/route_drc_*.rpt $(@D)/window_*.odb
	$(OPENROAD_PYTHON) flow/eco/slice_release.py $(1) $(@D)/release_nets.txt $(wildcard $(2)) \
	  --halo-um $(ECO_SLICE_RELEASE_HALO_UM) $(foreach file,$(3),--listed $(file))
	$(ECO_SLICE_ENV) TIMING_DB=$(1) TIMING_DIR=$(@D)/timing $(OPENROAD) -log $(@D)/timing.log \
	  flow/eco/slice_timing.tcl
	$(ECO_SLICE_ENV) ROUTED_DB=$(1) ROUTED_SPEF=$(@D)/timing/extracted.spef RELEASE_NETS=$(@D)/release_nets.txt \
	  ECO_SETUP_MARGIN=$(ECO_SLICE_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_SLICE_HOLD_MARGIN) \
	  ECO_SLEW_BUFFER=$(ECO_SLICE_SLEW_BUFFER) \
	  $(OPENROAD) -log $(@D)/repair.log flow/eco/slice_repair.tcl
	if [ -f $(@D)/patched.odb ]; then \
	  $(ECO_ROUTE) windows && \
	  for window in $$(awk '$$1 == "window" {print $$2}' $(@D)/windows.txt); do \
	    $(ECO_ROUTE) route --window $$window || exit 1; \
	  done && \
	  $(ECO_ROUTE) splice && \
	  $(ECO_SLICE_ENV) SPLICED_DB=$(@D)/spliced.odb $(OPENROAD) -log $(@D)/fill.log \
	    flow/eco/slice_fill.tcl; \
	fi
	test -f $@
	cat $(@D)/route_drc_*.rpt 2>/dev/null | grep -c "^violation type" | \
	  sed 's|^|$(@D): router violations left |' || true
endef

ECO_REPAIR_INPUTS = $(SLICE_SDC_PIECES) flow/common/corners.tcl flow/eco/slice_repair.tcl flow/eco/slice_timing.tcl \
  flow/eco/slice_release.py flow/common/window_route.py flow/eco/slice_fill.tcl \
  --value 'repair=$(ECO_SLICE_SETUP_MARGIN) $(ECO_SLICE_HOLD_MARGIN) $(ECO_SLICE_SLEW_BUFFER) $(ECO_SLICE_RELEASE_HALO_UM) $(ECO_SLICE_REPAIR_ROUTE_PASSES)' \
  --value 'route=$(SLICE_ROUTE_ITERATIONS) $(SLICE_FILL_CELLS) $(ECO_SLICE_ROUTE_MARGIN_UM) $(ECO_SLICE_ROUTE_WINDOW) $(ECO_SLICE_ROUTE_HALO_UM) $(ECO_SLICE_ROUTE_PASSES)'

$(ECO_SLICE_BUILD)/repair/inputs.sha: $(ECO_SLICE_BUILD)/route/tmu_slice.odb eco-force
	@$(STAMP) $@ $< $(wildcard $(ECO_SLICE_BUILD)/route/route_drc_*.rpt) $(ECO_REPAIR_INPUTS)

$(ECO_SLICE_BUILD)/repair/tmu_slice.odb: $(ECO_SLICE_BUILD)/repair/inputs.sha
	$(call ECO_REPAIR_ROUND,$(ECO_SLICE_BUILD)/route/tmu_slice.odb,$(ECO_SLICE_BUILD)/route/route_drc_*.rpt)

# Three more rounds take what the last round's route left. A round with no
# violation to take leaves its database unchanged.
$(ECO_SLICE_BUILD)/mend/inputs.sha: $(ECO_SLICE_BUILD)/repair/tmu_slice.odb eco-force
	@$(STAMP) $@ $< $(wildcard $(ECO_SLICE_BUILD)/repair/route_drc_*.rpt) $(ECO_REPAIR_INPUTS)

$(ECO_SLICE_BUILD)/mend/tmu_slice.odb: $(ECO_SLICE_BUILD)/mend/inputs.sha
	$(call ECO_REPAIR_ROUND,$(ECO_SLICE_BUILD)/repair/tmu_slice.odb,$(ECO_SLICE_BUILD)/repair/route_drc_*.rpt)

$(ECO_SLICE_BUILD)/mend2/inputs.sha: $(ECO_SLICE_BUILD)/mend/tmu_slice.odb eco-force
	@$(STAMP) $@ $< $(wildcard $(ECO_SLICE_BUILD)/mend/route_drc_*.rpt) $(ECO_SLICE_LISTED_VIOLATIONS) \
	  $(ECO_REPAIR_INPUTS)

$(ECO_SLICE_BUILD)/mend2/tmu_slice.odb: $(ECO_SLICE_BUILD)/mend2/inputs.sha
	$(call ECO_REPAIR_ROUND,$(ECO_SLICE_BUILD)/mend/tmu_slice.odb,$(ECO_SLICE_BUILD)/mend/route_drc_*.rpt,$(ECO_SLICE_LISTED_VIOLATIONS))

$(ECO_SLICE_BUILD)/mend3/inputs.sha: $(ECO_SLICE_BUILD)/mend2/tmu_slice.odb eco-force
	@$(STAMP) $@ $< $(wildcard $(ECO_SLICE_BUILD)/mend2/route_drc_*.rpt) $(ECO_REPAIR_INPUTS)

$(ECO_SLICE_BUILD)/mend3/tmu_slice.odb: $(ECO_SLICE_BUILD)/mend3/inputs.sha
	$(call ECO_REPAIR_ROUND,$(ECO_SLICE_BUILD)/mend2/tmu_slice.odb,$(ECO_SLICE_BUILD)/mend2/route_drc_*.rpt)

$(foreach round,repair mend mend2 mend3,$(ECO_SLICE_BUILD)/$(round)/tmu_slice.odb): \
  ECO_ROUND_PASSES := $(ECO_SLICE_REPAIR_ROUTE_PASSES)

# The rounds' repaired placement is routed again whole, so that every wire
# is judged against every other (slice_reroute.tcl gives the reason).
$(ECO_SLICE_BUILD)/reroute/inputs.sha: $(ECO_SLICE_BUILD)/mend3/tmu_slice.odb eco-force
	@$(STAMP) $@ $< flow/eco/slice_reroute.tcl flow/common/corners.tcl \
	  --value 'route=$(SLICE_MIN_LAYER) $(SLICE_MAX_LAYER) $(SLICE_CLOCK_MIN_LAYER) $(SLICE_ROUTE_ADJUSTMENT) $(ECO_SLICE_REROUTE_ITERATIONS) $(SLICE_FILL_CELLS) $(ECO_SLICE_REROUTE_THREADS)' \
	  --value 'hold=$(ECO_SLICE_REROUTE_HOLD_PINS) $(ECO_SLICE_HOLD_BUFFER)'

$(ECO_SLICE_BUILD)/reroute/tmu_slice.odb: $(ECO_SLICE_BUILD)/reroute/inputs.sha
	$(ECO_SLICE_ENV) THREADS=$(ECO_SLICE_REROUTE_THREADS) ROUTE_ITERATIONS=$(ECO_SLICE_REROUTE_ITERATIONS) \
	  HOLD_PINS='$(ECO_SLICE_REROUTE_HOLD_PINS)' HOLD_BUFFER=$(ECO_SLICE_HOLD_BUFFER) \
	  INPUT_DB=$(ECO_SLICE_BUILD)/mend3/tmu_slice.odb \
	  $(OPENROAD) -log $(@D)/reroute.log flow/eco/slice_reroute.tcl
	grep -c "^violation type" $(@D)/route_drc.rpt | sed 's|^|$(@D): router violations left |' || true

# The check against the frozen slice runs before the final database stands,
# so a changed outline, pin or macro leaves no final database behind.
$(ECO_SLICE_BUILD)/stamps/finish.sha: eco-force
	@$(STAMP) $@ flow/eco/slice_finish.tcl flow/eco/slice_check.py

$(ECO_SLICE_FINAL_DB): $(ECO_SLICE_BUILD)/reroute/tmu_slice.odb $(ECO_SLICE_BUILD)/stamps/finish.sha
	mkdir -p $(ECO_SLICE_BUILD)/finish
	$(ECO_SLICE_ENV) STAGE_DIR=$(ECO_SLICE_BUILD)/finish FINAL_DB=$(ECO_SLICE_BUILD)/finish/tmu_slice.odb \
	  INPUT_DB=$< $(OPENROAD) -log $(ECO_SLICE_BUILD)/finish/finish.log flow/eco/slice_finish.tcl
	$(OPENROAD_PYTHON) flow/eco/slice_check.py $(ECO_FROZEN_DB) $(ECO_SLICE_BUILD)/finish/tmu_slice.odb \
	  --changes $(ECO_SLICE_BUILD)/changes.txt
	cp $(ECO_SLICE_BUILD)/finish/tmu_slice.odb $@

# Extracted timing at SS and FF, of the ECO slice and of the frozen one
$(ECO_SLICE_BUILD)/stamps/timing.sha: eco-force
	@$(STAMP) $@ $(SLICE_SDC_PIECES) flow/eco/slice_timing.tcl

$(ECO_SLICE_BUILD)/timing/summary.txt: $(ECO_SLICE_FINAL_DB) $(ECO_SLICE_BUILD)/stamps/timing.sha
	mkdir -p $(@D)
	$(ECO_SLICE_ENV) TIMING_DB=$< TIMING_DIR=$(@D) $(OPENROAD) -log $(@D)/timing.log flow/eco/slice_timing.tcl

$(ECO_SLICE_BUILD)/frozen_timing/inputs.sha: $(ECO_SLICE_BUILD)/plan/edits.tcl eco-force
	@$(STAMP) $@ $(ECO_FROZEN_DB) $(ECO_SLICE_BUILD)/plan/patch.txt $(SLICE_SDC_PIECES) flow/eco/slice_timing.tcl

$(ECO_SLICE_BUILD)/frozen_timing/summary.txt: $(ECO_SLICE_BUILD)/frozen_timing/inputs.sha
	$(ECO_SLICE_ENV) TIMING_DB=$(ECO_FROZEN_DB) TIMING_DIR=$(@D) $(OPENROAD) -log $(@D)/timing.log \
	  flow/eco/slice_timing.tcl

$(ECO_SLICE_BUILD)/stamps/gds.sha: eco-force
	@$(STAMP) $@ flow/common/stream_gds.py

$(ECO_SLICE_FINAL_GDS): $(ECO_SLICE_FINAL_DB) $(ECO_SLICE_BUILD)/stamps/gds.sha
	$(KLAYOUT) -zz -rd design=tmu_slice -rd tech_file=$(KLAYOUT_TECH) \
	  -rd lef_files='$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)' \
	  -rd def_file=$(ECO_SLICE_BUILD)/finish/tmu_slice.def -rd gds_files='$(SLICE_GDS_FILES)' \
	  -rd black_boxes='$(SRAM_MASTER)' -rd out_file=$@ \
	  -r flow/common/stream_gds.py > $(ECO_SLICE_BUILD)/finish/stream.log 2>&1 || \
	  { tail -20 $(ECO_SLICE_BUILD)/finish/stream.log; exit 1; }

$(ECO_SLICE_BUILD)/stamps/views.sha: eco-force
	@$(STAMP) $@ $(SLICE_SDC_PIECES) flow/slice/views.tcl

$(ECO_SLICE_VIEWS)/tmu_slice_%.lib: $(ECO_SLICE_FINAL_DB) $(ECO_SLICE_BUILD)/stamps/views.sha
	mkdir -p $(@D)
	$(ECO_SLICE_ENV) VIEW_CORNER=$* VIEW_LIBS='$(SLICE_LIBS_$*)' $(OPENROAD) \
	  -log $(@D)/views_$*.log flow/slice/views.tcl

$(ECO_SLICE_BUILD)/stamps/abstract.sha: eco-force
	@$(STAMP) $@ flow/slice/abstract.tcl flow/slice/abstract_lef.py

$(ECO_SLICE_VIEWS)/tmu_slice.lef: $(ECO_SLICE_FINAL_DB) $(ECO_SLICE_BUILD)/stamps/abstract.sha
	mkdir -p $(@D)
	$(ECO_SLICE_ENV) $(OPENROAD) -log $(@D)/abstract.log flow/slice/abstract.tcl
	$(PYTHON) flow/slice/abstract_lef.py $(@D)/tmu_slice_raw.lef $@

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

eco-slice-synth: $(ECO_SLICE_NETLIST)
eco-slice-route: $(ECO_SLICE_BUILD)/route/tmu_slice.odb
eco-slice: $(ECO_SLICE_FINAL_DB) $(ECO_SLICE_BUILD)/timing/summary.txt \
  $(ECO_SLICE_BUILD)/frozen_timing/summary.txt
eco-slice-gds: $(ECO_SLICE_FINAL_GDS)
eco-slice-views: $(ECO_SLICE_VIEWS)/tmu_slice.lef \
  $(foreach corner,ss tt ff,$(ECO_SLICE_VIEWS)/tmu_slice_$(corner).lib)

# A sign-off run is redone only when what it reads has changed, and only a
# run that ends PASS or OPEN (exit status 0) leaves its stamp.
ECO_SLICE_SIGNOFF_READS = $(ECO_SLICE_DESIGN) $(ECO_SLICE_NETLIST) $(ECO_SLICE_FINAL_DB) $(ECO_SLICE_FINAL_GDS) \
                        $(SLICE_SDC_PIECES) constraints/func_scan_off.sdc $(SLICE_FINAL_DB) \
                        $(shell find $(ECO_SRC) -type f 2> /dev/null | sort) \
                        $(wildcard signoff/tmu_slice_eco.toml signoff/tmu_slice.limits.toml signoff/pending)

$(ECO_SLICE_BUILD)/signoff-inputs.sha: $(ECO_SLICE_FINAL_GDS) $(ECO_SLICE_FINAL_DB) eco-force
	@$(STAMP) $@ $(ECO_SLICE_SIGNOFF_READS)

$(ECO_SLICE_BUILD)/signoff.done: $(ECO_SLICE_BUILD)/signoff-inputs.sha
	rm -f $@
	$(SIGNOFF) run signoff/tmu_slice_eco.toml -j $(ECO_SLICE_THREADS) --out $(ECO_SLICE_BUILD)/signoff
	touch $@

eco-slice-signoff: eco-slice eco-slice-gds eco-slice-views $(ECO_SLICE_BUILD)/signoff.done

# Each planted database must fail the check against the frozen slice.
eco-slice-check-planted: $(ECO_SLICE_FINAL_DB)
	mkdir -p $(ECO_SLICE_BUILD)/planted
	for plant in outline pin macro cell; do \
	  ! $(OPENROAD_PYTHON) flow/eco/slice_check.py $(ECO_FROZEN_DB) $< --plant $$plant \
	    > $(ECO_SLICE_BUILD)/planted/$$plant.log 2>&1 || exit 1; \
	  grep "^FAIL $$plant" $(ECO_SLICE_BUILD)/planted/$$plant.log || exit 1; \
	done

# The shift runs through the ECO's final netlist with its own chain list.
ECO_SLICE_SCAN = $(PYTHON) scripts/scan_shift.py --netlist $(ECO_SLICE_FINAL_NETLIST) --top tmu_slice \
  --chains $(ECO_SLICE_BUILD)/plan/chains.txt --clocks clk --models tb/models/fakeram_256x64.v

eco-slice-scan-shift: $(ECO_SLICE_FINAL_DB)
	$(ECO_SLICE_SCAN) --out build/eco/scan/slice
	! $(ECO_SLICE_SCAN) --out build/eco/scan/slice-planted --break-chain 0

# ----------------------------------------------------------------------------
# The top with the ECO slice
# ----------------------------------------------------------------------------

# The top's own layout stays as signed: its database, netlist and SPEF are
# read as they are. Its GDS takes the ECO slice's, and its timing views the
# ECO slice's, each corner in a session of its own.
ECO_TOP_BUILD        := build/eco/top
ECO_TOP_GDS          := $(ECO_TOP_BUILD)/tmu.gds
ECO_TOP_VIEWS        := $(ECO_TOP_BUILD)/views
ECO_TOP_DB           := $(ECO_TOP_BUILD)/tmu.odb

# The ECO slice's abstract is the frozen slice's byte for byte (outline,
# pins and obstructions), which cmp checks, so the top's database takes the
# ECO slice as it stands: the ECO top's database is a copy of the frozen
# top's, which sign-off's [frozen] table compares with its start.
$(ECO_TOP_DB): $(TOP_FINAL_DB) $(ECO_SLICE_VIEWS)/tmu_slice.lef $(TOP_SLICE_LEF)
	mkdir -p $(@D)
	cmp $(TOP_SLICE_LEF) $(ECO_SLICE_VIEWS)/tmu_slice.lef
	cp $(TOP_FINAL_DB) $@

$(ECO_SLICE_BUILD)/stamps/top_gds.sha: eco-force
	@$(STAMP) $@ flow/common/stream_gds.py

$(ECO_TOP_GDS): $(TOP_FINAL_DB) $(ECO_SLICE_FINAL_GDS) $(ECO_SLICE_VIEWS)/tmu_slice.lef $(ECO_SLICE_BUILD)/stamps/top_gds.sha
	mkdir -p $(@D)
	$(KLAYOUT) -zz -rd design=tmu -rd tech_file=$(KLAYOUT_TECH) \
	  -rd lef_files='$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(ECO_SLICE_VIEWS)/tmu_slice.lef' \
	  -rd def_file=$(TOP_BUILD)/finish/tmu.def -rd gds_files='$(SLICE_GDS_FILES) $(ECO_SLICE_FINAL_GDS)' \
	  -rd black_boxes='$(SRAM_MASTER)' -rd out_file=$@ \
	  -r flow/common/stream_gds.py > $(@D)/stream.log 2>&1 || \
	  { tail -20 $(@D)/stream.log; exit 1; }

$(ECO_SLICE_BUILD)/stamps/top_views.sha: eco-force
	@$(STAMP) $@ $(TOP_SDC_PIECES) flow/top/views.tcl

$(ECO_TOP_VIEWS)/tmu_%.lib: $(TOP_FINAL_DB) $(ECO_SLICE_VIEWS)/tmu_slice_%.lib $(ECO_SLICE_BUILD)/stamps/top_views.sha
	mkdir -p $(@D)
	$(TOP_ENV) VIEW_CORNER=$* VIEW_LIBS='$(TOP_LIBS_$*)' VIEW_SLICE_LIB=$(ECO_SLICE_VIEWS)/tmu_slice_$*.lib \
	  VIEWS_DIR=$(@D) $(OPENROAD) -log $(@D)/views_$*.log flow/top/views.tcl

ECO_TOP_SIGNOFF_READS = designs/tmu_eco.json $(TOP_NETLIST) $(TOP_FINAL_DB) $(ECO_TOP_DB) $(ECO_TOP_GDS) \
                        $(ECO_SLICE_FINAL_GDS) $(ECO_SLICE_VIEWS)/tmu_slice.lef \
                        $(foreach corner,ss tt ff,$(ECO_SLICE_VIEWS)/tmu_slice_$(corner).lib) \
                        $(ECO_SLICE_BUILD)/signoff/report.json $(TOP_SDC_PIECES) constraints/tmu_shift.sdc \
                        constraints/func_scan_off.sdc constraints/tmu_func_scan_ports.sdc \
                        $(shell find $(ECO_SRC) -type f 2> /dev/null | sort) \
                        $(wildcard signoff/tmu_eco.toml signoff/tmu_common.toml signoff/tmu.limits.toml signoff/pending)

$(ECO_TOP_BUILD)/signoff-inputs.sha: $(ECO_TOP_GDS) $(ECO_SLICE_BUILD)/signoff.done eco-force
	@$(STAMP) $@ $(ECO_TOP_SIGNOFF_READS)

$(ECO_TOP_BUILD)/signoff.done: $(ECO_TOP_BUILD)/signoff-inputs.sha
	rm -f $@
	$(SIGNOFF) run signoff/tmu_eco.toml -j $(TOP_SIGNOFF_JOBS) --out $(ECO_TOP_BUILD)/signoff
	touch $@

eco-top-gds: $(ECO_TOP_DB) $(ECO_TOP_GDS)
eco-top-views: $(foreach corner,ss tt ff,$(ECO_TOP_VIEWS)/tmu_$(corner).lib)
eco-top-signoff: eco-slice-signoff eco-top-gds $(ECO_TOP_BUILD)/signoff.done
