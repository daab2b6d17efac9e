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

# One RTL and one layout are signed off at two speed grades: the 1.4 GHz
# grade under signoff/olingo_sre.toml and the 1.5 GHz grade under
# signoff/olingo_sre_1g5.toml. The layout is built for the faster grade.
export DESIGN_JSON := design.json
CONFIG_1G5         := signoff/olingo_sre_1g5.toml

# The square derivative is a second layout of the same netlist at 1.4 GHz,
# built by the flow's square variant and signed off under
# signoff/olingo_sre_sq.toml.
CONFIG_SQ := signoff/olingo_sre_sq.toml
SQUARE     = $(MAKE) --no-print-directory FLOW_OUTLINE=square \
             SIM_NETLIST=$(abspath $(BUILD))/flow_sq/final/olingo_sre.v SIM_BUILD=$(abspath $(BUILD))/sim3_sq

# The single-macro derivative is the released RTL with the bank wrapper of
# two 256x64 macros, synthesized and laid out in the 2:1 outline by the
# flow's m64 variant and signed off under signoff/olingo_sre_m64.toml.
CONFIG_M64 := signoff/olingo_sre_m64.toml
M64         = $(MAKE) --no-print-directory FLOW_MEMORIES=m64 DESIGN_JSON=design_m64.json \
              SIM_NETLIST=$(abspath $(BUILD))/flow_m64/final/olingo_sre.v SIM_BUILD=$(abspath $(BUILD))/sim3_m64

.PHONY: all tables cases check-generated case-reference case-compare case-compare-bad bench bench-bad \
        lanes1 function layout-checks early handoff-views handoff-ci ci signoff release power-breakdown \
        power-breakdown-1g5 power-breakdown-sq power-breakdown-bad layout-sq ci-sq signoff-wide signoff-sq \
        signoff-sq-reports check-wide-def check-wide-def-bad check-square-def check-square-def-bad \
        check-m64-def check-m64-def-bad check-synth-like \
        function-m64 layout-m64 ci-m64 signoff-m64 signoff-m64-reports power-breakdown-m64 \
        report-key-endpoints report-key-endpoints-bad report-drop report-drop-bad clean

all: ci

# ------------------------------------------------------------------------------
# Generated sources
# ------------------------------------------------------------------------------

tables:
	$(PYTHON) model/gen_rtl_tables.py rtl/sre_tables_pkg.sv
	$(PYTHON) flow/design_grade.py design.json 0.666 constraints/olingo_sre_func.sdc \
	    constraints/olingo_sre_1g5_func.sdc design_1g5.json
	$(PYTHON) flow/design_m64.py design.json design_m64.json

cases:
	$(PYTHON) model/gen_cases.py

check-generated:
	mkdir -p $(BUILD)/generated
	$(PYTHON) model/gen_rtl_tables.py $(BUILD)/generated/sre_tables_pkg.sv
	cmp $(BUILD)/generated/sre_tables_pkg.sv rtl/sre_tables_pkg.sv
	$(PYTHON) flow/design_grade.py design.json 0.666 constraints/olingo_sre_func.sdc \
	    constraints/olingo_sre_1g5_func.sdc $(BUILD)/generated/design_1g5.json
	cmp $(BUILD)/generated/design_1g5.json design_1g5.json
	$(PYTHON) flow/design_m64.py design.json $(BUILD)/generated/design_m64.json
	cmp $(BUILD)/generated/design_m64.json design_m64.json
	$(PYTHON) model/gen_cases.py --check
	$(PYTHON) model/float_check.py

# ------------------------------------------------------------------------------
# Cases against a reference set
# ------------------------------------------------------------------------------

REFERENCE        ?= $(BUILD)/reference/tests/cases
CANDIDATE        ?= tests/cases
REFERENCE_COMMIT ?= 4a80d4b
CASE_BAD          = $(BUILD)/case_compare_bad

# The cases of a committed release, as the reference
case-reference:
	rm -rf $(BUILD)/reference
	mkdir -p $(BUILD)/reference
	git archive $(REFERENCE_COMMIT) tests/cases | tar -x -C $(BUILD)/reference

