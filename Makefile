# ============================================================================
# Makefile
# Preshow-TMU build, flow and sign-off entry points
# ============================================================================

SHELL       := /bin/bash
.DEFAULT_GOAL := all

PYTHON      ?= python3
SIGNOFF     ?= signoff

# ----------------------------------------------------------------------------
# Flow stages of both levels
# ----------------------------------------------------------------------------

include flow/settings.mk
include flow/slice.mk
include flow/top.mk
include flow/eco.mk

.PHONY: all model bench mutants ci signoff signoff-function reset-xcheck slice-scan-shift \
        top-scan-shift flat-timing flat-planted slvt-share level-budgets top-picture top-routed-picture \
        handoff handoff-eco top-signoff eco-checks

all: handoff

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF := build/handoff

# $(call handoff_slice,FOLDER,GDS,NETLIST,VIEWS): the slice's GDS, netlist,
# abstract, Liberty and SPEF at SS, TT and FF, and its SDC by mode. The
# port budgets are tmu_slice_ports.sdc, which the functional SDC sources
# from its own folder.
define handoff_slice
	rm -rf $(1)
	mkdir -p $(1)
	cp $(2) $(1)/tmu_slice.gds
	cp $(3) $(1)/tmu_slice.v
	cp $(4)/tmu_slice.lef $(foreach corner,ss tt ff,$(4)/tmu_slice_$(corner).lib $(4)/tmu_slice_$(corner).spef) $(1)/
	cat $(SLICE_SDC_FUNC) constraints/func_scan_off.sdc > $(1)/tmu_slice_func.sdc
	cp $(SLICE_SDC_SHIFT) constraints/tmu_slice_ports.sdc $(1)/
endef

# $(call handoff_top,FOLDER,GDS,VIEWS): the top's GDS, netlist, abstract,
# Liberty at SS, TT and FF, SDC by mode, and its SPEF. The kit has one set
# of extraction rules, so the three corners' SPEF files are one extraction.
define handoff_top
	rm -rf $(1)
	mkdir -p $(1)
	cp $(2) $(1)/tmu.gds
	cp $(TOP_FINAL_NETLIST) $(1)/tmu.v
	for corner in ss tt ff; do cp $(TOP_BUILD)/final.spef $(1)/tmu_$$corner.spef; done
	cp $(TOP_VIEWS)/tmu.lef $(foreach corner,ss tt ff,$(3)/tmu_$(corner).lib) $(1)/
	cp constraints/tmu_func.sdc constraints/tmu_top_*.sdc constraints/tmu_shift.sdc \
	  constraints/func_scan_off.sdc constraints/tmu_func_scan_ports.sdc $(1)/
endef

# The frozen design under build/handoff, the sign-extension ECO under
# build/handoff/eco with the slice's list of changed instances and nets
handoff: slice-gds slice-views top-gds top-views handoff-eco
	$(call handoff_slice,$(HANDOFF)/tmu_slice,$(SLICE_FINAL_GDS),$(SLICE_FINAL_NETLIST),$(SLICE_VIEWS))
	$(call handoff_top,$(HANDOFF)/tmu,$(TOP_FINAL_GDS),$(TOP_VIEWS))

handoff-eco: eco-slice eco-slice-gds eco-slice-views top-gds top-views eco-top-gds eco-top-views
	$(call handoff_slice,$(HANDOFF)/eco/tmu_slice,$(ECO_SLICE_FINAL_GDS),$(ECO_SLICE_FINAL_NETLIST),$(ECO_SLICE_VIEWS))
	cp $(ECO_SLICE_BUILD)/changes.txt $(HANDOFF)/eco/tmu_slice/
	$(call handoff_top,$(HANDOFF)/eco/tmu,$(ECO_TOP_GDS),$(ECO_TOP_VIEWS))

# ----------------------------------------------------------------------------
# Reference and performance model
# ----------------------------------------------------------------------------

model:
	model/run.sh

# ----------------------------------------------------------------------------
# Testbench and sign-off on the sources
# ----------------------------------------------------------------------------

bench:
	$(SIGNOFF) run signoff/tmu.toml --only lock,design,bench --out build/signoff-bench

