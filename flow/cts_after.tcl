# ==============================================================================
# cts_after.tcl
# SRAM clock pins, port budgets and repair after the tree
# ==============================================================================

set block [ord::get_db_block]
set dbu   [[$block getTech] getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# Each SRAM gets a buffer of its own beside its clock pin, driven from the
# branch that feeds the nearest leaf buffer of its former clock net. Hung
# straight on a leaf, its 25 fF pin and the wire to it slowed the leaf's far
# flops past the 60 ps clock slew limit at the typical corner.
# The buffer is SLVT, as the tree's are.
set sram_buffer_master BUFx12_ASAP7_75t_SL
set sram_buffer_width  [[[ord::get_db] findMaster $sram_buffer_master] getWidth]
set sram_buffer_gap    [expr {round(1.5 * $dbu)}]
dict for {name peers} $::sram_clock_pins {
    set sram [$block findInst $name]
    set clock_pin [$sram findITerm clk]
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    if {!$found} {
        error "cts: [$sram getName] has no clock pin shape"
    }

    set leaf_buffers {}
    foreach peer $peers {
        set driver [[[[$block findInst $peer] findITerm CLK] getNet] getFirstOutput]
        if {$driver ne "NULL"} {
            dict set leaf_buffers [$driver getInst] 1
        }
    }
    set best ""
    foreach buffer [dict keys $leaf_buffers] {
        lassign [$buffer getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $buffer
            set best_distance $distance
        }
    }
    if {$best eq "" || ![string match BUF* [[$best getMaster] getName]]} {
        error "cts: no leaf buffer found for [$sram getName]"
    }
    set branch [[$best findITerm A] getNet]

    # One buffer further up, so that the SRAM's own buffer does not make it
    # the latest sink of the tree.
    set parent [$branch getFirstOutput]
    if {$parent ne "NULL" && [string match BUF* [[[$parent getInst] getMaster] getName]]} {
        set branch [[[$parent getInst] findITerm A] getNet]
    }

    # The buffer sits just outside the keep-out, on the side the pin faces.
    set box [$sram getBBox]
    if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
        set buffer_x [expr {[$box xMax] + $sram_buffer_gap}]
    } else {
        set buffer_x [expr {[$box xMin] - $sram_buffer_gap - $sram_buffer_width}]
    }
    $clock_pin connect $branch
    insert_buffer -buffer_cell $sram_buffer_master -load_pins [sta::db_to_sta_pin $clock_pin] \
        -location [list [expr {double($buffer_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
        -buffer_name clkbuf_sram -net_name clknet_sram
}
puts "Clock: [dict size $::sram_clock_pins] SRAM clock buffers inserted"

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

# The chains are restitched now that each flop's leaf and arrival are known.
source [file join [file dirname [info script]] scan_order.tcl]
estimate_parasitics -placement

# The spare flops are dont_touch from here on, so that repair keeps them as
# planned. Before the tree was built, that would have stopped the tree
# builder at them, and before the restitch it would have kept their scan
# inputs.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}

repair_timing_helper
source [file join [file dirname [info script]] port_buffers.tcl]
detailed_placement
estimate_parasitics -placement