# Inputs, matrix and counts byte for byte, reports alike but for bit 14
case-compare: case-reference
	$(PYTHON) model/compare_cases.py $(REFERENCE) $(CANDIDATE)

# The comparison on four damaged copies of the candidate: a report with bit 13
# flipped, a changed matrix beat, a missing count file and a report line that
# does not parse. Each copy must fail with its own message.
case-compare-bad:
	@rm -rf $(CASE_BAD)
	@for fault in report matrix missing unparsed; do \
	    mkdir -p $(CASE_BAD)/$$fault && \
	    for path in $(abspath $(CANDIDATE))/*.hex; do ln -s $$path $(CASE_BAD)/$$fault/; done || exit 1; \
	done
	@rm $(CASE_BAD)/report/backpressure.rpt.hex $(CASE_BAD)/matrix/backpressure.mat.hex \
	    $(CASE_BAD)/missing/backpressure.cnt.hex $(CASE_BAD)/unparsed/backpressure.rpt.hex
	@$(PYTHON) -c 'import sys; lines = open(sys.argv[1]).read().splitlines(); \
	    index = [n for n, line in enumerate(lines) if not line.startswith("//")][2]; \
	    lines[index] = f"{int(lines[index], 16) ^ (1 << 13):032X}"; \
	    open(sys.argv[2], "w").write("\n".join(lines) + "\n")' \
	    $(CANDIDATE)/backpressure.rpt.hex $(CASE_BAD)/report/backpressure.rpt.hex
	@sed '100s/0$$/1/; t; 100s/.$$/0/' $(CANDIDATE)/backpressure.mat.hex > $(CASE_BAD)/matrix/backpressure.mat.hex
	@sed '4s/$$/ 0/' $(CANDIDATE)/backpressure.rpt.hex > $(CASE_BAD)/unparsed/backpressure.rpt.hex
	@for item in report/backpressure.rpt.hex matrix/backpressure.mat.hex unparsed/backpressure.rpt.hex; do \
	    ! cmp -s $(CASE_BAD)/$$item $(CANDIDATE)/$$(basename $$item) || \
	        { echo "case-compare-bad: no fault could be made in $$item"; exit 1; }; \
	done
	@test ! -e $(CASE_BAD)/missing/backpressure.cnt.hex || \
	    { echo "case-compare-bad: no missing file fault could be made"; exit 1; }
	@for fault in report matrix missing unparsed; do \
	    case $$fault in \
	        report)   message="^FAIL backpressure.rpt.hex: report 2 differs from the reference outside bit 14, in bits 13$$";; \
	        matrix)   message="^FAIL backpressure.mat.hex: differs from the reference at line 100$$";; \
	        missing)  message="^FAIL backpressure.cnt.hex: missing in the candidate$$";; \
	        unparsed) message="^FAIL backpressure.rpt.hex line 4: cannot parse";; \
	    esac; \
	    $(PYTHON) model/compare_cases.py $(REFERENCE) $(CASE_BAD)/$$fault > $(CASE_BAD)/$$fault.txt 2>&1; \
	    status=$$?; \
	    echo "$$fault fault:"; grep "^FAIL" $(CASE_BAD)/$$fault.txt; \
	    if [ $$status -ne 1 ] || ! grep -q "$$message" $(CASE_BAD)/$$fault.txt \
	        || [ $$(grep -c "^FAIL" $(CASE_BAD)/$$fault.txt) -ne 1 ]; then \
	        echo "case-compare-bad: the comparison did not fail on the $$fault fault alone"; exit 1; \
	    fi; \
	done; \
	echo "case-compare-bad: the comparison failed on each fault, as it must"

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

# The same on the single-macro derivative's RTL and design file
function-m64:
	$(SIGNOFF) run $(CONFIG_M64) -j $(THREADS) --only lock,design,bench,mutants,coverage \
	    --out $(BUILD)/signoff/function_m64

# Constraints and taps on the placed design
early: place
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --early $(BUILD)/flow/placed/olingo_sre.def \
	    --out $(BUILD)/signoff/early

# The routed layout: legality, supplies, routes, constraints and slack, at
# each grade
LAYOUT_CHECKS = lock,structure,placement,macros,grid,routing,sdc,constrained,exceptions,slack,clocks,electrical
layout-checks: layout-checks-func layout-checks-1g5

layout-checks-func: final
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --only $(LAYOUT_CHECKS) --out $(BUILD)/signoff/layout

layout-checks-1g5: final
	$(SIGNOFF) run $(CONFIG_1G5) -j $(THREADS) --only $(LAYOUT_CHECKS) --out $(BUILD)/signoff/layout_1g5

# Every check on a full rebuild of the three layouts, at every level, one
# after the other. The sign-off runs record their figures in
# runs/signoff.csv, and the hand-off views take their parasitics.
signoff: signoff-wide signoff-sq signoff-m64
	$(MAKE) --no-print-directory report-key-endpoints report-key-endpoints-bad

# Signed-off worst slack at the freeze and phasor endpoints of each level's
# sign-off run, and the same report on two damaged copies of the 1.4 GHz
# run's tables: the FF table without its phasor endpoints, and the SS table
# with one slack line cut short. Each copy must fail on its own fault.
KEY_RUNS = olingo_sre olingo_sre_1g5 olingo_sre_sq olingo_sre_m64
KEY_BAD  = $(BUILD)/key_endpoints_bad
report-key-endpoints:
	@for run in $(KEY_RUNS); do $(PYTHON) flow/key_endpoints.py $(BUILD)/signoff/$$run || exit 1; done

report-key-endpoints-bad:
	@rm -rf $(KEY_BAD)
	@for fault in phasor parse; do for corner in SS FF; do \
	    mkdir -p $(KEY_BAD)/$$fault/timing/func/$$corner && \
	    ln -s $(abspath $(BUILD))/signoff/olingo_sre/timing/func/$$corner/sta.tsv $(KEY_BAD)/$$fault/timing/func/$$corner/ || exit 1; \
	done; done
	@rm $(KEY_BAD)/phasor/timing/func/FF/sta.tsv $(KEY_BAD)/parse/timing/func/SS/sta.tsv
	@grep -v 'input_phasor' $(BUILD)/signoff/olingo_sre/timing/func/FF/sta.tsv > $(KEY_BAD)/phasor/timing/func/FF/sta.tsv
	@awk -F'\t' 'BEGIN { OFS = "\t" } /^slack\t/ && !done { NF = 3; done = 1 } { print }' \
	    $(BUILD)/signoff/olingo_sre/timing/func/SS/sta.tsv > $(KEY_BAD)/parse/timing/func/SS/sta.tsv
	@for fault in phasor parse; do \
	    case $$fault in \
	        phasor) message="^FAIL phasor: no phasor registers .* endpoint in" ;; \
	        parse)  message="^FAIL .*/parse/timing/func/SS/sta.tsv line [0-9]+ does not parse" ;; \
	    esac; \
	    $(PYTHON) flow/key_endpoints.py $(KEY_BAD)/$$fault > $(KEY_BAD)/$$fault.txt 2>&1; \
	    status=$$?; \
	    echo "$$fault fault:"; grep "^FAIL" $(KEY_BAD)/$$fault.txt; \
	    if [ $$status -ne 1 ] || ! grep -qE "$$message" $(KEY_BAD)/$$fault.txt; then \
	        echo "report-key-endpoints-bad: the report did not fail on the $$fault fault"; exit 1; \
	    fi; \
	done; \
	echo "report-key-endpoints-bad: the report failed on each fault, as it must"

