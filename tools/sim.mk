# ==============================================================================
# sim.mk
# Scan shift and four-state reset simulations
# ==============================================================================

SIM_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SIM_BUILD   ?= $(SIM_ROOT)/build/sim3
SIM_THREADS ?= 4
SIM_NETLIST ?= $(SIM_ROOT)/build/flow/final/olingo_sre.v
export FLOW_HOME ?= /opt/orfs/flow

SIM_CELLS   = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_MODELS  = $(addprefix $(SIM_CELLS)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
              OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
SIM_MACROS  = sim/fakeram_256x128.v sim/fakeram_256x64.v
SIM_DESIGN  ?= $(or $(DESIGN_JSON),design.json)
SIM_RTL     = $(shell cd $(SIM_ROOT) && python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SIM_DESIGN))
SIM_EGRESS  = $(filter %/sre_egress.sv,$(SIM_RTL))
SIM_BENCH   = tb/sre_tb_sink.sv tb/sre_tb_monitor.sv tb/sre_tb_harness.sv

# Zero delay in four states, every register starting unknown
SIM_RUN = poppy sim --timescale 1ns/1ps -nospecify --threads $(SIM_THREADS) --seed 1 \
          $(addprefix -v ,$(SIM_MODELS)) $(SIM_MACROS)

SIM_XPROP_TESTS = reset_start phases reset
SIM_XPROP_BAD   = m_axis_mat_tvalid skid_count

.PHONY: scan-sim scan-sim-bad xprop xprop-bad

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

$(SIM_NETLIST):
	$(MAKE) --no-print-directory -C $(SIM_ROOT) final

$(SIM_BUILD)/vt_netlist.v: $(SIM_NETLIST) $(SIM_ROOT)/tests/scan/vt_cells.tcl
	@mkdir -p $(SIM_BUILD)
	@for model in $(SIM_MODELS); do test -f $$model || { echo "FAIL missing cell model $$model"; exit 1; }; done
	@tclsh $(SIM_ROOT)/tests/scan/vt_cells.tcl $(SIM_NETLIST) $@ $(SIM_MODELS)

$(SIM_BUILD)/vt_rtl.v: $(SIM_ROOT)/rtl/sre_clock_gate.sv $(SIM_ROOT)/tests/scan/vt_cells.tcl
	@mkdir -p $(SIM_BUILD)
	@for model in $(SIM_MODELS); do test -f $$model || { echo "FAIL missing cell model $$model"; exit 1; }; done
	@tclsh $(SIM_ROOT)/tests/scan/vt_cells.tcl $(SIM_ROOT)/rtl/sre_clock_gate.sv $@ $(SIM_MODELS)

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

scan-sim: $(SIM_NETLIST) $(SIM_BUILD)/vt_netlist.v
	@mkdir -p $(SIM_BUILD)/scan
	@cd $(SIM_ROOT); log=$(SIM_BUILD)/scan/chains.log; \
	    tclsh tests/scan/scan_chains.tcl $(SIM_NETLIST) $(SIM_BUILD)/scan $(SIM_MODELS) > $$log 2>&1; \
	    status=$$?; grep -E '^(FAIL|CHAINS)' $$log; \
	    if [ $$status -ne 0 ] || ! grep -q '^CHAINS PASS' $$log; then echo "FAIL scan trace, see $$log"; exit 1; fi
	@cd $(SIM_ROOT); log=$(SIM_BUILD)/scan/shift.log; \
	    $(SIM_RUN) $(SIM_NETLIST) $(SIM_BUILD)/vt_netlist.v tests/scan/scan_shift_tb.sv --top scan_shift_tb \
	        +chains=$(SIM_BUILD)/scan/chains.hex > $$log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|SCAN)' $$log; \
	    if [ $$status -ne 0 ] || ! grep -q '^SCAN PASS' $$log; then echo "FAIL scan shift, see $$log"; exit 1; fi

