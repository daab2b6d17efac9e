# ==============================================================================
# flow.mk
# Synthesis and layout targets for olingo_sre
# ==============================================================================

SHELL        := /bin/bash
FLOW_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_THREADS ?= 8

# The 2:1 layout (wide), the square derivative (square) and the single-macro
# derivative (FLOW_MEMORIES=m64, in the 2:1 outline) are variants of one
# flow, each with its own design file, build folder, work area and results.
FLOW_OUTLINE  ?= wide
FLOW_MEMORIES ?= released
ifeq ($(FLOW_MEMORIES),m64)
ifneq ($(FLOW_OUTLINE),wide)
$(error FLOW_MEMORIES=m64 is built in the wide outline only, not $(FLOW_OUTLINE))
endif
FLOW_VARIANT = m64
FLOW_SUFFIX  = _m64
FLOW_DESIGN  = design_m64.json
else ifneq ($(FLOW_MEMORIES),released)
$(error FLOW_MEMORIES must be released or m64, not $(FLOW_MEMORIES))
else ifeq ($(FLOW_OUTLINE),wide)
FLOW_VARIANT = base
FLOW_SUFFIX  =
FLOW_DESIGN  = design.json
else ifeq ($(FLOW_OUTLINE),square)
FLOW_VARIANT = sq
FLOW_SUFFIX  = _sq
FLOW_DESIGN  = design.json
else
$(error FLOW_OUTLINE must be wide or square, not $(FLOW_OUTLINE))
endif
export FLOORPLAN_OUTLINE  := $(FLOW_OUTLINE)
export FLOORPLAN_MEMORIES := $(FLOW_MEMORIES)

# The sign-off configuration of the layout's 1.4 GHz level
FLOW_LEVEL_TOML = signoff/olingo_sre$(FLOW_SUFFIX).toml
FLOW_BUILD   ?= $(FLOW_ROOT)/build/flow$(FLOW_SUFFIX)

# The sign-off run of the layout's 1.4 GHz level, whose parasitics and
# figures the reports and views read
FLOW_SIGNOFF_RUN ?= $(FLOW_ROOT)/build/signoff/olingo_sre$(FLOW_SUFFIX)
export FLOW_HOME ?= /opt/orfs/flow

FLOW_SYNTH_TOOL  = gatesyn
FLOW_LAYOUT_TOOL = /usr/local/bin/laypnr