signoff-wide: final check-wide-def picture check-floorplan check-physical equivalence equivalence-bad scan-sim xprop lanes1 \
              bench-bad case-compare case-compare-bad
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --record --out $(BUILD)/signoff/olingo_sre
	$(SIGNOFF) run $(CONFIG_1G5) -j $(THREADS) --record --out $(BUILD)/signoff/olingo_sre_1g5
	$(MAKE) --no-print-directory handoff-views report-hold report-hold-step report-scan-enable \
	    report-scan-enable-bad report-paths report-classes report-input-loads power-breakdown power-breakdown-1g5

# The square derivative: its layout, its own checks, its sign-off run and
# its hand-off views and reports
signoff-sq:
	$(SQUARE) final picture picture-placed check-floorplan check-floorplan-bad check-physical equivalence \
	    equivalence-bad scan-sim xprop
	$(MAKE) --no-print-directory check-wide-def-bad check-square-def check-square-def-bad
	$(SIGNOFF) run $(CONFIG_SQ) -j $(THREADS) --record --out $(BUILD)/signoff/olingo_sre_sq
	$(MAKE) --no-print-directory signoff-sq-reports

signoff-sq-reports:
	$(SQUARE) handoff-views report-hold report-hold-step report-scan-enable report-paths report-input-loads \
	    report-band report-congestion
	$(MAKE) --no-print-directory power-breakdown-sq

