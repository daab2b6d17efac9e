# ==============================================================================
# Makefile
# Build, test and sign-off targets of olingo_sre
# ==============================================================================

SHELL    := /bin/bash
PYTHON   ?= python3
SIGNOFF  ?= signoff
CONFIG   := signoff/olingo_sre.toml
BUILD    := build
THREADS  ?= 8

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk

.PHONY: all tables cases check-generated bench bench-bad lanes1 function layout-checks early \
        handoff-views handoff-ci ci signoff release clean

all: ci

# ------------------------------------------------------------------------------
# Generated sources
# ------------------------------------------------------------------------------

tables:
	$(PYTHON) model/gen_rtl_tables.py rtl/sre_tables_pkg.sv

cases:
	$(PYTHON) model/gen_cases.py

check-generated:
	mkdir -p $(BUILD)/generated
	$(PYTHON) model/gen_rtl_tables.py $(BUILD)/generated/sre_tables_pkg.sv
	cmp $(BUILD)/generated/sre_tables_pkg.sv rtl/sre_tables_pkg.sv
	$(PYTHON) model/gen_cases.py --check
	$(PYTHON) model/float_check.py

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

bench:
	bash tb/run_bench.sh

lanes1:
	bash tb/run_lanes1.sh

# The bench on expected data with one matrix beat and one report repeated
# must report both as lost.
bench-bad:
	sh tb/run_bench_bad.sh

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# RTL, bench, mutants and coverage
function:
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --only lock,design,bench,mutants,coverage \
	    --out $(BUILD)/signoff/function

# Constraints and taps on the placed design
early: place
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --early $(BUILD)/flow/placed/olingo_sre.def \
	    --out $(BUILD)/signoff/early

# The routed layout: legality, supplies, routes, constraints and slack
layout-checks: final
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) \
	    --only lock,structure,placement,macros,grid,routing,sdc,constrained,exceptions,slack,clocks,electrical \
	    --out $(BUILD)/signoff/layout

# Every check on a full rebuild. The sign-off run records its figures in
# runs/signoff.csv, and the hand-off views take its parasitics.
signoff: final picture check-floorplan check-physical equivalence scan-sim xprop lanes1 bench-bad
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --record --out $(BUILD)/signoff/olingo_sre
	$(MAKE) --no-print-directory handoff-views report-hold report-paths

# The hand-off views and their checks, against the sign-off run of the same
# layout
handoff-views: handoff-check handoff-check-bad handoff-pins handoff-pins-bad interface-table

# In CI the views take the parasitics and figures of the layout checks.
handoff-ci: layout-checks
	$(MAKE) --no-print-directory handoff-views \
	    FLOW_SIGNOFF_REPORT=$(abspath $(BUILD))/signoff/layout/report.json \
	    FLOW_SIGNOFF=$(abspath $(BUILD))/signoff/layout

release: signoff
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --release --out $(BUILD)/signoff/release

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

ci: check-generated function bench-bad lanes1 final check-floorplan check-floorplan-bad early \
    layout-checks handoff-ci check-physical check-physical-bad equivalence scan-sim scan-sim-bad \
    xprop xprop-bad
	@echo "ci: $(words $^) passed, 0 failed"

clean:
	rm -rf $(BUILD)/*

include tools/flow.mk
-include tools/sim.mk
