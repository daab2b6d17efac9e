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
        check-physical check-physical-bad equivalence equivalence-bad handoff picture \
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

# The placed layout for utilization, then the final one at each corner for
# all checks. A session that stops early leaves no CHECK PASS line.
check-physical: final
	@cd $(FLOW_ROOT) && $(call flow_session,check_physical_placed,"read_db $(FLOW_RESULTS)/3_place.odb" \
	    "set layout placed" "source flow/check_physical.tcl") || true
	@cd $(FLOW_ROOT) && $(call flow_session,check_physical_SS,"read_db $(FLOW_RESULTS)/6_final.odb" \
	    "set layout final" "set corner SS" "source flow/check_physical.tcl") || true
	@cd $(FLOW_ROOT) && $(call flow_session,check_physical_FF,"read_db $(FLOW_RESULTS)/6_final.odb" \
	    "set layout final" "set corner FF" "source flow/check_physical.tcl") || true
	@cd $(FLOW_BUILD) && for part in placed SS FF; do \
	        echo "$$part layout:"; grep -E "^(PASS|FAIL|INFO|CHECK|Error)" check_physical_$$part.txt; \
	    done > check_physical.txt; \
	    cat check_physical.txt; \
	    for part in placed SS FF; do grep -q "^CHECK PASS" check_physical_$$part.txt || exit 1; done

# The same check on a copy of the final layout with a slowed clock leaf, SLVT
# in place of RVT, a fifth of the core added and overloaded freeze and phasor
# registers. Each of the four checks must fail.
check-physical-bad: final
	@cd $(FLOW_ROOT) && $(call flow_session,check_physical_bad,"read_db $(FLOW_RESULTS)/6_final.odb" \
	    "set layout final" "set corner SS" "source flow/check_physical_faults.tcl" \
	    "source flow/check_physical.tcl") || true
	@cd $(FLOW_BUILD) && grep -E "^(PASS|FAIL|INFO|CHECK|Faults)" check_physical_bad.txt; \
	    for item in clock_ threshold_mix utilization/ setup/; do \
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

# $(call flow_equiv_job,NETLIST): the job that proves equiv/NETLIST against
# the reference, run from the real build folder with the synthesis stages
# as hints and scan held off.
flow_equiv_job = printf '%s\n' \
    "input_paths:" \
    "  - ['equiv/ref.v', 'equiv/ref.v.boxes']" \
    "  - ['equiv/$(1)', 'equiv/ref.v.boxes']" \
    "verilog_design1_top: 'olingo_sre'" \
    "verilog_design2_top: 'olingo_sre'" \
    "liberty_files: [$(subst $(flow_space),$(flow_comma) ,$(strip $(foreach lib,$(FLOW_LIBS_SS),'$(lib)')))]" \
    "mode: replace" \
    "golden_x: free" \
    "coarse_cells: true" \
    "clock: ['clk']" \
    "constants: {scan_en: 0}" \
    "hints: ['synth/stages']" \
    "threads: $(FLOW_THREADS)" \
    "budget_wall_s: 1800" \
    "report_json: 'equiv/$(basename $(1)).json'"

# The scan outputs are tied low in the RTL and stitched in the layout, so
# they leave the reference and a copy of the netlist.
equivalence: final
	@rm -rf $(FLOW_EQUIV) && mkdir -p $(FLOW_EQUIV)
	@cd $(FLOW_ROOT) && $(FLOW_SYNTH_TOOL) ref --top olingo_sre $(addprefix --lib ,$(FLOW_LIBS_SS)) \
	    --remove-port scan_out --findings $(FLOW_EQUIV)/findings.txt -o $(FLOW_EQUIV)/ref.v $(FLOW_RTL) \
	    > $(FLOW_EQUIV)/ref.log 2>&1 || { tail -20 $(FLOW_EQUIV)/ref.log; exit 1; }
	@perl -0pe 's/,(\s*)scan_out\)/)/; s/\(\s*scan_out,/(/; s/,\s*scan_out,/,/; \
	    s/\boutput\s+\[15:0\]\s+scan_out;/wire [15:0] scan_out;/' \
	    $(FLOW_BUILD)/final/olingo_sre.v > $(FLOW_EQUIV)/net.v
	@$(call flow_equiv_job,net.v) > $(FLOW_EQUIV)/net.yaml
	@cd $$(readlink -f $(FLOW_BUILD)) && \
	    /usr/bin/time -f "equivalence: %e s elapsed, %M kB peak memory" -o logs/equivalence.time \
	        eqcheck --config equiv/net.yaml > logs/equivalence.log 2>&1; \
	    status=$$?; cat logs/equivalence.time; grep "Verdict" logs/equivalence.log || tail -5 logs/equivalence.log; \
	    exit $$status