# The hand-off views and their checks, against the sign-off run of the same
# layout
handoff-views: handoff-check handoff-check-bad handoff-pins handoff-pins-bad \
               interface-table

# In CI the views take the parasitics and figures of the layout checks.
handoff-ci: layout-checks
	$(MAKE) --no-print-directory handoff-ci-views

handoff-ci-views:
	$(MAKE) --no-print-directory handoff-views \
	    FLOW_SIGNOFF_REPORT=$(abspath $(BUILD))/signoff/layout/report.json \
	    FLOW_SIGNOFF_REPORT_1G5=$(abspath $(BUILD))/signoff/layout_1g5/report.json \
	    FLOW_SIGNOFF=$(abspath $(BUILD))/signoff/layout

# The single-macro derivative: its synthesis and layout, its own checks,
# its sign-off run and its hand-off views and reports
signoff-m64:
	$(M64) final picture picture-placed check-floorplan check-floorplan-bad check-physical equivalence \
	    scan-sim xprop
	$(MAKE) --no-print-directory check-m64-def check-m64-def-bad
	$(SIGNOFF) run $(CONFIG_M64) -j $(THREADS) --record --out $(BUILD)/signoff/olingo_sre_m64
	$(MAKE) --no-print-directory signoff-m64-reports

signoff-m64-reports:
	$(M64) handoff-views report-hold report-hold-step report-scan-enable report-paths report-input-loads \
	    report-band report-congestion
	$(MAKE) --no-print-directory power-breakdown-m64 report-drop report-drop-bad

release: check-synth-like signoff
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --release --out $(BUILD)/signoff/release
	$(SIGNOFF) run $(CONFIG_1G5) -j $(THREADS) --release --out $(BUILD)/signoff/release_1g5
	$(SIGNOFF) run $(CONFIG_SQ) -j $(THREADS) --release --out $(BUILD)/signoff/release_sq
	$(SIGNOFF) run $(CONFIG_M64) -j $(THREADS) --release --out $(BUILD)/signoff/release_m64

# Each layout must rebuild to release 1.6's final DEF, by SHA-256. Each
# check has a bad case that compares another layout's DEF, which must
# differ. They run in make signoff; CI leaves them out, because a machine of
# another kind need not repeat a layout bit for bit.
RELEASED_DEF        ?= bceef51fc78025647729b7f082f38fc0fab947bd69f04d0bb5473f51044e9210
RELEASED_SQUARE_DEF ?= f6d072c204d26f04d98ca04b9cae944d00fda6def10ae7176767b033587b3761
RELEASED_M64_DEF    ?= 8a5a1c93012234ca6b6f290ca2fbb2305467509d06782d632d5fe8d30de82b3d
WIDE_DEF            ?= $(BUILD)/flow/final/olingo_sre.def
SQUARE_DEF          ?= $(BUILD)/flow_sq/final/olingo_sre.def
M64_DEF             ?= $(BUILD)/flow_m64/final/olingo_sre.def

# $(call check_def,NAME,DEF,SHA-256): passes when the DEF has that digest
check_def = test -s $(2) || { echo "$(1): no $(2)"; exit 1; }; \
    sum=$$(sha256sum $(2) | cut -d' ' -f1); \
    if [ "$$sum" = "$(3)" ]; then echo "$(1): $(2) is release 1.6's (SHA-256 $$sum)"; \
    else echo "$(1): $(2) differs from release 1.6's (SHA-256 $$sum)"; exit 1; fi

