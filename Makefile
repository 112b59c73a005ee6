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

# Lookups per kilocycle of the workload run at sign-off's stimulus and of its
# full-directory mode (+full_directory) at each seed of MEASURE_SEEDS
MEASURE_SEEDS ?= 1 2 3 4

.PHONY: measure-throughput
measure-throughput:
	MEASURE_SEEDS="$(MEASURE_SEEDS)" tb/measure_throughput.sh

.PHONY: four-state
four-state:
	tb/four_state/run.sh
	$(KDIR_EXPECT_FAIL) "ring_out_valid is x" -- tb/four_state/run.sh \
	  --case tests/cases/four_state_short_ring_reset.args

# ----------------------------------------------------------------------------
# Sign-off command
# ----------------------------------------------------------------------------
.PHONY: signoff-function signoff-early-slice signoff-early-top
signoff-function:
	$(SIGNOFF) run signoff/kdir_slice.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/slice-function
	$(SIGNOFF) run signoff/kdir.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/top-function

signoff-early-slice:
	$(SIGNOFF) run signoff/kdir_slice.toml --early $(SLICE_RESULTS)/3_3_place_gp.odb --out $(SIGNOFF_OUT)/slice-early

signoff-early-top:
	$(SIGNOFF) run signoff/kdir.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(SIGNOFF_OUT)/top-early

# Every level from the RTL to GDS and views, then the full sign-off run of
# each level and the own measurements, the SLVT share among them. A level's
# run is recorded with SIGNOFF_RECORD=--record.
.PHONY: signoff signoff-slice signoff-top
SIGNOFF_RECORD ?=

signoff: all signoff-slice signoff-top four-state flat-timing
	$(MAKE) vt-mix-slice vt-mix-top
	$(MAKE) measure measure-cases MEASURE_LEVEL=kdir_slice
	$(MAKE) measure MEASURE_LEVEL=kdir
	$(MAKE) ir-maps

# Static IR drop maps of each rail from the last full sign-off run of a level
# (IR_LEVEL slice or top), blue for no drop and red for the worst.
IR_LEVEL ?= slice
IR_NAME   = $(if $(filter top,$(IR_LEVEL)),kdir,kdir_slice)

# Sign-off's feed points of the top's supplies, one set a bump over its pad,
# from the floorplan's bump map and M9 straps.
.PHONY: bump-sources
bump-sources:
	$(OPENROAD) -python -exit scripts/bump_sources.py --odb $(TOP_RESULTS)/2_floorplan.odb \
	  --bumps $(TOP_WORK)/floorplan-$(KDIR_VARIANT)/bumps.csv --out signoff/kdir_bumps.toml

# Grid-only drop of the top's rails at its bumps, before routing: the placed
# top with the slices drawing their own sign-off run's power.
GRID_TAG      = $(if $(GRID_PDN),_redrawn)
GRID_DROP_OUT = $(KDIR_BUILD)/grid-drop-$(KDIR_VARIANT)$(GRID_TAG)
# GRID_PDN names a grid script to draw again over the placed top first.
GRID_PDN      ?=

.PHONY: grid-drop
grid-drop:
	mkdir -p $(GRID_DROP_OUT)
	KDIR_ODB=$(TOP_RESULTS)/4_cts.odb KDIR_SDC=$(TOP_RESULTS)/4_cts.sdc KDIR_PDN=$(GRID_PDN) \
	  KDIR_BUMP_X0=$$(sed -n 's/^export KDIR_BUMP_X0 = //p' $(TOP_WORK)/floorplan-$(KDIR_VARIANT)/floorplan.mk) \
	  KDIR_BUMPS=$(TOP_WORK)/floorplan-$(KDIR_VARIANT)/bumps.csv KDIR_OUT=$(GRID_DROP_OUT) \
	  KDIR_SLICE_POWER_MW=$$($(KDIR_PYTHON) -c 'import json,sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
	    $(SIGNOFF_OUT)/slice-$(KDIR_SLICE_VARIANT)/report.json) \
	  KDIR_LIBS="$(KDIR_typical_LIBS) $(TOP_SLICE_RESULTS)/kdir_slice_typical.lib" \
	  $(OPENROAD) -no_splash -exit scripts/grid_drop.tcl > $(GRID_DROP_OUT)/grid_drop.log 2>&1; \
	  echo $$? > $(GRID_DROP_OUT)/status; grep -E "^GRID|^FIGURE" $(GRID_DROP_OUT)/grid_drop.log
	$(KDIR_PYTHON) scripts/ir_map.py $(GRID_DROP_OUT)/VDD.voltage.csv --nominal 0.7 \
	  --pixel 0.5 --out runs/pictures/kdir_grid_drop$(GRID_TAG)_vdd.png
	$(KDIR_PYTHON) scripts/ir_map.py $(GRID_DROP_OUT)/VSS.voltage.csv --nominal 0.0 \
	  --pixel 0.5 --out runs/pictures/kdir_grid_drop$(GRID_TAG)_vss.png
	test $$(cat $(GRID_DROP_OUT)/status) -eq 0

