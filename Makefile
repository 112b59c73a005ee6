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
# Hand-off views (placement is the last stage built so far)
# ----------------------------------------------------------------------------
.PHONY: all
all: place-slice abstract-slice place-top

# ----------------------------------------------------------------------------
# Testbench and models
# ----------------------------------------------------------------------------
.PHONY: bench reference
bench:
	tb/run.sh

reference:
	python3 model/reference.py --selftest
	python3 model/dispatch_model.py --check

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
