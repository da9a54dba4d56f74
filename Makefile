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

.PHONY: all model bench mutants ci signoff-function reset-xcheck slice-scan-shift top-picture

all: slice-place top-place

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

build/scan/slice/tmu_slice.v: build/slice/place/tmu_slice.odb
	mkdir -p $(@D)
	INPUT_DB=$< OUTPUT_NETLIST=$@ $(OPENROAD) scripts/write_netlist.tcl

slice-scan-shift: build/scan/slice/tmu_slice.v
	$(PYTHON) scripts/scan_shift.py --netlist $< --top tmu_slice \
	  --chains build/slice/place/chains.txt --clocks clk \
	  --models tb/models/fakeram_256x64.v --out build/scan/slice
	! $(PYTHON) scripts/scan_shift.py --netlist $< --top tmu_slice \
	  --chains build/slice/place/chains.txt --clocks clk \
	  --models tb/models/fakeram_256x64.v --out build/scan/slice-planted --break-chain 0

# ----------------------------------------------------------------------------
# Layout picture of the placed top for the README
# ----------------------------------------------------------------------------

PICTURE_LEFS := $(TECH_LEF) $(CELL_LEFS) $(TOP_SLICE_LEF)

top-picture: build/top/place/tmu.odb
	mkdir -p build/pictures
	echo "read_db $<; write_def build/pictures/tmu_place.def" > build/pictures/write_def.tcl
	$(OPENROAD) build/pictures/write_def.tcl
	$(PYTHON_EXE) scripts/layout_picture.py --out runs/figures/tmu_placed.png --width 600 \
	  --def build/pictures/tmu_place.def $(foreach lef,$(PICTURE_LEFS),--lef $(lef))

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------

ci:
	scripts/ci_steps.sh