.PHONY: ir-maps
ir-maps:
	$(KDIR_PYTHON) scripts/ir_map.py $(SIGNOFF_OUT)/$(IR_LEVEL)-$(KDIR_VARIANT)/ir/VDD.voltage.csv --nominal 0.7 \
	  --pixel 0.5 --out runs/pictures/$(IR_NAME)_ir_vdd.png
	$(KDIR_PYTHON) scripts/ir_map.py $(SIGNOFF_OUT)/$(IR_LEVEL)-$(KDIR_VARIANT)/ir/VSS.voltage.csv --nominal 0.0 \
	  --pixel 0.5 --out runs/pictures/$(IR_NAME)_ir_vss.png

signoff-slice:
	$(SIGNOFF) run signoff/kdir_slice.toml -D variant=$(KDIR_VARIANT) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/slice-$(KDIR_VARIANT)

signoff-top:
	$(SIGNOFF) run signoff/kdir.toml -D variant=$(KDIR_VARIANT) -D slice_variant=$(KDIR_SLICE_VARIANT) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/top-$(KDIR_VARIANT)

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# Both levels' final netlists and parasitics in one sta session, one mode and
# one corner a session.
FLAT_TIMING = KDIR_TOP_RESULTS=$(TOP_RESULTS) KDIR_SLICE_RESULTS=$(TOP_SLICE_RESULTS) sta -no_splash -exit scripts/flat_timing.tcl