# $(call check_def_bad,NAME,TARGET,VARIABLE,OTHER DEF): the check on another
# layout's DEF must fail
check_def_bad = if $(MAKE) --no-print-directory $(2) $(3)=$(4); then \
        echo "$(1): $(4) passed as the released DEF"; exit 1; \
    else echo "$(1): $(4) was told apart, as it must"; fi

check-wide-def: final
	@$(call check_def,check-wide-def,$(WIDE_DEF),$(RELEASED_DEF))

check-wide-def-bad: layout-sq
	@$(call check_def_bad,check-wide-def-bad,check-wide-def,WIDE_DEF,$(SQUARE_DEF))

check-square-def:
	@$(SQUARE) final
	@$(call check_def,check-square-def,$(SQUARE_DEF),$(RELEASED_SQUARE_DEF))

check-square-def-bad: final
	@$(call check_def_bad,check-square-def-bad,check-square-def,SQUARE_DEF,$(WIDE_DEF))

check-m64-def:
	@$(M64) final
	@$(call check_def,check-m64-def,$(M64_DEF),$(RELEASED_M64_DEF))

check-m64-def-bad: final
	@$(call check_def_bad,check-m64-def-bad,check-m64-def,M64_DEF,$(WIDE_DEF))

# The square layout in CI: built, its floorplan check with the bad cases,
# its final netlist proved against the RTL, and the sign-off's layout checks
layout-sq:
	$(SQUARE) $(CI_DERIVATIVE) final check-floorplan check-floorplan-bad equivalence

ci-sq: layout-sq
	$(SIGNOFF) run $(CONFIG_SQ) -j $(THREADS) --only $(LAYOUT_CHECKS) --out $(BUILD)/signoff/layout_sq

# The single-macro derivative in CI: its synthesis proved against its RTL,
# its layout to GDS with the floorplan check and its bad cases, and the
# sign-off's layout checks
layout-m64:
	$(M64) $(CI_DERIVATIVE) final check-floorplan check-floorplan-bad equivalence


# ------------------------------------------------------------------------------
# Static drop map
# ------------------------------------------------------------------------------

# The static drop of a sign-off run by region, and its map. The bad case
# runs it on two damaged copies of the run's VDD voltages: one line cut
# short and one pin above the supply. Each must fail on its own fault.
DROP_RUN ?= $(BUILD)/signoff/olingo_sre_m64
DROP_DEF ?= $(BUILD)/flow_m64/final/olingo_sre.def
DROP_PNG ?= $(BUILD)/drop/drop_m64.png
DROP_BAD  = $(BUILD)/drop_bad
report-drop:
	@mkdir -p $(dir $(DROP_PNG))
	@$(PYTHON) flow/drop_map.py $(DROP_RUN) $(DROP_DEF) $(DROP_PNG)

report-drop-bad:
	@rm -rf $(DROP_BAD)
	@for fault in parse supply; do \
	    mkdir -p $(DROP_BAD)/$$fault/ir && \
	    ln -s $(abspath $(DROP_RUN))/ir/VSS.voltage.csv $(DROP_BAD)/$$fault/ir/ || exit 1; \
	done
	@awk -F, 'NR == 100 { print $$1 "," $$2 "," $$3; next } { print }' $(DROP_RUN)/ir/VDD.voltage.csv \
	    > $(DROP_BAD)/parse/ir/VDD.voltage.csv
	@awk -F, 'BEGIN { OFS = "," } NR == 100 { $$6 = "0.750000" } { print }' $(DROP_RUN)/ir/VDD.voltage.csv \
	    > $(DROP_BAD)/supply/ir/VDD.voltage.csv
	@for fault in parse supply; do \
	    case $$fault in \
	        parse)  message="^FAIL drop map: .*VDD.voltage.csv line 100 does not parse" ;; \
	        supply) message="^FAIL drop map: .*VDD.voltage.csv line 100: .* above the 0.700 V supply" ;; \
	    esac; \
	    $(PYTHON) flow/drop_map.py $(DROP_BAD)/$$fault $(DROP_DEF) $(DROP_BAD)/$$fault.png > $(DROP_BAD)/$$fault.txt 2>&1; \
	    status=$$?; \
	    echo "$$fault fault:"; grep "^FAIL" $(DROP_BAD)/$$fault.txt; \
	    if [ $$status -ne 1 ] || ! grep -qE "$$message" $(DROP_BAD)/$$fault.txt; then \
	        echo "report-drop-bad: the map did not fail on the $$fault fault"; exit 1; \
	    fi; \
	done; \
	echo "report-drop-bad: the map failed on each fault, as it must"