FLOW_STAGE   = sh $(FLOW_ROOT)/flow/stage.sh
FLOW_SDC     = $(FLOW_ROOT)/constraints/olingo_sre_flow.sdc
FLOW_SDCS    = $(wildcard $(FLOW_ROOT)/constraints/*.sdc)
FLOW_CONFIG  = $(FLOW_ROOT)/flow/config.mk
FLOW_RTL     = $(shell cd $(FLOW_ROOT) && python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_DESIGN))

FLOW_WORK    = $(FLOW_BUILD)/orfs
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/olingo_sre/$(FLOW_VARIANT)
FLOW_LOGS    = $(FLOW_BUILD)/logs
FLOW_STAMPS  = $(FLOW_BUILD)/stamps

# The layout runs in the stock flow, on the layout tool, from the netlist
# that synthesis wrote.
FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
            OPENROAD_EXE=$(FLOW_LAYOUT_TOOL) NUM_CORES=$(FLOW_THREADS)

FLOW_LAYOUT_RUN = $(FLOW_LAYOUT_TOOL) -exit -no_init -threads $(FLOW_THREADS)

# $(call flow_session,NAME,COMMANDS): runs the commands in one layout session
# from a script in the build folder, with its log beside it.
flow_session = printf '%s\n' $(2) > $(FLOW_BUILD)/$(1).tcl && \
    $(FLOW_LAYOUT_RUN) $(FLOW_BUILD)/$(1).tcl > $(FLOW_BUILD)/$(1).txt 2>&1

.PHONY: synth floorplan place cts route final check-floorplan check-floorplan-bad synth-like check-synth-like \
        check-physical check-physical-bad equivalence equivalence-bad handoff picture \
        report-place report-cts report-route report-hold report-hold-step report-hold-step-bad \
        report-hold-trace report-scan-enable report-scan-enable-bad report-paths report-classes \
        report-input-loads report-band report-congestion picture-placed flow-clean

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The square derivative takes a copy of the 2:1 layout's synthesized netlist.
# The single-macro derivative is synthesized from its own design file by the
# same script and settings.
FLOW_WIDE_BUILD = $(FLOW_ROOT)/build/flow

# Each synthesis builds its operators as release 1.5's synthesis of
# design.json did (synthesize -like), so that a small change of the RTL
# keeps the operators as they were built. The single-macro
# derivative's RTL differs by the bank wrapper alone, which holds no
# operator, so it takes the same file. The file is written by
# 'make synth-like' from release 1.5's commit.
FLOW_LIKE_COMMIT = 8a32fed
FLOW_LIKE        = tools/synth_like.txt

synth:
	@mkdir -p $(FLOW_BUILD)/synth $(FLOW_RESULTS)
ifneq ($(FLOW_VARIANT),sq)
	@cd $(FLOW_ROOT) && $(FLOW_STAGE) synth $(FLOW_BUILD) $(FLOW_BUILD)/synth/olingo_sre.v \
	    $(FLOW_DESIGN) $(FLOW_RTL) tools/synth.tcl $(FLOW_SDCS) $(FLOW_LIKE) -- \
	    sh -c 'SYNTH_LIKE=$(FLOW_LIKE) $(FLOW_SYNTH_TOOL) tools/synth.tcl $(FLOW_BUILD)/synth $(FLOW_SDC) $(FLOW_RTL) \
	        > $(FLOW_LOGS)/synth.log 2>&1 || { tail -20 $(FLOW_LOGS)/synth.log; exit 1; }'
	@grep -E "FLOW-063" $(FLOW_LOGS)/synth.log || { echo "synth: no count of operators built -like $(FLOW_LIKE)"; exit 1; }
else
	@$(if $(FLOW_WIDE_DEF),test -s $(FLOW_WIDE_BUILD)/synth/olingo_sre.v,$(MAKE) --no-print-directory -f $(FLOW_ROOT)/tools/flow.mk \
	    synth FLOW_OUTLINE=wide FLOW_MEMORIES=released FLOW_BUILD=$(FLOW_WIDE_BUILD))
	@cd $(FLOW_ROOT) && $(FLOW_STAGE) synth $(FLOW_BUILD) $(FLOW_BUILD)/synth/olingo_sre.v \
	    $(FLOW_WIDE_BUILD)/synth/olingo_sre.v -- \
	    sh -c 'rm -rf $(FLOW_BUILD)/synth && cp -r $(FLOW_WIDE_BUILD)/synth $(FLOW_BUILD)/synth'
endif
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
	    $(FLOW_STAMPS)/floorplan flow/scan_common.tcl flow/scan_stitch.tcl flow/spare_cells.tcl \
	    flow/scan_enable_tree.tcl flow/place_repair.tcl flow/port_buffers.tcl -- \
	    sh -c '$(FLOW_ORFS) do-place > $(FLOW_LOGS)/place.log 2>&1 || { tail -30 $(FLOW_LOGS)/place.log; exit 1; }'
	@mkdir -p $(FLOW_BUILD)/placed
	@$(call flow_session,placed_def,"read_db $(FLOW_RESULTS)/3_place.odb" "write_def $(FLOW_BUILD)/placed/olingo_sre.def")
	@$(MAKE) --no-print-directory -f $(FLOW_ROOT)/tools/flow.mk report-place

cts: place
	@cd $(FLOW_ROOT) && $(FLOW_STAGE) cts $(FLOW_BUILD) $(FLOW_RESULTS)/4_cts.odb \
	    $(FLOW_STAMPS)/place flow/cts_before.tcl flow/clock_gate_copies.tcl flow/cts_after.tcl flow/scan_common.tcl \
	    flow/scan_order.tcl flow/port_buffers.tcl -- \
	    sh -c '$(FLOW_ORFS) do-cts > $(FLOW_LOGS)/cts.log 2>&1 || { tail -30 $(FLOW_LOGS)/cts.log; exit 1; }'
	@$(MAKE) --no-print-directory -f $(FLOW_ROOT)/tools/flow.mk report-cts

route: cts
	@cd $(FLOW_ROOT) && $(FLOW_STAGE) route $(FLOW_BUILD) $(FLOW_RESULTS)/5_route.odb \
	    $(FLOW_STAMPS)/cts -- \
	    sh -c '$(FLOW_ORFS) do-route > $(FLOW_LOGS)/route.log 2>&1 || { tail -30 $(FLOW_LOGS)/route.log; exit 1; }'
	@grep "DRT-9910\|violations = " $(FLOW_LOGS)/route.log | tail -1
	@$(MAKE) --no-print-directory -f $(FLOW_ROOT)/tools/flow.mk report-route

# The final views are rewritten only where the stage made new ones, and then
# by renaming, so that a run reading them while the target is made again
# never sees a file in writing.
flow_final_copy = if [ ! -s $(FLOW_BUILD)/final/$(2) ] || [ $(FLOW_RESULTS)/$(1) -nt $(FLOW_BUILD)/final/$(2) ]; then \
    cp $(FLOW_RESULTS)/$(1) $(FLOW_BUILD)/final/$(2).new && mv $(FLOW_BUILD)/final/$(2).new $(FLOW_BUILD)/final/$(2); fi

# FLOW_GDS=0 finishes the layout without the GDS merge, for runs that read
# only the DEF and netlist (the derivatives in CI).
FLOW_GDS ?= 1
ifeq ($(FLOW_GDS),1)
FLOW_FINAL_OUTPUT = 6_final.gds
FLOW_FINAL_STEPS  = do-finish do-gds
else
FLOW_FINAL_OUTPUT = 6_final.odb
FLOW_FINAL_STEPS  = do-finish
endif

final: route
	@cd $(FLOW_ROOT) && $(FLOW_STAGE) final $(FLOW_BUILD) $(FLOW_RESULTS)/$(FLOW_FINAL_OUTPUT) \
	    $(FLOW_STAMPS)/route -- \
	    sh -c '$(FLOW_ORFS) $(FLOW_FINAL_STEPS) > $(FLOW_LOGS)/final.log 2>&1 || { tail -30 $(FLOW_LOGS)/final.log; exit 1; }'
	@mkdir -p $(FLOW_BUILD)/final
	@if [ ! -s $(FLOW_BUILD)/final/olingo_sre.def ] || [ $(FLOW_RESULTS)/6_final.odb -nt $(FLOW_BUILD)/final/olingo_sre.def ]; then \
	    $(call flow_session,final_def,"read_db $(FLOW_RESULTS)/6_final.odb" "write_def $(FLOW_BUILD)/final/olingo_sre.def.new") && \
	    mv $(FLOW_BUILD)/final/olingo_sre.def.new $(FLOW_BUILD)/final/olingo_sre.def; \
	fi
	@$(if $(filter 1,$(FLOW_GDS)),$(call flow_final_copy,6_final.gds,olingo_sre.gds),rm -f $(FLOW_BUILD)/final/olingo_sre.gds)
	@$(call flow_final_copy,6_final.v,olingo_sre.v)
	@echo "final: $(FLOW_BUILD)/final/olingo_sre.def$(if $(filter 1,$(FLOW_GDS)),$(flow_comma) .gds) and .v"

# The release is signed off on the final layout above, and the checks and
# reports below read it.
FLOW_SIGNED_RESULTS = $(FLOW_RESULTS)
FLOW_SIGNED         = $(FLOW_BUILD)/final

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

# Hold buffers of the final layout by class
report-hold: final
	@cd $(FLOW_ROOT) && $(call flow_session,hold_report,"read_db $(FLOW_SIGNED_RESULTS)/6_final.odb" \
	    "source flow/hold_report.tcl") || { tail -20 $(FLOW_BUILD)/hold_report.txt; exit 1; }
	@sed -n '/^Hold buffers/,$$p' $(FLOW_BUILD)/hold_report.txt

# Worst paths of each mode and corner, on the parasitics of a sign-off run
FLOW_PATHS_SPEF ?= $(FLOW_SIGNOFF_RUN)/parasitics
report-paths: final
	@for mode in func shift; do for corner in SS FF; do \
	    test -s $(FLOW_PATHS_SPEF)/$$corner.spef || { echo "report-paths: no $(FLOW_PATHS_SPEF)/$$corner.spef"; exit 1; }; \
	    cd $(FLOW_ROOT) && $(call flow_session,paths_$${mode}_$$corner,"read_db $(FLOW_SIGNED_RESULTS)/6_final.odb" \
	        "set mode $$mode" "set corner $$corner" "set spef $(FLOW_PATHS_SPEF)/$$corner.spef" \
	        "source flow/path_report.tcl") || { tail -20 $(FLOW_BUILD)/paths_$${mode}_$$corner.txt; exit 1; }; \
	    grep -h "^PATH" $(FLOW_BUILD)/paths_$${mode}_$$corner.txt; \
	done; done

# Setup endpoints of one mode at SS by slack bin, and those below
# CLASSES_NEAR ps by class: the sign-off run's slacks, with each path's
# shape timed on the same layout and parasitics. The shapes are taken 20 ps
# further, since port paths read up to 14 ps lower there than in sign-off.
CLASSES_RUN    ?= $(FLOW_ROOT)/build/signoff/olingo_sre_1g5
CLASSES_MODE   ?= 1g5_func
CLASSES_PERIOD ?= 666
CLASSES_DB     ?= $(FLOW_SIGNED_RESULTS)/6_final.odb
CLASSES_OUT    ?= $(FLOW_BUILD)/classes
CLASSES_NEAR   ?= 20
report-classes:
	@for path in $(CLASSES_RUN)/parasitics/SS.spef $(CLASSES_RUN)/timing/func/SS/sta.tsv $(CLASSES_DB); do \
	    test -s $$path || { echo "report-classes: no $$path"; exit 1; }; \
	done
	@mkdir -p $(CLASSES_OUT)
	@cd $(FLOW_ROOT) && $(call flow_session,classes_$(CLASSES_MODE),"read_db $(CLASSES_DB)" \
	    "set mode $(CLASSES_MODE)" "set spef $(CLASSES_RUN)/parasitics/SS.spef" "set out $(CLASSES_OUT)/shapes.tsv" \
	    "set limit [expr {$(CLASSES_NEAR) + 20}]" \
	    "source flow/endpoint_classes.tcl") || { tail -20 $(FLOW_BUILD)/classes_$(CLASSES_MODE).txt; exit 1; }
	@$(PYTHON) flow/endpoint_classes.py $(CLASSES_RUN)/timing/func/SS/sta.tsv $(CLASSES_OUT)/shapes.tsv \
	    $(CLASSES_PERIOD) --near $(CLASSES_NEAR) --markdown $(CLASSES_OUT)/classes.md

# Cells and delay of the scan enable tree, on a sign-off run's SS parasitics
report-scan-enable: final
	@test -s $(FLOW_PATHS_SPEF)/SS.spef || { echo "report-scan-enable: no $(FLOW_PATHS_SPEF)/SS.spef"; exit 1; }
	@cd $(FLOW_ROOT) && $(call flow_session,scan_enable,"read_db $(FLOW_SIGNED_RESULTS)/6_final.odb" \
	    "set spef $(FLOW_PATHS_SPEF)/SS.spef" "source flow/scan_enable_report.tcl") \
	    || { tail -20 $(FLOW_BUILD)/scan_enable.txt; exit 1; }
	@grep "^Scan enable:" $(FLOW_BUILD)/scan_enable.txt

# Capacitance at each input port, on a layout and its SS parasitics
INPUT_LOADS_DB   ?= $(FLOW_SIGNED_RESULTS)/6_final.odb
INPUT_LOADS_SPEF ?= $(FLOW_PATHS_SPEF)/SS.spef
INPUT_LOADS_OUT  ?= $(FLOW_BUILD)/input_loads.tsv
report-input-loads: final
	@for path in $(INPUT_LOADS_DB) $(INPUT_LOADS_SPEF); do \
	    test -s $$path || { echo "report-input-loads: no $$path"; exit 1; }; \
	done
	@cd $(FLOW_ROOT) && $(call flow_session,input_loads,"read_db $(INPUT_LOADS_DB)" \
	    "set spef $(INPUT_LOADS_SPEF)" "set out $(INPUT_LOADS_OUT)" "source flow/input_loads.tcl") \
	    || { tail -20 $(FLOW_BUILD)/input_loads.txt; exit 1; }
	@grep "^Input load: interface" $(FLOW_BUILD)/input_loads.txt

# Placed density by unit, band segment and channel segment of the square
# outline
report-band: place
	@cd $(FLOW_ROOT) && $(call flow_session,band_place,"read_db $(FLOW_RESULTS)/3_place.odb" \
	    "source flow/band_report.tcl") || { tail -20 $(FLOW_BUILD)/band_place.txt; exit 1; }
	@grep -E "^(Band|Unit):" $(FLOW_BUILD)/band_place.txt

# Global-route usage by layer and region, and its map
report-congestion: final
	@cd $(FLOW_ROOT) && $(FLOW_PYTHON) flow/congestion_map.py $(FLOW_RESULTS)/route.guide $(FLOW_SIGNED)/olingo_sre.def \
	    $(FLOW_BUILD)/congestion.png --table $(FLOW_BUILD)/congestion.tsv > $(FLOW_BUILD)/congestion.txt 2>&1; \
	    status=$$?; grep -E "^(Congestion|FAIL)" $(FLOW_BUILD)/congestion.txt; exit $$status

# The same report on the final layout with one flop's scan enable moved to a
# net of its own and with one leaf buffer taken off its branch, and on a copy
# of the SS parasitics without that leaf's net. Each must fail on its own
# fault.
FLOW_SCAN_ENABLE_BAD = $(FLOW_BUILD)/scan_enable_bad
report-scan-enable-bad: final
	@test -s $(FLOW_PATHS_SPEF)/SS.spef || { echo "report-scan-enable-bad: no $(FLOW_PATHS_SPEF)/SS.spef"; exit 1; }
	@rm -rf $(FLOW_SCAN_ENABLE_BAD) && mkdir -p $(FLOW_SCAN_ENABLE_BAD)
	@perl -ne '$$id = $$1 if /^(\*\d+) scan_enable_0_0$$/; $$skip = $$hit = 1 if /^\*D_NET (\S+) / && ($$1 eq $$id || $$1 eq "scan_enable_0_0"); print unless $$skip; $$skip = 0 if /^\*END/; END { exit !$$hit }' \
	    $(FLOW_PATHS_SPEF)/SS.spef > $(FLOW_SCAN_ENABLE_BAD)/SS.spef || \
	    { echo "report-scan-enable-bad: no net scan_enable_0_0 in $(FLOW_PATHS_SPEF)/SS.spef"; exit 1; }
	@cd $(FLOW_ROOT) && for fault in pin repeater parasitics; do \
	    if [ $$fault = parasitics ]; then \
	        spef=$(FLOW_SCAN_ENABLE_BAD)/SS.spef; fault_case=""; \
	        expected="have no parasitics, such as the net of scan_enable_buffer_0_0/Y"; \
	    else \
	        spef=$(FLOW_PATHS_SPEF)/SS.spef; fault_case="source tests/cases/scan_enable_faults.tcl"; \
	        expected="scan enable pins are off the scan_en tree"; \
	    fi; \
	    $(call flow_session,scan_enable_bad/$$fault,"read_db $(FLOW_SIGNED_RESULTS)/6_final.odb" "set fault $$fault" \
	        "$$fault_case" "set spef $$spef" "source flow/scan_enable_report.tcl"); \
	    status=$$?; \
	    echo "$$fault fault:"; grep -E "^(Case|Scan enable|Error)" $(FLOW_SCAN_ENABLE_BAD)/$$fault.txt; \
	    if [ $$status -eq 0 ] || ! grep -q "$$expected" $(FLOW_SCAN_ENABLE_BAD)/$$fault.txt; then \
	        echo "report-scan-enable-bad: the report did not fail on the $$fault fault"; exit 1; \
	    fi; \
	done; \
	echo "report-scan-enable-bad: the report failed on each fault, as it must"

# Step of each endpoint's FF hold slack from the two estimates that repair
# uses, after the tree (placement) and after global routing, to sign-off's
# extraction, against the margin of flow/config.mk
report-hold-step: final
	@test -s $(FLOW_PATHS_SPEF)/FF.spef || { echo "report-hold-step: no $(FLOW_PATHS_SPEF)/FF.spef"; exit 1; }
	@cd $(FLOW_ROOT) && $(call flow_session,hold_estimate,"read_db $(FLOW_SIGNED_RESULTS)/6_final.odb" \
	    "set spef {}" "set out $(FLOW_BUILD)/hold_estimate.slacks" "source flow/hold_step.tcl") \
	    || { tail -20 $(FLOW_BUILD)/hold_estimate.txt; exit 1; }
	@cd $(FLOW_ROOT) && $(call flow_session,hold_extracted,"read_db $(FLOW_SIGNED_RESULTS)/6_final.odb" \
	    "set spef $(FLOW_PATHS_SPEF)/FF.spef" "set out $(FLOW_BUILD)/hold_extracted.slacks" "source flow/hold_step.tcl") \
	    || { tail -20 $(FLOW_BUILD)/hold_extracted.txt; exit 1; }
	@cd $(FLOW_ROOT) && $(call flow_session,hold_estimate_grt,"read_db $(FLOW_RESULTS)/5_1_grt.odb" \
	    "set spef {}" "set estimate global_routing" "set out $(FLOW_BUILD)/hold_estimate_grt.slacks" \
	    "source flow/hold_step.tcl") || { tail -20 $(FLOW_BUILD)/hold_estimate_grt.txt; exit 1; }
	@echo "Placement estimate:"
	@python3 $(FLOW_ROOT)/flow/hold_step.py $(FLOW_BUILD)/hold_estimate.slacks $(FLOW_BUILD)/hold_extracted.slacks \
	    --margin $$(sed -n 's/^export HOLD_SLACK_MARGIN *= *//p' $(FLOW_CONFIG))
	@echo "Global-route estimate:"
	@python3 $(FLOW_ROOT)/flow/hold_step.py $(FLOW_BUILD)/hold_estimate_grt.slacks $(FLOW_BUILD)/hold_extracted.slacks \
	    --margin $$(sed -n 's/^export HOLD_SLACK_MARGIN *= *//p' $(FLOW_CONFIG))

# The step from the estimate to three damaged copies of it: one slack that
# does not parse, one endpoint dropped and an empty file. The estimate against
# itself must pass, and each copy must fail on its own fault.
FLOW_HOLD_STEP_BAD = $(FLOW_BUILD)/hold_step_bad
report-hold-step-bad: final
	@rm -rf $(FLOW_HOLD_STEP_BAD) && mkdir -p $(FLOW_HOLD_STEP_BAD)
	@cd $(FLOW_ROOT) && $(call flow_session,hold_step_bad/estimate,"read_db $(FLOW_SIGNED_RESULTS)/6_final.odb" \
	    "set spef {}" "set out $(FLOW_HOLD_STEP_BAD)/estimate.slacks" "source flow/hold_step.tcl") \
	    || { tail -20 $(FLOW_HOLD_STEP_BAD)/estimate.txt; exit 1; }
	@cd $(FLOW_HOLD_STEP_BAD) && line=$$(( $$(wc -l < estimate.slacks) / 2 )) && \
	    awk -v line=$$line 'NR == line { $$2 = $$2 "ps" } { print }' estimate.slacks > parse.slacks && \
	    sed "$${line}d" estimate.slacks > missing.slacks && \
	    : > empty.slacks
	@cd $(FLOW_HOLD_STEP_BAD) && ! cmp -s estimate.slacks parse.slacks && \
	    [ $$(wc -l < missing.slacks) -eq $$(( $$(wc -l < estimate.slacks) - 1 )) ] || \
	    { echo "report-hold-step-bad: the faults could not be made"; exit 1; }
	@cd $(FLOW_HOLD_STEP_BAD) && margin=$$(sed -n 's/^export HOLD_SLACK_MARGIN *= *//p' $(FLOW_CONFIG)) && \
	    python3 $(FLOW_ROOT)/flow/hold_step.py estimate.slacks estimate.slacks --margin $$margin > good.txt 2>&1 || \
	    { cat good.txt; echo "report-hold-step-bad: the estimate against itself did not pass"; exit 1; }; \
	    for item in parse missing empty; do \
	        case $$item in \
	            parse) expected="line [0-9]+ does not parse" ;; \
	            missing) expected="lacks 1 of the [0-9]+ endpoints in estimate.slacks" ;; \
	            empty) expected="holds no endpoint" ;; \
	        esac; \
	        python3 $(FLOW_ROOT)/flow/hold_step.py estimate.slacks $$item.slacks --margin $$margin > $$item.txt 2>&1; \
	        status=$$?; \
	        echo "$$item fault:"; grep "^FAIL" $$item.txt; \
	        if [ $$status -ne 1 ] || ! grep -qE "^FAIL $$item.slacks $$expected" $$item.txt; then \
	            echo "report-hold-step-bad: the step did not fail on the $$item fault"; exit 1; \
	        fi; \
	    done; \
	    echo "report-hold-step-bad: the step failed on each fault, as it must"