.PHONY: flat-timing
flat-timing:
	mkdir -p $(KDIR_BUILD)/flat
	$(foreach mode,func shift,$(foreach corner,slow fast,KDIR_MODE=$(mode) KDIR_CORNER=$(corner) \
	  KDIR_LIBS="$(KDIR_$(corner)_LIBS)" $(FLAT_TIMING) > $(KDIR_BUILD)/flat/$(mode)_$(corner).log 2>&1; \
	  grep -E "^FLAT|^FIGURE" $(KDIR_BUILD)/flat/$(mode)_$(corner).log;)) \
	! grep -L "^FLAT PASS" $(KDIR_BUILD)/flat/*.log | grep -q .

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The slice goes through global placement with its own checks, and on through
# detailed placement so that the top can be synthesised against its abstract.
.PHONY: ci ci-flow ci-top
ci: reference four-state signoff-function ci-flow ci-top

ci-flow: flow-ci check-cases signoff-early-slice

ci-top: abstract-slice synth-top signoff-early-top

# ----------------------------------------------------------------------------
# Own measurements
# ----------------------------------------------------------------------------
# MEASURE_LEVEL is kdir_slice or kdir, MEASURE_RESULTS its results folder and
# MEASURE_STAGE the database read. At the top the slice's own database stands
# in for the module kdir_slice in the scan simulation. Nothing here runs the flow.
MEASURE_LEVEL         ?= kdir_slice
MEASURE_RESULTS       ?= $(if $(filter kdir,$(MEASURE_LEVEL)),$(TOP_RESULTS),$(SLICE_RESULTS))
MEASURE_STAGE         ?= 6_final
MEASURE_SLICE_RESULTS ?= $(TOP_SLICE_RESULTS)
MEASURE_SLICE_STAGE   ?= 6_final
MEASURE_SDC           ?= flow/$(MEASURE_LEVEL)_func.sdc
MEASURE_SPEF_SLOW     ?= $(if $(filter 6_final,$(MEASURE_STAGE)),$(MEASURE_RESULTS)/6_final.spef)
MEASURE_SPEF_FAST     ?= $(MEASURE_SPEF_SLOW)
MEASURE_OUT           ?= $(KDIR_BUILD)/measure

MEASURE_ODB       = $(MEASURE_RESULTS)/$(MEASURE_STAGE).odb
MEASURE_SLOW_LIBS = $(KDIR_SLOW_LIBS) $(if $(filter kdir,$(MEASURE_LEVEL)),$(MEASURE_SLICE_RESULTS)/kdir_slice_slow.lib)
MEASURE_FAST_LIBS = $(KDIR_fast_LIBS) $(if $(filter kdir,$(MEASURE_LEVEL)),$(MEASURE_SLICE_RESULTS)/kdir_slice_fast.lib)

SCAN_SHIFT    = $(KDIR_PYTHON) scripts/scan_shift.py --threads $(KDIR_CORES)
CLOCK_REPORT  = KDIR_ODB=$(MEASURE_ODB) KDIR_SDC=$(MEASURE_SDC) $(OPENROAD) -no_splash -exit \
                -threads $(KDIR_CORES) scripts/clock_report.tcl
LAYOUT_REPORT = $(KDIR_PYTHON) scripts/layout_report.py

.PHONY: measure measure-scan measure-clock measure-layout measure-cases

measure: measure-scan measure-clock measure-layout

# The top runs in Icarus: on run 33's final netlist Verilator gave one chain
# 394 shifts short, while Icarus shifted all 32 and the database's chain
# holds every flop (runs/top_eighth.rst).
measure-scan:
	$(SCAN_SHIFT) $(MEASURE_ODB) --out $(MEASURE_OUT)/scan_shift/$(MEASURE_LEVEL)-$(KDIR_VARIANT) \
	  $(if $(filter kdir,$(MEASURE_LEVEL)),--simulator icarus --timeout 7200 \
	  --slice-odb $(MEASURE_SLICE_RESULTS)/$(MEASURE_SLICE_STAGE).odb \
	  --slice-chains $(MEASURE_SLICE_RESULTS)/scan_chains.json)

# One corner a session, so each corner's arrivals stand alone.
measure-clock:
	KDIR_CORNER=slow KDIR_LIBS="$(MEASURE_SLOW_LIBS)" KDIR_SPEF="$(MEASURE_SPEF_SLOW)" $(CLOCK_REPORT)
	KDIR_CORNER=fast KDIR_LIBS="$(MEASURE_FAST_LIBS)" KDIR_SPEF="$(MEASURE_SPEF_FAST)" $(CLOCK_REPORT)

measure-layout:
	$(LAYOUT_REPORT) $(MEASURE_ODB)

# Each case damages one input of a slice database, and its script must fail
# with the message named here. MEASURE_STAGE must be built for the slice.
measure-cases:
	$(KDIR_EXPECT_FAIL) "mismatches" -- $(SCAN_SHIFT) $(MEASURE_ODB) \
	  --case tests/cases/scan_shift_enable_tied_low.tcl --out $(MEASURE_OUT)/cases/scan_enable
	$(KDIR_EXPECT_FAIL) "scan_chains.json says" -- $(SCAN_SHIFT) $(MEASURE_ODB) \
	  --case tests/cases/scan_shift_flop_bypassed.tcl --out $(MEASURE_OUT)/cases/scan_bypass
	$(KDIR_EXPECT_FAIL) "has no scan_in[4]" -- $(SCAN_SHIFT) $(MEASURE_ODB) \
	  --chains tests/cases/scan_shift_extra_chain.json --out $(MEASURE_OUT)/cases/scan_extra
	$(KDIR_EXPECT_FAIL) "the tree is not built" -- env KDIR_CASE=tests/cases/clock_tree_bypassed.tcl \
	  KDIR_CORNER=slow KDIR_LIBS="$(MEASURE_SLOW_LIBS)" $(CLOCK_REPORT)
	mkdir -p $(MEASURE_OUT)/cases/views
	ln -sf $(MEASURE_ODB) $(MEASURE_OUT)/cases/views/6_final.odb
	ln -sf $(MEASURE_RESULTS)/6_final.spef $(MEASURE_OUT)/cases/views/6_final.spef
	$(KDIR_EXPECT_FAIL) "do not reproduce the derates" -- env KDIR_CASE=tests/cases/views_sdf_not_derated.tcl \
	  KDIR_VIEWS=1 KDIR_STAGE=6_final KDIR_CORNER=slow KDIR_DESIGN=kdir_slice KDIR_PYTHON=$(KDIR_PYTHON) \
	  KDIR_RESULTS=$(MEASURE_OUT)/cases/views KDIR_SDC=flow/kdir_slice_func.sdc KDIR_LIBS="$(MEASURE_SLOW_LIBS)" \
	  $(OPENROAD) -no_splash -exit flow/write_views.tcl
	$(KDIR_EXPECT_FAIL) "3 rows" -- $(LAYOUT_REPORT) $(TOP_RESULTS)/3_place.odb \
	  --case tests/cases/layout_slice_off_row.py