# ------------------------------------------------------------------------------
# Power report
# ------------------------------------------------------------------------------

POWER_RUN     ?= $(BUILD)/signoff/olingo_sre
POWER_NETLIST ?= $(BUILD)/flow/final/olingo_sre.v
POWER_TEXT    ?= $(BUILD)/power/power_breakdown.txt
POWER_TSV     ?= $(BUILD)/power/power_breakdown.tsv
POWER_BAD      = $(BUILD)/power_bad

# Workload power of a sign-off run by class and by unit. It reads the run
# and netlist already built, and fails if they are missing. The second
# target reports the 1.5 GHz grade's run.
power-breakdown-1g5:
	@$(MAKE) --no-print-directory power-breakdown POWER_RUN=$(BUILD)/signoff/olingo_sre_1g5 \
	    POWER_TEXT=$(BUILD)/power/power_breakdown_1g5.txt POWER_TSV=$(BUILD)/power/power_breakdown_1g5.tsv

power-breakdown-sq:
	@$(MAKE) --no-print-directory power-breakdown POWER_RUN=$(BUILD)/signoff/olingo_sre_sq \
	    POWER_NETLIST=$(BUILD)/flow_sq/final/olingo_sre.v \
	    POWER_TEXT=$(BUILD)/power/power_breakdown_sq.txt POWER_TSV=$(BUILD)/power/power_breakdown_sq.tsv

power-breakdown-m64:
	@$(MAKE) --no-print-directory power-breakdown POWER_RUN=$(BUILD)/signoff/olingo_sre_m64 \
	    POWER_NETLIST=$(BUILD)/flow_m64/final/olingo_sre.v \
	    POWER_TEXT=$(BUILD)/power/power_breakdown_m64.txt POWER_TSV=$(BUILD)/power/power_breakdown_m64.tsv

power-breakdown:
	@mkdir -p $(dir $(POWER_TEXT)) $(dir $(POWER_TSV))
	@rm -f $(POWER_TEXT) $(POWER_TSV)
	@$(PYTHON) flow/power_breakdown.py $(POWER_RUN) $(POWER_NETLIST) --text $(POWER_TEXT) --tsv $(POWER_TSV)