mutants:
	$(SIGNOFF) run signoff/tmu.toml --only mutants --out build/signoff-mutants

signoff-function:
	$(SIGNOFF) run signoff/tmu.toml --only function --out build/signoff-function

# ----------------------------------------------------------------------------
# Project checks beside sign-off
# ----------------------------------------------------------------------------

reset-xcheck:
	scripts/reset_xcheck.sh
	scripts/reset_xcheck.sh --planted

# The chains are stitched at placement and keep their order; the shift runs
# through the final netlist, with the tree's, the repairs' and the ECOs'
# cells in it.
SLICE_SCAN_NETLIST   ?= $(SLICE_FINAL_NETLIST)
SLICE_SCAN_CHAINS    ?= $(SLICE_BUILD)/place/chains.txt
SLICE_SCAN = $(PYTHON) scripts/scan_shift.py --netlist $(SLICE_SCAN_NETLIST) --top tmu_slice \
  --chains $(SLICE_SCAN_CHAINS) --clocks clk --models tb/models/fakeram_256x64.v

slice-scan-shift: $(SLICE_FINAL_DB)
	$(SLICE_SCAN) --out build/scan/slice
	! $(SLICE_SCAN) --out build/scan/slice-planted --break-chain 0

# ----------------------------------------------------------------------------
# Checks across levels
# ----------------------------------------------------------------------------

SLICE_COPIES         := 8
STA                  ?= sta -no_init -no_splash -exit
CHECK_THREADS        := 2

# Scan shift of the top with its eight slices

TOP_SCAN_NETLIST     ?= $(TOP_FINAL_NETLIST)
TOP_SCAN_CHAINS      ?= $(TOP_BUILD)/place/chains.txt
TOP_SCAN_OUT         ?= build/scan/top

TOP_SCAN = $(PYTHON) scripts/scan_shift.py --netlist $(TOP_SCAN_NETLIST) --top tmu \
  --chains $(TOP_SCAN_CHAINS) --block-chains $(SLICE_SCAN_CHAINS) --copies $(SLICE_COPIES) \
  --clocks clk,hclk --models $(SLICE_SCAN_NETLIST) --models tb/models/fakeram_256x64.v

top-scan-shift: $(TOP_FINAL_DB) $(SLICE_FINAL_DB)
	$(TOP_SCAN) --out $(TOP_SCAN_OUT)
	! $(TOP_SCAN) --out $(TOP_SCAN_OUT)-planted --break-chain -1

# Flat timing of both levels, one session a mode and corner

FLAT_OUT             ?= build/flat
FLAT_TOP_NETLIST     ?= $(TOP_BUILD)/final.v
FLAT_TOP_SPEF_ss     ?= $(TOP_BUILD)/final.spef
FLAT_TOP_SPEF_ff     ?= $(TOP_BUILD)/final.spef
FLAT_SLICE_NETLIST   ?= $(SLICE_FINAL_NETLIST)
FLAT_SLICE_SPEF_ss   ?= $(SLICE_VIEWS)/tmu_slice_ss.spef
FLAT_SLICE_SPEF_ff   ?= $(SLICE_VIEWS)/tmu_slice_ff.spef
FLAT_SDC_func        ?= constraints/tmu_func.sdc constraints/func_scan_off.sdc constraints/tmu_func_scan_ports.sdc
FLAT_SDC_shift       ?= constraints/tmu_shift.sdc
FLAT_LIBS_ss         := $(LIBS_SLOW)
FLAT_LIBS_ff         := $(LIBS_FAST)
FLAT_SESSIONS        := func-ss func-ff shift-ss shift-ff
FLAT_CLOCK_OFFSET_MAX_PS := 30

flat_session = THREADS=$(CHECK_THREADS) FLAT_OUT=$(FLAT_OUT) FLAT_MODE=$(1) FLAT_CORNER=$(2) \
  FLAT_PLANT=$(3) FLAT_SDC='$(FLAT_SDC_$(1))' FLAT_LIBS='$(FLAT_LIBS_$(2))' \
  FLAT_TOP=tmu FLAT_SLICE=tmu_slice FLAT_SLICE_COUNT=$(SLICE_COPIES) FLAT_CLOCK=clk \
  FLAT_CLOCK_OFFSET_MAX_PS=$(FLAT_CLOCK_OFFSET_MAX_PS) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) \
  FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF_$(2)) \
  $(STA) scripts/flat_timing.tcl