# Clock branches of the functional hold buffer chains at FF, on a sign-off
# run's parasitics, with the buffers that were in place after the clock tree
report-hold-trace: final
	@test -s $(FLOW_PATHS_SPEF)/FF.spef || { echo "report-hold-trace: no $(FLOW_PATHS_SPEF)/FF.spef"; exit 1; }
	@rm -f $(FLOW_BUILD)/hold_trace_cts.names
	@cd $(FLOW_ROOT) && $(call flow_session,hold_trace_cts,"read_db $(FLOW_RESULTS)/4_cts.odb" \
	    "set hold_names $(FLOW_BUILD)/hold_trace_cts.names" "source flow/hold_report.tcl") \
	    || { tail -20 $(FLOW_BUILD)/hold_trace_cts.txt; exit 1; }
	@cd $(FLOW_ROOT) && $(call flow_session,hold_trace,"read_db $(FLOW_SIGNED_RESULTS)/6_final.odb" \
	    "set spef $(FLOW_PATHS_SPEF)/FF.spef" "set earlier $(FLOW_BUILD)/hold_trace_cts.names" \
	    "set margin $$(sed -n 's/^export HOLD_SLACK_MARGIN *= *//p' $(FLOW_CONFIG))" \
	    "source flow/hold_trace.tcl") || { tail -20 $(FLOW_BUILD)/hold_trace.txt; exit 1; }
	@sed -n '/^Functional chains/,$$p' $(FLOW_BUILD)/hold_trace.txt

