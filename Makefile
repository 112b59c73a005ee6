# ============================================================================
# Makefile
# Kalamazoo-DIR builds, checks and sign-off
# ============================================================================

.DEFAULT_GOAL := all
SHELL         := /bin/bash

include flow/flow.mk
include model/model.mk

SIGNOFF       ?= signoff
SIGNOFF_OUT   ?= build/signoff-runs

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of both levels. The
# top is built against the routed slice's views.
.PHONY: all
all:
	$(MAKE) -f flow/flow.mk views-top KDIR_SLICE_DEPS=views-slice

# ----------------------------------------------------------------------------
# Testbench and models
# ----------------------------------------------------------------------------
.PHONY: bench reference
bench:
	tb/run.sh

reference:
	python3 model/reference.py --selftest
	python3 model/dispatch_model.py --check

.PHONY: four-state
four-state:
	tb/four_state/run.sh

# ----------------------------------------------------------------------------
# Sign-off command
# ----------------------------------------------------------------------------
.PHONY: signoff-function signoff-early-slice signoff-early-top
signoff-function:
	$(SIGNOFF) run signoff/kdir_slice.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/slice-function
	$(SIGNOFF) run signoff/kdir.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/top-function

signoff-early-slice:
	$(SIGNOFF) run signoff/kdir_slice.toml --early $(SLICE_RESULTS)/3_3_place_gp.odb --out $(SIGNOFF_OUT)/slice-early

signoff-early-top:
	$(SIGNOFF) run signoff/kdir.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(SIGNOFF_OUT)/top-early

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The slice goes through global placement with its own checks, and on through
# detailed placement so that the top can be synthesised against its abstract.
.PHONY: ci ci-flow ci-top
ci: reference signoff-function ci-flow ci-top

ci-flow: flow-ci check-cases signoff-early-slice

ci-top: abstract-slice synth-top signoff-early-top