# The same proof on a copy of the netlist whose driver of
# m_axis_mat_tdata[0] is an inverter. It must end as not equivalent.
equivalence-bad: equivalence
	@perl -0pe 's/\bBUF\w+ (\w+) (\(\.A\(\w+\),\s*\.Y\(m_axis_mat_tdata\[0\]\)\))/INVx2_ASAP7_75t_L $$1 $$2/' \
	    $(FLOW_EQUIV)/net.v > $(FLOW_EQUIV)/net_bad.v
	@cmp -s $(FLOW_EQUIV)/net.v $(FLOW_EQUIV)/net_bad.v && { echo "equivalence-bad: no driver to invert"; exit 1; } || true
	@$(call flow_equiv_job,net_bad.v) > $(FLOW_EQUIV)/net_bad.yaml
	@cd $$(readlink -f $(FLOW_BUILD)) && eqcheck --config equiv/net_bad.yaml > logs/equivalence_bad.log 2>&1; \
	    status=$$?; grep "Verdict" logs/equivalence_bad.log || tail -5 logs/equivalence_bad.log; \
	    if [ $$status -eq 1 ]; then echo "equivalence-bad: the inverted output was found, as it must"; \
	    else echo "equivalence-bad: exit $$status, where 1 was expected"; exit 1; fi

# ------------------------------------------------------------------------------
# Hand-off views and picture
# ------------------------------------------------------------------------------

FLOW_HANDOFF = $(FLOW_ROOT)/build/handoff
FLOW_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Each corner's views come from a session of their own, timed from the
# functional constraints less their driving cell.
handoff: final
	@rm -rf $(FLOW_HANDOFF) && mkdir -p $(FLOW_HANDOFF)
	@grep -v '^set_driving_cell' $(FLOW_ROOT)/constraints/olingo_sre_func.sdc > $(FLOW_BUILD)/olingo_sre_views.sdc
	@cd $(FLOW_ROOT) && $(call flow_session,handoff_SS,"read_db $(FLOW_RESULTS)/6_final.odb" "set corner SS" \
	    "set handoff_dir $(FLOW_HANDOFF)" "set views_sdc $(FLOW_BUILD)/olingo_sre_views.sdc" \
	    "source flow/handoff.tcl") || { tail -20 $(FLOW_BUILD)/handoff_SS.txt; exit 1; }
	@cd $(FLOW_ROOT) && $(call flow_session,handoff_FF,"read_db $(FLOW_RESULTS)/6_final.odb" "set corner FF" \
	    "set handoff_dir $(FLOW_HANDOFF)" "set views_sdc $(FLOW_BUILD)/olingo_sre_views.sdc" \
	    "source flow/handoff.tcl") || { tail -20 $(FLOW_BUILD)/handoff_FF.txt; exit 1; }
	@grep -h "^Handoff:" $(FLOW_BUILD)/handoff_SS.txt $(FLOW_BUILD)/handoff_FF.txt
	@cp $(FLOW_BUILD)/final/olingo_sre.gds $(FLOW_BUILD)/final/olingo_sre.v $(FLOW_HANDOFF)/
	@cp $(FLOW_ROOT)/constraints/olingo_sre_func.sdc $(FLOW_ROOT)/constraints/olingo_sre_shift.sdc $(FLOW_HANDOFF)/
	@for view in olingo_sre.gds olingo_sre.lef olingo_sre.v olingo_sre_SS.lib olingo_sre_FF.lib \
	        olingo_sre_SS.spef olingo_sre_FF.spef olingo_sre_func.sdc olingo_sre_shift.sdc; do \
	    test -s $(FLOW_HANDOFF)/$$view || { echo "handoff: $$view is missing or empty"; exit 1; }; \
	done
	@ls -l $(FLOW_HANDOFF)

picture: final
	@rm -f $(FLOW_BUILD)/layout.png
	@cd $(FLOW_ROOT) && $(FLOW_PYTHON) flow/picture.py $(FLOW_BUILD)/final/olingo_sre.def $(FLOW_BUILD)/layout.png 800 \
	    > $(FLOW_LOGS)/picture.log 2>&1 || { grep -v '^Warning' $(FLOW_LOGS)/picture.log | tail -10; exit 1; }
	@size=$$(stat -c %s $(FLOW_BUILD)/layout.png) && test $$size -lt 300000 || { echo "picture: over 300 kB"; exit 1; }
	@cp $(FLOW_BUILD)/layout.png $(FLOW_ROOT)/doc/layout.png
	@echo "picture: doc/layout.png, $$(stat -c %s $(FLOW_ROOT)/doc/layout.png) bytes"

flow-clean:
	rm -rf $(FLOW_WORK) $(FLOW_STAMPS) $(FLOW_LOGS) $(FLOW_BUILD)/synth $(FLOW_EQUIV)