ifneq ($(FLOW_VARIANT),base)

# The derivative level's DEF, as its sign-off configuration names it, read
# with the kit's LEFs
FLOW_LEF_DIR   = $(FLOW_HOME)/platforms/asap7/lef
FLOW_LEFS      = $(FLOW_LEF_DIR)/asap7_tech_1x_201209.lef \
                 $(foreach vt,L R SL,$(FLOW_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(FLOW_LEF_DIR)/fakeram_256x128.lef $(FLOW_LEF_DIR)/fakeram_256x64.lef
FLOW_LEVEL_DEF = $(shell cd $(FLOW_ROOT) && python3 -c 'import sys, tomllib; \
                     print(tomllib.load(open(sys.argv[1], "rb"))["files"]["def"])' $(FLOW_LEVEL_TOML))
flow_read_def  = $(foreach lef,$(FLOW_LEFS),"read_lef $(lef)") "read_def $(1)"

check-floorplan: final
	@test -n "$(FLOW_LEVEL_DEF)" || { echo "check-floorplan: $(FLOW_LEVEL_TOML) names no DEF"; exit 1; }
	@cd $(FLOW_ROOT) && $(call flow_session,check_floorplan,$(call flow_read_def,$(FLOW_LEVEL_DEF)) \
	    "source flow/check_floorplan.tcl"); \
	    echo "check-floorplan: $(FLOW_LEVEL_DEF)"; \
	    grep -E "^(PASS|FAIL|CHECK)" $(FLOW_BUILD)/check_floorplan.txt; \
	    grep -q "^CHECK PASS" $(FLOW_BUILD)/check_floorplan.txt

# The same check on the 2:1 layout's final DEF and on damaged copies of the
# level's own DEF. The square layout's copies have the state memory half a
# track high and one half B stack turned to MY; the single-macro layout's
# have the two upper macros of one stack swapped and its middle macro half a
# track high. Each must fail on its own item.
ifeq ($(FLOW_VARIANT),sq)
FLOW_FLOORPLAN_FAULTS = wide:outline: \
                        off_track:sram_pin_tracks:floorplan_state_ram_off_track.tcl \
                        flipped:macro_orientation:floorplan_flipped_macro.tcl
else
FLOW_FLOORPLAN_FAULTS = wide:macro_count: \
                        swapped:macro_plan:floorplan_stack_swapped.tcl \
                        off_track:sram_pin_tracks:floorplan_middle_macro_off_track.tcl
endif

# FLOW_WIDE_DEF names a copy of the 2:1 final DEF made beforehand. The check
# then reads it, and the square layout takes the 2:1 netlist as it stands,
# so that neither makes the 2:1 layout again while another run reads it.
FLOW_WIDE_DEF ?=
check-floorplan-bad: final
	@$(if $(FLOW_WIDE_DEF),test -s $(FLOW_WIDE_DEF),$(MAKE) --no-print-directory -f $(FLOW_ROOT)/tools/flow.mk final \
	    FLOW_OUTLINE=wide FLOW_MEMORIES=released FLOW_GDS=1 FLOW_BUILD=$(FLOW_WIDE_BUILD))
	@mkdir -p $(FLOW_BUILD)/check_floorplan_bad
	@cd $(FLOW_ROOT) && for entry in $(FLOW_FLOORPLAN_FAULTS); do \
	    IFS=: read -r fault item case_file <<< "$$entry"; \
	    if [ $$fault = wide ]; then def=$(or $(FLOW_WIDE_DEF),$(FLOW_WIDE_BUILD)/final/olingo_sre.def); fault_case=""; \
	    else def=$(FLOW_LEVEL_DEF); fault_case="source tests/cases/$$case_file"; fi; \
	    $(call flow_session,check_floorplan_bad/$$fault,$(call flow_read_def,$$def) "$$fault_case" \
	        "source flow/check_floorplan.tcl"); \
	    echo "$$fault fault:"; grep -E "^(Case|FAIL|CHECK)" $(FLOW_BUILD)/check_floorplan_bad/$$fault.txt; \
	    if ! grep -q "^CHECK FAIL" $(FLOW_BUILD)/check_floorplan_bad/$$fault.txt || \
	            ! grep -q "^FAIL $$item:" $(FLOW_BUILD)/check_floorplan_bad/$$fault.txt; then \
	        echo "check-floorplan-bad: the check did not fail on the $$fault fault"; exit 1; \
	    fi; \
	done; \
	echo "check-floorplan-bad: the check failed on each fault, as it must"

else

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

endif

# The placed layout for utilization, then the final one at each corner for
# all checks. A session that stops early leaves no CHECK PASS line.
check-physical: final
	@cd $(FLOW_ROOT) && $(call flow_session,check_physical_placed,"read_db $(FLOW_RESULTS)/3_place.odb" \
	    "set layout placed" "source flow/check_physical.tcl") || true
	@cd $(FLOW_ROOT) && $(call flow_session,check_physical_SS,"read_db $(FLOW_SIGNED_RESULTS)/6_final.odb" \
	    "set layout final" "set corner SS" "source flow/check_physical.tcl") || true
	@cd $(FLOW_ROOT) && $(call flow_session,check_physical_FF,"read_db $(FLOW_SIGNED_RESULTS)/6_final.odb" \
	    "set layout final" "set corner FF" "source flow/check_physical.tcl") || true
	@cd $(FLOW_BUILD) && for part in placed SS FF; do \
	        echo "$$part layout:"; grep -E "^(PASS|FAIL|INFO|CHECK|Error)" check_physical_$$part.txt; \
	    done > check_physical.txt; \
	    cat check_physical.txt; \
	    for part in placed SS FF; do grep -q "^CHECK PASS" check_physical_$$part.txt || exit 1; done

# The same check on a copy of the final layout with a slowed clock leaf, SLVT
# in place of RVT, a fifth of the core added, overloaded freeze and phasor
# registers and one spare input untied. Each of the five checks must fail.
check-physical-bad: final
	@cd $(FLOW_ROOT) && $(call flow_session,check_physical_bad,"read_db $(FLOW_SIGNED_RESULTS)/6_final.odb" \
	    "set layout final" "set corner SS" "source flow/check_physical_faults.tcl" \
	    "source flow/check_physical.tcl") || true
	@cd $(FLOW_BUILD) && grep -E "^(PASS|FAIL|INFO|CHECK|Faults)" check_physical_bad.txt; \
	    for item in clock_ threshold_mix utilization/ setup/ spare_cells; do \
	        if ! grep -q "^FAIL $$item" check_physical_bad.txt; then \
	            echo "check-physical-bad: the $$item check did not fail"; exit 1; \
	        fi; \
	    done; \
	    echo "check-physical-bad: every check failed on its fault, as it must"

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

FLOW_EQUIV   = $(FLOW_BUILD)/equiv
FLOW_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLOW_LIBS_SS = $(foreach vt,LVT RVT SLVT,\
                   $(foreach group,SIMPLE INVBUF AO OA,\
                       $(firstword $(wildcard $(FLOW_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz))) \
                   $(FLOW_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
               $(FLOW_LIB_DIR)/fakeram_256x128.lib $(FLOW_LIB_DIR)/fakeram_256x64.lib

flow_comma := ,
flow_empty :=
flow_space := $(flow_empty) $(flow_empty)

# $(call flow_equiv_job,GOLDEN,CANDIDATE,COARSE,HINTS): the job that proves
# equiv/CANDIDATE against equiv/GOLDEN, run from the real build folder with
# scan held off. COARSE is true where the golden is the reference written
# from the RTL, false where it is a netlist; HINTS are synthesis stages.
flow_equiv_job = printf '%s\n' \
    "input_paths:" \
    "  - ['equiv/$(1)', 'equiv/ref.v.boxes']" \
    "  - ['equiv/$(2)', 'equiv/ref.v.boxes']" \
    "verilog_design1_top: 'olingo_sre'" \
    "verilog_design2_top: 'olingo_sre'" \
    "liberty_files: [$(subst $(flow_space),$(flow_comma) ,$(strip $(foreach lib,$(FLOW_LIBS_SS),'$(lib)')))]" \
    "mode: replace" \
    "golden_x: free" \
    "coarse_cells: $(3)" \
    "clock: ['clk']" \
    "constants: {scan_en: 0}" \
    "hints: [$(4)]" \
    "threads: $(FLOW_THREADS)" \
    "budget_wall_s: 1800" \
    "report_json: 'equiv/$(basename $(2)).json'"

# $(call flow_equiv_run,JOB,LOG): runs one job; only exit 0 passes.
flow_equiv_run = cd $$(readlink -f $(FLOW_BUILD)) && \
    /usr/bin/time -f "$(2): %e s elapsed, %M kB peak memory" -o logs/$(2).time \
        eqcheck --config equiv/$(1) > logs/$(2).log 2>&1; \
    status=$$?; cat logs/$(2).time; grep "Verdict" logs/$(2).log || tail -5 logs/$(2).log; \
    if [ $$status -ne 0 ]; then echo "$(2): exit $$status, not a proof"; exit 1; fi

# The scan outputs are tied low in the RTL and stitched in the layout, so
# they leave the reference and the copies of the netlists.
flow_strip_scan_out = perl -0pe 's/,(\s*)scan_out\)/)/; s/\(\s*scan_out,/(/; s/,\s*scan_out,/,/; \
    s/\boutput\s+\[15:0\]\s+scan_out;/wire [15:0] scan_out;/'

# The reference from an RTL: $(call flow_equiv_ref,SOURCES)
flow_equiv_ref = cd $(FLOW_ROOT) && $(FLOW_SYNTH_TOOL) ref --top olingo_sre $(addprefix --lib ,$(FLOW_LIBS_SS)) \
    --remove-port scan_out --findings $(FLOW_EQUIV)/findings.txt -o $(FLOW_EQUIV)/ref.v $(1) \
    > $(FLOW_EQUIV)/ref.log 2>&1 || { tail -20 $(FLOW_EQUIV)/ref.log; exit 1; }

# equivalence proves the final layout's netlist against the RTL, with the
# synthesis stages as hints.
equivalence: final
	@rm -rf $(FLOW_EQUIV) && mkdir -p $(FLOW_EQUIV)
	@$(call flow_equiv_ref,$(FLOW_RTL))
	@$(flow_strip_scan_out) $(FLOW_SIGNED)/olingo_sre.v > $(FLOW_EQUIV)/net.v
	@$(call flow_equiv_job,ref.v,net.v,true,'synth/stages') > $(FLOW_EQUIV)/net.yaml
	@$(call flow_equiv_run,net.yaml,equivalence)

# The proof on a copy of the final netlist whose driver of
# m_axis_mat_tdata[0] is an inverter. It must end as not equivalent.
equivalence-bad: equivalence
	@perl -0pe 's/\bBUF\w+ (\w+) (\(\.A\(\w+\),\s*\.Y\(m_axis_mat_tdata\[0\]\)\))/INVx2_ASAP7_75t_L $$1 $$2/' \
	    $(FLOW_EQUIV)/net.v > $(FLOW_EQUIV)/net_bad.v
	@cmp -s $(FLOW_EQUIV)/net.v $(FLOW_EQUIV)/net_bad.v && { echo "equivalence-bad: no driver to invert"; exit 1; } || true
	@$(call flow_equiv_job,ref.v,net_bad.v,true,'synth/stages') > $(FLOW_EQUIV)/net_bad.yaml
	@cd $$(readlink -f $(FLOW_BUILD)) && eqcheck --config equiv/net_bad.yaml > logs/equivalence_bad.log 2>&1; \
	    status=$$?; grep "Verdict" logs/equivalence_bad.log || tail -5 logs/equivalence_bad.log; \
	    if [ $$status -eq 1 ]; then echo "equivalence-bad: the inverted output was found, as it must"; \
	    else echo "equivalence-bad: exit $$status, where 1 was expected"; exit 1; fi

# ------------------------------------------------------------------------------
# Hand-off views and picture
# ------------------------------------------------------------------------------

FLOW_HANDOFF        ?= $(FLOW_ROOT)/build/handoff$(FLOW_SUFFIX)
FLOW_HANDOFF_ODB    ?= $(FLOW_SIGNED_RESULTS)/6_final.odb
FLOW_HANDOFF_FINAL  ?= $(FLOW_SIGNED)
FLOW_SIGNOFF_REPORT ?= $(FLOW_SIGNOFF_RUN)/report.json
FLOW_HANDOFF_MODES   = func shift
FLOW_HANDOFF_BAD     = $(FLOW_BUILD)/handoff_bad
FLOW_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: handoff-check handoff-check-bad

# laypnr times the inputs of a gate that carry one signal as switching
# together, and the sign-off's timer does not. Every hand-off session turns
# that off, so that the views and the check time paths as the sign-off does.
flow_handoff_session = $(call flow_session,$(1),"set_joint_inputs 0" $(2))

# $(call flow_signed_off,FILE,REPORT): true if the sign-off run of REPORT
# (by default the 1.4 GHz grade's) read this very file.
flow_signed_off = grep -q "\"$$(sha256sum $(1) | cut -d' ' -f1)\"" $(or $(2),$(FLOW_SIGNOFF_REPORT))

# The parasitics are the sign-off run's own, because the layout tool's
# extraction gives about 9% more capacitance. Each corner's views come from
# a session of their own, timed from the functional constraints less their
# driving cell, and so does each mode's SDC at each corner. Each grade gets
# its own timing models and SDCs, against its own sign-off run; the
# abstract, netlist, GDS and parasitics are the one layout's.
FLOW_SIGNOFF_REPORT_1G5 ?= $(FLOW_ROOT)/build/signoff/olingo_sre_1g5/report.json
FLOW_GRADES = $(if $(FLOW_SUFFIX),,1g5)

# $(call flow_grade_report,GRADE): the sign-off report of a grade ("" for
# the 1.4 GHz grade, 1g5 for the 1.5 GHz one)
flow_grade_report = $(if $(1),$(FLOW_SIGNOFF_REPORT_1G5),$(FLOW_SIGNOFF_REPORT))
flow_grade_suffix = $(if $(1),_$(1))

# $(call flow_handoff_grade,GRADE): the timing models and SDCs of one grade
define flow_handoff_grade
	@$(call flow_signed_off,$(FLOW_HANDOFF_FINAL)/olingo_sre.def,$(call flow_grade_report,$(1))) || \
	    { echo "handoff: the sign-off run of $(call flow_grade_report,$(1)) is not of $(FLOW_HANDOFF_FINAL)/olingo_sre.def"; exit 1; }
	@{ $(if $(1),grep -v '^source ' $(FLOW_ROOT)/constraints/olingo_sre_$(1)_func.sdc &&) \
	    grep -v '^set_driving_cell' $(FLOW_ROOT)/constraints/olingo_sre_func.sdc; } \
	    > $(FLOW_BUILD)/olingo_sre$(call flow_grade_suffix,$(1))_views.sdc
	@cd $(FLOW_ROOT) && for corner in SS FF; do \
	    $(call flow_handoff_session,handoff$(call flow_grade_suffix,$(1))_$$corner,"read_db $(FLOW_HANDOFF_ODB)" "set corner $$corner" \
	        "set grade {$(call flow_grade_suffix,$(1))}" "set handoff_dir $(FLOW_HANDOFF)" \
	        "set views_sdc $(FLOW_BUILD)/olingo_sre$(call flow_grade_suffix,$(1))_views.sdc" \
	        "source flow/handoff.tcl") || { tail -20 $(FLOW_BUILD)/handoff$(call flow_grade_suffix,$(1))_$$corner.txt; exit 1; }; \
	done
	@cd $(FLOW_ROOT) && for mode in $(FLOW_HANDOFF_MODES); do for corner in SS FF; do \
	    name=handoff_sdc$(call flow_grade_suffix,$(1))_$${mode}_$$corner; \
	    $(call flow_handoff_session,$$name,"read_db $(FLOW_HANDOFF_ODB)" "set mode $$mode" \
	        "set corner $$corner" "set grade {$(call flow_grade_suffix,$(1))}" "set handoff_dir $(FLOW_HANDOFF)" \
	        "set raw_sdc $(FLOW_BUILD)/$$name.raw.sdc" \
	        "set signoff_sdc $(dir $(call flow_grade_report,$(1)))timing/$$mode/$$corner/effective.sdc" \
	        "source flow/handoff_sdc.tcl") || { tail -20 $(FLOW_BUILD)/$$name.txt; exit 1; }; \
	    grep -h "^Handoff:" $(FLOW_BUILD)/$$name.txt; \
	done; done
endef

handoff: final
	@rm -rf $(FLOW_HANDOFF) && mkdir -p $(FLOW_HANDOFF)
	@for corner in SS FF; do \
	    cp $(dir $(FLOW_SIGNOFF_REPORT))parasitics/$$corner.spef $(FLOW_HANDOFF)/olingo_sre_$$corner.spef || exit 1; \
	    [ -z "$(FLOW_GRADES)" ] || cmp -s <(grep -v '^\*DATE ' $(FLOW_HANDOFF)/olingo_sre_$$corner.spef) \
	        <(grep -v '^\*DATE ' $(dir $(FLOW_SIGNOFF_REPORT_1G5))parasitics/$$corner.spef) || \
	        { echo "handoff: the two grades' sign-off runs extracted different $$corner parasitics"; exit 1; }; \
	done
	$(call flow_handoff_grade,)
	$(foreach grade,$(FLOW_GRADES),$(call flow_handoff_grade,$(grade)))
	@cd $(FLOW_BUILD) && grep -h "^Handoff:" handoff_SS.txt handoff_FF.txt \
	    $(foreach grade,$(FLOW_GRADES),handoff_$(grade)_SS.txt handoff_$(grade)_FF.txt)
	@cp $(FLOW_HANDOFF_FINAL)/olingo_sre.gds $(FLOW_HANDOFF_FINAL)/olingo_sre.v $(FLOW_HANDOFF)/
	@for view in olingo_sre.gds olingo_sre.lef olingo_sre.v olingo_sre_SS.spef olingo_sre_FF.spef \
	        $(foreach grade,olingo_sre $(addprefix olingo_sre_,$(FLOW_GRADES)),$(grade)_SS.lib $(grade)_FF.lib \
	            $(foreach mode,$(FLOW_HANDOFF_MODES),$(grade)_$(mode)_SS.sdc $(grade)_$(mode)_FF.sdc)); do \
	    test -s $(FLOW_HANDOFF)/$$view || { echo "handoff: $$view is missing or empty"; exit 1; }; \
	done
	@ls -l $(FLOW_HANDOFF)

# Each mode at each corner of each grade is timed from the hand-off views
# alone, in a fresh session, and must come within 1 ps of the grade's
# sign-off run that read the same layout and mode constraints.
handoff-check: handoff
	@cd $(FLOW_ROOT) && failed=0; for grade in "" $(FLOW_GRADES); do \
	    suffix=$${grade:+_$$grade}; \
	    report=$$([ -z "$$grade" ] && echo $(FLOW_SIGNOFF_REPORT) || echo $(FLOW_SIGNOFF_REPORT_1G5)); \
	    for mode in $(FLOW_HANDOFF_MODES); do \
	        sdc=constraints/olingo_sre$${suffix}_$$mode.sdc; test -f $$sdc || sdc=constraints/olingo_sre_$$mode.sdc; \
	        if ! grep -q "\"$$(sha256sum $$sdc | cut -d' ' -f1)\"" $$report; then \
	            echo "FAIL $$mode$$suffix: the sign-off run of $$report did not read $$sdc"; \
	            failed=1; continue; \
	        fi; \
	        for corner in SS FF; do \
	            $(call flow_handoff_session,handoff_check$${suffix}_$${mode}_$$corner,"set mode $$mode" "set corner $$corner" \
	                "set grade {$$suffix}" "set handoff_dir $(FLOW_HANDOFF)" "set signoff_report $$report" \
	                "source flow/handoff_check.tcl"); \
	            grep -E "^(Hand-off|PASS|FAIL|CHECK)" $(FLOW_BUILD)/handoff_check$${suffix}_$${mode}_$$corner.txt; \
	            grep -q "^CHECK PASS" $(FLOW_BUILD)/handoff_check$${suffix}_$${mode}_$$corner.txt || failed=1; \
	        done; \
	    done; \
	done; \
	exit $$failed

# The same check on copies of the functional SDCs with the input delays of
# m_axis_mat_tready dropped. It must fail at both corners.
handoff-check-bad: handoff
	@rm -rf $(FLOW_HANDOFF_BAD) && mkdir -p $(FLOW_HANDOFF_BAD)
	@for corner in SS FF; do \
	    sdc=olingo_sre_func_$$corner.sdc; \
	    perl -ne 'if (/^set_input_delay/) { s/([{\s])m_axis_mat_tready(?=[\s}])/$$1/; s/\{\s+/{/; next if /\[get_ports \{\}\]/; } print' \
	        $(FLOW_HANDOFF)/$$sdc > $(FLOW_HANDOFF_BAD)/$$sdc; \
	    if grep -q '^set_input_delay.*m_axis_mat_tready' $(FLOW_HANDOFF_BAD)/$$sdc || \
	            cmp -s $(FLOW_HANDOFF)/$$sdc $(FLOW_HANDOFF_BAD)/$$sdc; then \
	        echo "handoff-check-bad: the input delays of m_axis_mat_tready could not be dropped from $$sdc"; exit 1; \
	    fi; \
	done
	@cd $(FLOW_ROOT) && for corner in SS FF; do \
	    $(call flow_handoff_session,handoff_check_bad_$$corner,"set mode func" "set corner $$corner" \
	        "set handoff_dir $(FLOW_HANDOFF)" "set signoff_report $(FLOW_SIGNOFF_REPORT)" \
	        "set sdc_file $(FLOW_HANDOFF_BAD)/olingo_sre_func_$$corner.sdc" "source flow/handoff_check.tcl"); \
	    grep -E "^(Hand-off|PASS|FAIL|CHECK)" $(FLOW_BUILD)/handoff_check_bad_$$corner.txt; \
	    if ! grep -q "^CHECK FAIL" $(FLOW_BUILD)/handoff_check_bad_$$corner.txt || \
	            ! grep -q "^FAIL constraints:.*m_axis_mat_tready" $(FLOW_BUILD)/handoff_check_bad_$$corner.txt; then \
	        echo "handoff-check-bad: the check did not fail on the missing input delay at $$corner"; exit 1; \
	    fi; \
	done; \
	echo "handoff-check-bad: the check failed on the missing input delay, as it must"

FLOW_FINAL_DEF ?= $(FLOW_SIGNED)/olingo_sre.def
FLOW_PICTURE   ?= $(FLOW_ROOT)/doc/layout$(FLOW_SUFFIX).png
FLOW_PICTURE_OPTIONS = $(if $(FLOW_SUFFIX),--regions)

picture: final
	@mkdir -p $(FLOW_LOGS)
	@rm -f $(FLOW_BUILD)/layout.png
	@cd $(FLOW_ROOT) && $(FLOW_PYTHON) flow/picture.py $(FLOW_FINAL_DEF) $(FLOW_BUILD)/layout.png 800 $(FLOW_PICTURE_OPTIONS) \
	    > $(FLOW_LOGS)/picture.log 2>&1 || { grep -v '^Warning' $(FLOW_LOGS)/picture.log | tail -10; exit 1; }
	@size=$$(stat -c %s $(FLOW_BUILD)/layout.png) && test $$size -lt 300000 || { echo "picture: over 300 kB"; exit 1; }
	@cp $(FLOW_BUILD)/layout.png $(FLOW_PICTURE)
	@echo "picture: $(FLOW_PICTURE), $$(stat -c %s $(FLOW_PICTURE)) bytes"

# The placed layout, drawn the same way
FLOW_PICTURE_PLACED ?= $(FLOW_ROOT)/doc/layout$(FLOW_SUFFIX)_placed.png
picture-placed: place
	@mkdir -p $(FLOW_LOGS)
	@cd $(FLOW_ROOT) && $(FLOW_PYTHON) flow/picture.py $(FLOW_BUILD)/placed/olingo_sre.def $(FLOW_PICTURE_PLACED) 800 \
	    $(FLOW_PICTURE_OPTIONS) > $(FLOW_LOGS)/picture_placed.log 2>&1 || \
	    { grep -v '^Warning' $(FLOW_LOGS)/picture_placed.log | tail -10; exit 1; }
	@echo "picture-placed: $(FLOW_PICTURE_PLACED), $$(stat -c %s $(FLOW_PICTURE_PLACED)) bytes"

# ------------------------------------------------------------------------------
# Hand-off view checks
# ------------------------------------------------------------------------------

FLOW_VIEWS     ?= $(FLOW_HANDOFF)
FLOW_SIGNOFF   ?= $(FLOW_SIGNOFF_RUN)
FLOW_PINS_BAD   = $(FLOW_BUILD)/handoff_pins_bad

.PHONY: interface-table handoff-pins handoff-pins-bad

# These read the views and layout already built, and fail if they are missing.
FLOW_SIGNOFF_1G5 ?= $(dir $(FLOW_SIGNOFF_REPORT_1G5))
interface-table:
	@cd $(FLOW_ROOT) && python3 flow/liberty_table.py $(FLOW_VIEWS) $(FLOW_SIGNOFF)
	@$(if $(FLOW_GRADES),cd $(FLOW_ROOT) && python3 flow/liberty_table.py $(FLOW_VIEWS) $(FLOW_SIGNOFF_1G5) --grade 666 olingo_sre_1g5,true)

handoff-pins:
	@mkdir -p $(FLOW_BUILD)
	@cd $(FLOW_ROOT) && python3 flow/lef_pins.py $(FLOW_VIEWS)/olingo_sre.lef $(FLOW_FINAL_DEF) \
	    > $(FLOW_BUILD)/handoff_pins.txt 2>&1; \
	    status=$$?; cat $(FLOW_BUILD)/handoff_pins.txt; exit $$status

# The same check on three copies of the LEF, with s_axis_tvalid moved to M5,
# m_axis_rpt_tvalid moved to the west edge and scan_en deleted. Each copy
# must fail on its own item.
handoff-pins-bad:
	@rm -rf $(FLOW_PINS_BAD) && mkdir -p $(FLOW_PINS_BAD)
	@perl -0pe 's/(PIN s_axis_tvalid\n(?:.*\n)*?\s*LAYER )M4/$${1}M5/' \
	    $(FLOW_VIEWS)/olingo_sre.lef > $(FLOW_PINS_BAD)/layer.lef
	@perl -0pe 's/(PIN m_axis_rpt_tvalid\n(?:.*\n)*?\s*RECT\s+)(\S+) (\S+) (\S+) /$$1 . "0 $$3 " . ($$4 - $$2) . " "/e' \
	    $(FLOW_VIEWS)/olingo_sre.lef > $(FLOW_PINS_BAD)/edge.lef
	@perl -0pe 's/^\s*PIN scan_en\n(?:.*\n)*?\s*END scan_en\n//m' \
	    $(FLOW_VIEWS)/olingo_sre.lef > $(FLOW_PINS_BAD)/names.lef
	@cd $(FLOW_ROOT) && for item in layer edge names; do \
	    if cmp -s $(FLOW_PINS_BAD)/$$item.lef $(FLOW_VIEWS)/olingo_sre.lef; then \
	        echo "handoff-pins-bad: no $$item fault could be made"; exit 1; \
	    fi; \
	    python3 flow/lef_pins.py $(FLOW_PINS_BAD)/$$item.lef $(FLOW_FINAL_DEF) > $(FLOW_PINS_BAD)/$$item.txt 2>&1; \
	    status=$$?; \
	    echo "$$item fault:"; grep -E "^(FAIL|CHECK)" $(FLOW_PINS_BAD)/$$item.txt; \
	    if [ $$status -ne 1 ] || ! grep -q "^FAIL $$item:" $(FLOW_PINS_BAD)/$$item.txt; then \
	        echo "handoff-pins-bad: the check did not fail on the $$item fault"; exit 1; \
	    fi; \
	done; \
	echo "handoff-pins-bad: the check failed on each fault, as it must"

# ------------------------------------------------------------------------------
# Choices files of release 1.5's synthesis
# ------------------------------------------------------------------------------

# synth-like writes tools/synth_like.txt: release 1.5's synthesis script
# run on its RTL and design.json, in a tree taken from its commit, with the
# operator choices that it reports. check-synth-like builds it again and
# compares it with the committed file. The tree is taken with git, so both
# need the repository's history.
FLOW_LIKE_BUILD = $(FLOW_ROOT)/build/synth_like
FLOW_LIKE_CHECK ?= $(FLOW_ROOT)/$(FLOW_LIKE)

synth-like check-synth-like:
	@rm -rf $(FLOW_LIKE_BUILD) && mkdir -p $(FLOW_LIKE_BUILD)/src
	@cd $(FLOW_ROOT) && git archive $(FLOW_LIKE_COMMIT) | tar -x -C $(FLOW_LIKE_BUILD)/src
	@cd $(FLOW_LIKE_BUILD)/src && \
	    rtl=$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json) && \
	    env -u SYNTH_LIKE FLOORPLAN_OUTLINE=wide $(FLOW_SYNTH_TOOL) tools/synth.tcl $(FLOW_LIKE_BUILD)/synth \
	        constraints/olingo_sre_flow.sdc $$rtl > $(FLOW_LIKE_BUILD)/synth.log 2>&1 \
	    || { tail -20 $(FLOW_LIKE_BUILD)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(FLOW_LIKE_BUILD)/synth.log
	@{ echo "# Generated by 'make synth-like' (tools/flow.mk): the operator choices of the synthesis of"; \
	   echo "# design.json at commit $(FLOW_LIKE_COMMIT), release 1.5. Do not edit."; \
	   cat $(FLOW_LIKE_BUILD)/synth/synth_choices.txt; } > $(FLOW_LIKE_BUILD)/synth_like.txt
ifeq ($(MAKECMDGOALS),synth-like)
	@cp $(FLOW_LIKE_BUILD)/synth_like.txt $(FLOW_ROOT)/tools/synth_like.txt
	@echo "synth-like: tools/synth_like.txt written"
else
	@cmp $(FLOW_LIKE_BUILD)/synth_like.txt $(FLOW_LIKE_CHECK) \
	    || { echo "check-synth-like: $(FLOW_LIKE_CHECK) differs from its build"; exit 1; }
	@echo "check-synth-like: $(FLOW_LIKE_CHECK) equals its build from $(FLOW_LIKE_COMMIT)"
endif

flow-clean:
	rm -rf $(FLOW_WORK) $(FLOW_STAMPS) $(FLOW_LOGS) $(FLOW_BUILD)/synth $(FLOW_EQUIV)