# The same report on three damaged copies of its inputs: the power table cut
# off inside a row, the figures without power_mw and the netlist without its
# clk port. Each copy must fail on its own item.
power-breakdown-bad:
	@rm -rf $(POWER_BAD)
	@for item in rows figures clock; do \
	    mkdir -p $(POWER_BAD)/$$item/power && \
	    ln -s $(abspath $(POWER_RUN))/report.json $(POWER_BAD)/$$item/report.json && \
	    ln -s $(abspath $(POWER_RUN))/power/instances.tsv $(POWER_BAD)/$$item/power/instances.tsv && \
	    ln -s $(abspath $(POWER_NETLIST)) $(POWER_BAD)/$$item/olingo_sre.v || exit 1; \
	done
	@rows=$$(wc -l < $(POWER_RUN)/power/instances.tsv) && rm $(POWER_BAD)/rows/power/instances.tsv && \
	    perl -ne 'print if $$. < '$$((rows / 2))'; if ($$. == '$$((rows / 2))') { s/^((?:[^\t]*\t){3}).*/$$1/s; print; last }' \
	        $(POWER_RUN)/power/instances.tsv > $(POWER_BAD)/rows/power/instances.tsv
	@rm $(POWER_BAD)/figures/report.json && \
	    $(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"]["power_mw"]; \
	        json.dump(report, open(sys.argv[2], "w"), indent=1)' $(POWER_RUN)/report.json $(POWER_BAD)/figures/report.json || \
	    { echo "power-breakdown-bad: no figures fault could be made"; exit 1; }
	@rm $(POWER_BAD)/clock/olingo_sre.v && \
	    perl -0pe 's/^(module olingo_sre \()clk,\s*/$$1/m; s/^\s*input clk;\n//m' \
	        $(POWER_NETLIST) > $(POWER_BAD)/clock/olingo_sre.v
	@awk -F'\t' 'END { exit !(NF < 6) }' $(POWER_BAD)/rows/power/instances.tsv || \
	    { echo "power-breakdown-bad: no rows fault could be made"; exit 1; }
	@! grep -qE '^\s*input clk;|\(clk,' $(POWER_BAD)/clock/olingo_sre.v || \
	    { echo "power-breakdown-bad: no clock fault could be made"; exit 1; }
	@for item in rows figures clock; do \
	    $(PYTHON) flow/power_breakdown.py $(POWER_BAD)/$$item $(POWER_BAD)/$$item/olingo_sre.v \
	        > $(POWER_BAD)/$$item.txt 2>&1; \
	    status=$$?; \
	    echo "$$item fault:"; grep -E "^(FAIL|CHECK)" $(POWER_BAD)/$$item.txt; \
	    if [ $$status -ne 1 ] || ! grep -q "^FAIL $$item:" $(POWER_BAD)/$$item.txt; then \
	        echo "power-breakdown-bad: the report did not fail on the $$item fault"; exit 1; \
	    fi; \
	done; \
	echo "power-breakdown-bad: the report failed on each fault, as it must"

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# CI first runs the quick checks and builds the 2:1 layout, then four lanes
# side by side: the 2:1 layout's checks at 1.4 GHz, the synthesis choices
# file and the layout checks at 1.5 GHz, the square layout and the
# single-macro derivative. Each lane runs
# its targets one after the other; the layouts keep their pinned thread
# count and the sign-off runs share the cores. The derivatives leave out
# their GDS, which no layout check reads, and read a copy of the 2:1 final
# DEF for their floorplan bad cases, so that nothing rebuilds the 2:1 layout
# while another lane reads it. The hand-off views of the 2:1 layout come
# last, from both of its layout check runs.
CI_THREADS    ?= 4
CI_WIDE_DEF    = $(abspath $(BUILD))/ci/wide_final.def
CI_DERIVATIVE ?=
CI_LANES       = ci-func ci-1g5 ci-sq ci-m64
CI_FUNC        = function check-floorplan check-floorplan-bad early layout-checks-func check-physical \
                 check-physical-bad report-hold-step-bad equivalence equivalence-bad scan-sim scan-sim-bad \
                 xprop xprop-bad
CI_START       = check-generated case-compare case-compare-bad bench-bad lanes1 final

.PHONY: ci-func ci-1g5 layout-checks-func layout-checks-1g5 handoff-ci-views

ci:
	$(MAKE) --no-print-directory $(CI_START)
	mkdir -p $(BUILD)/ci && cp $(BUILD)/flow/final/olingo_sre.def $(CI_WIDE_DEF)
	$(MAKE) --no-print-directory -j $(words $(CI_LANES)) --output-sync=recurse THREADS=$(CI_THREADS) \
	    CI_DERIVATIVE="FLOW_GDS=0 FLOW_WIDE_DEF=$(CI_WIDE_DEF)" $(CI_LANES)
	$(MAKE) --no-print-directory handoff-ci-views
	@echo "ci: $(words $(CI_START) $(CI_FUNC) check-synth-like layout-checks-1g5 ci-sq ci-m64 function-m64 handoff-ci-views) targets passed, 0 failed"

ci-func:
	$(MAKE) --no-print-directory -j1 $(CI_FUNC)

ci-1g5:
	$(MAKE) --no-print-directory check-synth-like
	$(SIGNOFF) run $(CONFIG_1G5) -j $(THREADS) --only $(LAYOUT_CHECKS) --out $(BUILD)/signoff/layout_1g5

ci-m64:
	$(MAKE) --no-print-directory -j1 function-m64 layout-m64
	$(SIGNOFF) run $(CONFIG_M64) -j $(THREADS) --only $(LAYOUT_CHECKS) --out $(BUILD)/signoff/layout_m64

clean:
	rm -rf $(BUILD)/*

include tools/flow.mk
-include tools/sim.mk