flat-timing: $(addprefix flat-,$(FLAT_SESSIONS)) flat-planted

.PHONY: $(addprefix flat-,$(FLAT_SESSIONS))
$(addprefix flat-,$(FLAT_SESSIONS)): flat-%:
	mkdir -p $(FLAT_OUT)
	$(call flat_session,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*))) > $(FLAT_OUT)/$*.log 2>&1 || \
	  { grep -v '^Warning' $(FLAT_OUT)/$*.log | tail -30; exit 1; }
	cat $(FLAT_OUT)/$(subst -,_,$*).summary.txt

# One copy of the slice read without parasitics, and the slices' clock
# cells three times as slow
flat-planted:
	mkdir -p $(FLAT_OUT)
	! $(call flat_session,func,ss,spef) > $(FLAT_OUT)/planted_spef.log 2>&1
	grep '^FLAT FAIL.*unannotated' $(FLAT_OUT)/planted_spef.log
	! $(call flat_session,func,ss,clock) > $(FLAT_OUT)/planted_clock.log 2>&1
	grep '^FLAT FAIL.*clk arrival' $(FLAT_OUT)/planted_clock.log

# SLVT share of the final netlists

SLVT_NETLISTS        ?= $(SLICE_FINAL_NETLIST) $(TOP_BUILD)/final.v
SLVT_OUT             ?= build/slvt

slvt-share:
	$(PYTHON) scripts/slvt_share.py $(SLVT_NETLISTS)
	mkdir -p $(SLVT_OUT)
	sed -E 's/_ASAP7_75t_(L|R) /_ASAP7_75t_SL /' $(firstword $(SLVT_NETLISTS)) > $(SLVT_OUT)/planted.v
	! $(PYTHON) scripts/slvt_share.py $(SLVT_OUT)/planted.v

# IR split and power across levels, from the sign-off reports

SLICE_SIGNOFF_REPORT ?= $(SLICE_BUILD)/signoff/report.json
TOP_SIGNOFF_REPORT   ?= $(TOP_BUILD)/signoff/report.json
LEVELS_OUT           ?= build/levels

LEVEL_BUDGETS = SLICE_COPIES=$(SLICE_COPIES) IR_SLICE_MAX_PCT=0.5 IR_TOP_MAX_PCT=2.0 IR_TOTAL_MAX_PCT=2.5 \
  $(PYTHON) scripts/level_budgets.py --slice $(SLICE_SIGNOFF_REPORT) --top $(TOP_SIGNOFF_REPORT)

level-budgets:
	mkdir -p $(LEVELS_OUT)
	$(LEVEL_BUDGETS)
	! $(LEVEL_BUDGETS) --plant ir > $(LEVELS_OUT)/planted_ir.log
	grep '^FAIL slice drop' $(LEVELS_OUT)/planted_ir.log
	! $(LEVEL_BUDGETS) --plant power > $(LEVELS_OUT)/planted_power.log
	grep '^FAIL top power' $(LEVELS_OUT)/planted_power.log

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------

