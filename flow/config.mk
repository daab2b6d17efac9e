# ==============================================================================
# config.mk
# Layout settings of olingo_sre, by flow stage
# ==============================================================================

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)..)

export DESIGN_NAME     = olingo_sre
export DESIGN_NICKNAME = olingo_sre
export PLATFORM        = asap7

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

# LVT comes first and gives the taps, fill and tie cells.
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast

SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
            $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                          $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)
export LIB_FILES      += $(SRAM_LIBS)

# The platform's list bars the scan flops, so it is replaced here. Scan
# flops may be sized by repair, clock gates stay as instantiated, and flops
# without a scan twin are never used.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* \
                                 DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

export SDC_FILE       = $(PROJECT_DIR)/constraints/olingo_sre_flow.sdc

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)die.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)macros.tcl
export TAPCELL_TCL         = $(FLOW_DIR)tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)pdn.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)pins.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER     = M7

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)place_repair.tcl

export PLACE_DENSITY      = 0.70
export GPL_TIMING_DRIVEN  = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------

export PRE_CTS_TCL  = $(FLOW_DIR)cts_before.tcl
# Copies of the large clock gates by region before the tree is built. On
# the square layout they cut the functional hold buffers from 1,527 to 472
# but widened the skew from 40.7 to 51.7 ps, so they are left off.
export CLOCK_GATE_COPIES = 0
export POST_CTS_TCL = $(FLOW_DIR)cts_after.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The tree is built from large SLVT buffers, with its skew bounded well
# inside the 60 ps limit, so that it does not trade skew for slack. With
# LVT buffers the latest register of the 666 ps layout was clocked 382.3 ps
# after the pin, against the 380 ps limit; with SLVT ones 337.5 ps, and the
# shorter clock paths cut the hold buffers between two clock gates (run 19).
export CTS_ARGS = -buf_list "BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL" \
                  -root_buf BUFx24_ASAP7_75t_SL -max_skew 40

# Repair margins in ps, derived in the plan's repair margins section. The
# hold margin is the largest step from the global-route estimate, on which
# the last hold repair works, to the extracted layout at a register, rounded
# up (7.3 ps, run 19), and the SRAM inputs get 4 ps more in the layout
# constraints. The setup margin covers the skew between gated branches,
# which the tree builder balances only coarsely.
export HOLD_SLACK_MARGIN  = 8
export SETUP_SLACK_MARGIN = 10
export TNS_END_PERCENT    = 100

# ------------------------------------------------------------------------------
# Routing and finishing
# ------------------------------------------------------------------------------

# Filler cells go in after detailed routing. The platform has no metal fill
# rules, so no density fill is drawn.
export USE_FILL = 0
export SKIP_REPORT_METRICS = 1