# Both checks again on a copy of the netlist with the scan inputs of two
# flops in chains 0 and 1 swapped. The shift uses the table of the good
# netlist. Each must fail.
scan-sim-bad: scan-sim
	@mkdir -p $(SIM_BUILD)/scan_bad
	@cd $(SIM_ROOT); bad=$(SIM_BUILD)/scan_bad; \
	    tclsh tests/scan/swap_scan_inputs.tcl $(SIM_NETLIST) $(SIM_BUILD)/scan/chains.txt $$bad/olingo_sre.v || exit 1; \
	    tclsh tests/scan/scan_chains.tcl $$bad/olingo_sre.v $$bad $(SIM_MODELS) > $$bad/chains.log 2>&1; \
	    trace=$$?; grep -E '^(FAIL|CHAINS)' $$bad/chains.log | sed 's/^/    /'; \
	    $(SIM_RUN) $$bad/olingo_sre.v $(SIM_BUILD)/vt_netlist.v tests/scan/scan_shift_tb.sv --top scan_shift_tb \
	        +chains=$(SIM_BUILD)/scan/chains.hex > $$bad/shift.log 2>&1; \
	    shift=$$?; grep -E '^(FAIL|SCAN)' $$bad/shift.log | sed 's/^/    /'; \
	    if [ $$trace -ne 0 ] && grep -q '^CHAINS FAIL' $$bad/chains.log; then echo "PASS the trace failed on the swapped netlist"; \
	    else echo "FAIL the trace did not fail on the swapped netlist"; exit 1; fi; \
	    if [ $$shift -ne 0 ] && grep -q '^SCAN FAIL' $$bad/shift.log; then echo "PASS the shift failed on the swapped netlist"; \
	    else echo "FAIL the shift did not fail on the swapped netlist"; exit 1; fi

# ------------------------------------------------------------------------------
# Four-state reset
# ------------------------------------------------------------------------------

# Each test of the bench runs on the RTL and on the final netlist.
xprop: $(SIM_NETLIST) $(SIM_BUILD)/vt_rtl.v $(SIM_BUILD)/vt_netlist.v
	@mkdir -p $(SIM_BUILD)/xprop
	@cd $(SIM_ROOT); failed=0; \
	    for view in rtl netlist; do \
	        if [ $$view = rtl ]; then design="$(SIM_RTL) $(SIM_BUILD)/vt_rtl.v"; \
	        else design="$(SIM_NETLIST) $(SIM_BUILD)/vt_netlist.v"; fi; \
	        for test in $(SIM_XPROP_TESTS); do \
	            log=$(SIM_BUILD)/xprop/$$view.$$test.log; \
	            $(SIM_RUN) $$design $(SIM_BENCH) tests/xprop/xprop_tb.sv --top xprop_tb +test=$$test > $$log 2>&1; \
	            status=$$?; \
	            sed -n -E "s/^(PASS|FAIL) /\1 $$view $$test: /p" $$log; \
	            if grep -q '^BENCH PASS' $$log; then echo "PASS $$view $$test: bench scoreboards matched"; \
	            else echo "FAIL $$view $$test: bench scoreboards, see $$log"; fi; \
	            if [ $$status -ne 0 ] || ! grep -q '^XPROP PASS' $$log || ! grep -q '^BENCH PASS' $$log; then \
	                echo "FAIL $$view $$test, see $$log"; failed=1; fi; \
	        done; \
	    done; \
	    if [ $$failed -ne 0 ]; then exit 1; fi; \
	    echo "XPROP PASS"

# The shortest test on RTL copies that each lack the reset of one register.
# Every run must fail.
xprop-bad: $(SIM_BUILD)/vt_rtl.v
	@mkdir -p $(SIM_BUILD)/xprop_bad
	@cd $(SIM_ROOT); failed=0; \
	    for register in $(SIM_XPROP_BAD); do \
	        bad=$(SIM_BUILD)/xprop_bad/$$register; mkdir -p $$bad; \
	        tclsh tests/xprop/drop_reset.tcl $(SIM_EGRESS) $$bad/sre_egress.sv $$register || exit 1; \
	        design=$$(echo "$(SIM_RTL)" | sed "s#$(SIM_EGRESS)#$$bad/sre_egress.sv#"); \
	        log=$$bad/run.log; \
	        $(SIM_RUN) $$design $(SIM_BUILD)/vt_rtl.v $(SIM_BENCH) tests/xprop/xprop_tb.sv --top xprop_tb \
	            +test=reset_start > $$log 2>&1; \
	        status=$$?; \
	        grep -E '^(FAIL|XPROP)' $$log | sed 's/^/    /'; \
	        if [ $$status -ne 0 ] && grep -q '^XPROP FAIL' $$log; then echo "PASS the check failed without the reset of $$register"; \
	        else echo "FAIL the check passed without the reset of $$register, see $$log"; failed=1; fi; \
	    done; \
	    exit $$failed
