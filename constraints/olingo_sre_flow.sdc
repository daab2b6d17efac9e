# ==============================================================================
# olingo_sre_flow.sdc
# Layout constraints: functional timing with scan enable free
# ==============================================================================

# The 2:1 layout serves both speed grades, so it is built to the faster
# one's functional constraints: clk at 666 ps with the same budgets, which
# bind every path at least as hard as the 1.4 GHz grade's. The square
# derivative is signed off at 1.4 GHz only and is built to those. The
# single-macro derivative keeps the 2:1 outline and is built like the 2:1
# layout, so that it differs from it by the memory set alone.

if {[info exists ::env(FLOORPLAN_OUTLINE)] && $::env(FLOORPLAN_OUTLINE) eq "square"} {
    source [file join [file dirname [info script]] olingo_sre_func.sdc]
} else {
    source [file join [file dirname [info script]] olingo_sre_1g5_func.sdc]
}

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

# The layout times scan enable as a live input, so that the shift paths from
# each flop to the scan input of the next one get hold repair.
unset_case_analysis [get_ports scan_en]

# Scan enable changes only while the clock runs at the 5 ns shift rate, so its
# paths get seven functional cycles for setup and keep the hold check at zero.
set_multicycle_path -setup 7 -from [get_ports scan_en]
set_multicycle_path -hold  6 -from [get_ports scan_en]

# ------------------------------------------------------------------------------
# SRAM inputs
# ------------------------------------------------------------------------------

# Hold slack at the SRAM input pins falls by up to 4 ps more than at the
# registers from the placement estimate to the extracted layout, so repair
# aims that much higher there. Sign-off keeps the 8 ps of the clock.
set sram_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram_*"] \
    -filter "direction == input && name == clk"]
set_clock_uncertainty -hold 12 $sram_clocks
