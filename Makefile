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

.PHONY: all model bench mutants ci signoff-function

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
# Landing checks
# ----------------------------------------------------------------------------

ci:
	scripts/ci_steps.sh