# A run whose every miss stands in signoff/pending ends SIGNOFF OPEN with
# exit status 0, and the project's own checks follow; they fail on whatever
# input is missing.
# Each run is redone only when what it reads has changed; the slice's own
# run comes first, since the top's levels check reads its report.
TOP_SIGNOFF_JOBS     := 10
TOP_SIGNOFF_READS     = $(TOP_DESIGN) $(TOP_RTL) $(wildcard tb/*.sv tb/models/*.v) \
                        $(TOP_NETLIST) $(TOP_FINAL_DB) $(TOP_FINAL_GDS) $(TOP_SLICE_GDS) \
                        $(TOP_SLICE_LEF) $(foreach corner,ss tt ff,$(TOP_SLICE_VIEWS)/tmu_slice_$(corner).lib) \
                        $(SLICE_SIGNOFF_REPORT) $(TOP_SDC_PIECES) constraints/tmu_shift.sdc \
                        constraints/func_scan_off.sdc constraints/tmu_func_scan_ports.sdc \
                        $(wildcard signoff/tmu.toml signoff/tmu_common.toml signoff/tmu.limits.toml signoff/pending)

$(TOP_BUILD)/signoff-inputs.sha: $(TOP_FINAL_GDS) $(SLICE_BUILD)/signoff.done top-force
	@$(STAMP) $@ $(TOP_SIGNOFF_READS)

$(TOP_BUILD)/signoff.done: $(TOP_BUILD)/signoff-inputs.sha
	rm -f $@
	$(SIGNOFF) run signoff/tmu.toml -j $(TOP_SIGNOFF_JOBS) --out $(TOP_BUILD)/signoff
	touch $@

top-signoff: top-gds slice-views $(TOP_BUILD)/signoff.done

# The project's checks on the ECO's netlists: flat timing, both scan
# shifts and the level budgets, with the ECO slice in place of the frozen
# one and the top's own layout unchanged
ECO_CHECKS = FLAT_OUT=build/eco/flat FLAT_SLICE_NETLIST=$(ECO_SLICE_FINAL_NETLIST) \
  FLAT_SLICE_SPEF_ss=$(ECO_SLICE_VIEWS)/tmu_slice_ss.spef FLAT_SLICE_SPEF_ff=$(ECO_SLICE_VIEWS)/tmu_slice_ff.spef \
  SLICE_SCAN_NETLIST=$(ECO_SLICE_FINAL_NETLIST) SLICE_SCAN_CHAINS=$(ECO_SLICE_BUILD)/plan/chains.txt \
  TOP_SCAN_OUT=build/eco/scan/top SLICE_SIGNOFF_REPORT=$(ECO_SLICE_BUILD)/signoff/report.json \
  TOP_SIGNOFF_REPORT=$(ECO_TOP_BUILD)/signoff/report.json LEVELS_OUT=build/eco/levels

eco-checks:
	$(MAKE) -k $(ECO_CHECKS) flat-timing top-scan-shift level-budgets eco-slice-scan-shift

# The levels' flows run side by side under make -j; the project's checks
# follow the sign-off runs of the frozen design and of the ECO.
signoff: slice-signoff top-signoff eco-slice-signoff eco-top-signoff
	$(MAKE) -k reset-xcheck slice-check top-check slice-scan-shift top-scan-shift \
	  flat-timing slvt-share level-budgets eco-checks

# ----------------------------------------------------------------------------
# Layout picture of the placed top for the README
# ----------------------------------------------------------------------------

PICTURE_LEFS := $(TECH_LEF) $(CELL_LEFS) $(TOP_SLICE_LEF)

top-picture: $(TOP_BUILD)/place/tmu.odb
	mkdir -p build/pictures
	echo "read_db $<; write_def build/pictures/tmu_place.def" > build/pictures/write_def.tcl
	$(OPENROAD) build/pictures/write_def.tcl
	$(PYTHON_EXE) scripts/layout_picture.py --out runs/figures/tmu_placed.png --width 600 \
	  --def build/pictures/tmu_place.def $(foreach lef,$(PICTURE_LEFS),--lef $(lef))

# Routed top, drawn from its GDS

top-routed-picture: $(TOP_FINAL_GDS)
	$(PYTHON_EXE) scripts/layout_picture.py --out runs/figures/tmu_routed.png --width 600 \
	  --gds $(TOP_FINAL_GDS)

# ----------------------------------------------------------------------------
# Sign-extension ECO on copies of the frozen sources
# ----------------------------------------------------------------------------

.PHONY: eco-sources eco-bench

ECO_SRC              := build/eco/src
ECO_PATCHES          := eco/sign_extension.patch eco/sign_extension_bench.patch
ECO_CORES            := 4

# A patch that needs fuzz or leaves a reject stops the target.
eco-sources:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done

eco-bench: eco-sources
	$(SIGNOFF) run signoff/tmu_slice_eco.toml -j $(ECO_CORES) --only design,bench --out build/eco/signoff-bench

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------

ci:
	scripts/ci_steps.sh
