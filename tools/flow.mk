# ==============================================================================
# flow.mk
# Synthesis and layout targets for olingo_sre
# ==============================================================================

FLOW_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_BUILD   ?= $(FLOW_ROOT)/build/flow
FLOW_THREADS ?= 8
export FLOW_HOME ?= /opt/orfs/flow

FLOW_SYNTH_TOOL  = gatesyn
FLOW_LAYOUT_TOOL = /usr/local/bin/laypnr

FLOW_STAGE   = sh $(FLOW_ROOT)/flow/stage.sh
FLOW_SDC     = $(FLOW_ROOT)/constraints/olingo_sre_flow.sdc
FLOW_SDCS    = $(wildcard $(FLOW_ROOT)/constraints/*.sdc)
FLOW_CONFIG  = $(FLOW_ROOT)/flow/config.mk
FLOW_RTL     = $(shell cd $(FLOW_ROOT) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

FLOW_WORK    = $(FLOW_BUILD)/orfs
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/olingo_sre/base
FLOW_LOGS    = $(FLOW_BUILD)/logs
FLOW_STAMPS  = $(FLOW_BUILD)/stamps

# The layout runs in the stock flow, on the layout tool, from the netlist
# that synthesis wrote.
FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=base \
            OPENROAD_EXE=$(FLOW_LAYOUT_TOOL) NUM_CORES=$(FLOW_THREADS)

FLOW_LAYOUT_RUN = $(FLOW_LAYOUT_TOOL) -exit -no_init -threads $(FLOW_THREADS)

# $(call flow_session,NAME,COMMANDS): runs the commands in one layout session
# from a script in the build folder, with its log beside it.
flow_session = printf '%s\n' $(2) > $(FLOW_BUILD)/$(1).tcl && \
    $(FLOW_LAYOUT_RUN) $(FLOW_BUILD)/$(1).tcl > $(FLOW_BUILD)/$(1).txt 2>&1

.PHONY: synth floorplan place cts route final check-floorplan check-floorplan-bad \
        report-place report-cts report-route flow-clean

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth:
	@mkdir -p $(FLOW_BUILD)/synth $(FLOW_RESULTS)
	@cd $(FLOW_ROOT) && $(FLOW_STAGE) synth $(FLOW_BUILD) $(FLOW_BUILD)/synth/olingo_sre.v \
	    design.json $(FLOW_RTL) tools/synth.tcl $(FLOW_SDCS) -- \
	    sh -c '$(FLOW_SYNTH_TOOL) tools/synth.tcl $(FLOW_BUILD)/synth $(FLOW_SDC) $(FLOW_RTL) \
	        > $(FLOW_LOGS)/synth.log 2>&1 || { tail -20 $(FLOW_LOGS)/synth.log; exit 1; }'
	@cd $(FLOW_ROOT) && $(FLOW_STAGE) synth_odb $(FLOW_BUILD) $(FLOW_RESULTS)/1_synth.odb \
	    $(FLOW_STAMPS)/synth $(FLOW_CONFIG) -- \
	    sh -c 'cp $(FLOW_BUILD)/synth/olingo_sre.v $(FLOW_RESULTS)/1_2_yosys.v && \
	        echo "source $(FLOW_SDC)" > $(FLOW_RESULTS)/1_2_yosys.sdc && \
	        $(FLOW_ORFS) do-1_synth > $(FLOW_LOGS)/synth_odb.log 2>&1'
	@cd $(FLOW_ROOT) && $(call flow_session,units,"read_db $(FLOW_RESULTS)/1_synth.odb" "source flow/unit_report.tcl")
	@grep -E "FLOW-040|SDC-002" $(FLOW_LOGS)/synth.log || true
	@sed -n '/^unit /,$$p' $(FLOW_BUILD)/units.txt

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

floorplan: synth
	@cd $(FLOW_ROOT) && $(FLOW_STAGE) floorplan $(FLOW_BUILD) $(FLOW_RESULTS)/2_floorplan.odb \
	    $(FLOW_STAMPS)/synth_odb $(FLOW_CONFIG) $(FLOW_SDCS) \
	    flow/die.tcl flow/scan_swap.tcl flow/macros.tcl flow/floorplan_plan.tcl flow/tapcell.tcl flow/pdn.tcl flow/pins.tcl -- \
	    sh -c '$(FLOW_ORFS) do-floorplan > $(FLOW_LOGS)/floorplan.log 2>&1 || { tail -30 $(FLOW_LOGS)/floorplan.log; exit 1; }'
	@grep -h "^Outline:\|^Floorplan:\|^Scan:" $(FLOW_LOGS)/floorplan.log || true

place: floorplan
	@cd $(FLOW_ROOT) && $(FLOW_STAGE) place $(FLOW_BUILD) $(FLOW_RESULTS)/3_place.odb \
	    $(FLOW_STAMPS)/floorplan flow/scan_stitch.tcl flow/place_repair.tcl -- \
	    sh -c '$(FLOW_ORFS) do-place > $(FLOW_LOGS)/place.log 2>&1 || { tail -30 $(FLOW_LOGS)/place.log; exit 1; }'
	@mkdir -p $(FLOW_BUILD)/placed
	@$(call flow_session,placed_def,"read_db $(FLOW_RESULTS)/3_place.odb" "write_def $(FLOW_BUILD)/placed/olingo_sre.def")
	@$(MAKE) --no-print-directory -f $(FLOW_ROOT)/tools/flow.mk report-place

cts: place
	@cd $(FLOW_ROOT) && $(FLOW_STAGE) cts $(FLOW_BUILD) $(FLOW_RESULTS)/4_cts.odb \
	    $(FLOW_STAMPS)/place flow/cts_before.tcl flow/cts_after.tcl -- \
	    sh -c '$(FLOW_ORFS) do-cts > $(FLOW_LOGS)/cts.log 2>&1 || { tail -30 $(FLOW_LOGS)/cts.log; exit 1; }'
	@$(MAKE) --no-print-directory -f $(FLOW_ROOT)/tools/flow.mk report-cts

route: cts
	@cd $(FLOW_ROOT) && $(FLOW_STAGE) route $(FLOW_BUILD) $(FLOW_RESULTS)/5_route.odb \
	    $(FLOW_STAMPS)/cts -- \
	    sh -c '$(FLOW_ORFS) do-route > $(FLOW_LOGS)/route.log 2>&1 || { tail -30 $(FLOW_LOGS)/route.log; exit 1; }'
	@grep "DRT-9910\|violations = " $(FLOW_LOGS)/route.log | tail -1
	@$(MAKE) --no-print-directory -f $(FLOW_ROOT)/tools/flow.mk report-route

final: route
	@cd $(FLOW_ROOT) && $(FLOW_STAGE) final $(FLOW_BUILD) $(FLOW_RESULTS)/6_final.gds \
	    $(FLOW_STAMPS)/route -- \
	    sh -c '$(FLOW_ORFS) do-finish do-gds > $(FLOW_LOGS)/final.log 2>&1 || { tail -30 $(FLOW_LOGS)/final.log; exit 1; }'
	@mkdir -p $(FLOW_BUILD)/final
	@$(call flow_session,final_def,"read_db $(FLOW_RESULTS)/6_final.odb" "write_def $(FLOW_BUILD)/final/olingo_sre.def")
	@cp $(FLOW_RESULTS)/6_final.gds $(FLOW_BUILD)/final/olingo_sre.gds
	@cp $(FLOW_RESULTS)/6_final.v $(FLOW_BUILD)/final/olingo_sre.v
	@echo "final: $(FLOW_BUILD)/final/olingo_sre.def, .gds and .v"

# ------------------------------------------------------------------------------
# Reports and checks
# ------------------------------------------------------------------------------

report-place:
	@cd $(FLOW_ROOT) && $(call flow_session,timing_place,"read_db $(FLOW_RESULTS)/3_place.odb" \
	    "set clock_tree_built 0" "source flow/report_timing.tcl" "source flow/unit_report.tcl") \
	    || { tail -20 $(FLOW_BUILD)/timing_place.txt; exit 1; }
	@sed -n '/^Timing summary/,/^$$/p' $(FLOW_BUILD)/timing_place.txt

report-cts:
	@cd $(FLOW_ROOT) && $(call flow_session,timing_cts,"read_db $(FLOW_RESULTS)/4_cts.odb" \
	    "set clock_tree_built 1" "source flow/report_timing.tcl" "source flow/unit_report.tcl") \
	    || { tail -20 $(FLOW_BUILD)/timing_cts.txt; exit 1; }
	@sed -n '/^Timing summary/,/^$$/p' $(FLOW_BUILD)/timing_cts.txt

report-route:
	@cd $(FLOW_ROOT) && $(call flow_session,timing_route,"read_db $(FLOW_RESULTS)/5_route.odb" \
	    "set clock_tree_built 1" "set spef_file $(FLOW_BUILD)/route_slow.spef" "source flow/report_timing.tcl" "source flow/unit_report.tcl") \
	    || { tail -20 $(FLOW_BUILD)/timing_route.txt; exit 1; }
	@cd $(FLOW_ROOT) && $(call flow_session,timing_route_fast,"read_db $(FLOW_RESULTS)/5_route.odb" \
	    "set clock_tree_built 1" "set spef_file $(FLOW_BUILD)/route_fast.spef" "set corner FF" "source flow/report_timing.tcl") \
	    || { tail -20 $(FLOW_BUILD)/timing_route_fast.txt; exit 1; }
	@sed -n '/^Timing summary/,/^$$/p' $(FLOW_BUILD)/timing_route.txt $(FLOW_BUILD)/timing_route_fast.txt

check-floorplan: place
	@cd $(FLOW_ROOT) && $(call flow_session,check_floorplan,"read_db $(FLOW_RESULTS)/3_place.odb" \
	    "source flow/check_floorplan.tcl"); \
	    grep -E "^(PASS|FAIL|CHECK)" $(FLOW_BUILD)/check_floorplan.txt; \
	    grep -q "^CHECK PASS" $(FLOW_BUILD)/check_floorplan.txt

# The same check on a copy of the placed design with one half B stack turned
# to MY, so that its pins face away from the channel. The check must fail.
check-floorplan-bad: place
	@cd $(FLOW_ROOT) && $(call flow_session,check_floorplan_bad,"read_db $(FLOW_RESULTS)/3_place.odb" \
	    "source tests/cases/floorplan_flipped_macro.tcl" "source flow/check_floorplan.tcl"); \
	    grep -E "^(PASS|FAIL|CHECK)" $(FLOW_BUILD)/check_floorplan_bad.txt; \
	    if grep -q "^CHECK FAIL" $(FLOW_BUILD)/check_floorplan_bad.txt; then \
	        echo "check-floorplan-bad: the check failed on the flipped macro, as it must"; \
	    else \
	        echo "check-floorplan-bad: the check did not fail on the flipped macro"; exit 1; \
	    fi

flow-clean:
	rm -rf $(FLOW_WORK) $(FLOW_STAMPS) $(FLOW_LOGS) $(FLOW_BUILD)/synth
