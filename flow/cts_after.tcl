# ==============================================================================
# cts_after.tcl
# SRAM clock pins, port budgets and repair after the tree
# ==============================================================================

set block [ord::get_db_block]
set dbu   [[$block getTech] getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# Each SRAM joins the leaf net of the nearest flop that shared its clock net
# before the tree was built.
dict for {name peers} $::sram_clock_pins {
    set sram [$block findInst $name]
    set sram_x [expr {([[$sram getBBox] xMin] + [[$sram getBBox] xMax]) / 2}]
    set sram_y [expr {([[$sram getBBox] yMin] + [[$sram getBBox] yMax]) / 2}]
    set best ""
    foreach peer $peers {
        set flop [$block findInst $peer]
        lassign [$flop getLocation] x y
        set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    [$sram findITerm clk] connect [[$best findITerm CLK] getNet]
}

# ------------------------------------------------------------------------------
# Root nets
# ------------------------------------------------------------------------------

# The nets from the clock pin to the first branch are routed at double width
# and spacing.
create_ndr -name clock_root -width {M4:M7 *2} -spacing {M4:M7 *2}
set root [[$block findBTerm clk] getNet]
while {$root ne "NULL"} {
    assign_ndr -ndr clock_root -net [$root getName]
    set loads [lmap iterm [$root getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $loads] != 1} break
    set next [[lindex $loads 0] getInst]
    if {![string match BUF* [[$next getMaster] getName]]} break
    set root [[$next findITerm Y] getNet]
}

# ------------------------------------------------------------------------------
# Constraints and repair
# ------------------------------------------------------------------------------

# The port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints olingo_sre_flow.sdc]
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
