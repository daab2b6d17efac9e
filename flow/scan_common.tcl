# ==============================================================================
# scan_common.tcl
# Scan flop and port register queries
# ==============================================================================

set ::scan_common_dir [file dirname [info script]]

proc is_scan_flop {inst} {
    string match SDFH* [[$inst getMaster] getName]
}

# Buffers, inverters and delay cells that repair puts on a net
proc is_repeater {inst} {
    regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

proc repeater_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
}

# The repeaters below a net and the loads that they reach, depth first
proc repeater_tree {net} {
    set repeaters {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            lassign [repeater_tree [repeater_output $inst]] below_repeaters below_loads
            lappend repeaters $inst {*}$below_repeaters
            lappend loads {*}$below_loads
        } else {
            lappend loads $iterm
        }
    }
    list $repeaters $loads
}

# Loads of a net, looking through repeaters
proc through_buffers {net} {
    lindex [repeater_tree $net] 1
}

proc is_boundary {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [string match SDFH* [$master getName]] || [string match ICG* [$master getName]]}
}

# A flop in the logic cone of an input port's data, or behind an output port,
# is timed against a port budget, so no chain may end on it. Scan and clock
# ports are left out, since they reach no data pin. Returns a dict keyed by
# instance.
proc port_registers {block} {
    set port_flops {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[regexp {^(clk|scan_en|scan_in\[|scan_out\[)} [$bterm getName]]} continue

        set frontier [list $net]
        set seen {}
        while {[llength $frontier]} {
            set net [lindex $frontier end]
            set frontier [lrange $frontier 0 end-1]
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set pin  [[$iterm getMTerm] getName]
                if {[$bterm getIoType] eq "INPUT"} {
                    if {![$iterm isInputSignal]} continue
                    if {[is_scan_flop $inst]} {
                        if {$pin eq "D"} { dict set port_flops $inst 1 }
                        continue
                    }
                    if {[is_boundary $inst]} continue
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend frontier [$out getNet] }
                    }
                } else {
                    if {![$iterm isOutputSignal]} continue
                    if {[is_scan_flop $inst]} {
                        dict set port_flops $inst 1
                        continue
                    }
                    if {[is_boundary $inst]} continue
                    foreach in [$inst getITerms] {
                        if {[$in isInputSignal] && [$in getNet] ne "NULL"} { lappend frontier [$in getNet] }
                    }
                }
            }
        }
    }
    return $port_flops
}

# A buffer of the smallest drive stands between each scan port and its
# chain, placed at the pin, as at every other port.
proc port_buffer {block in_net out_net load pin} {
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set buffer [odb::dbInst_create $block $master "scan_port_buffer_[$out_net getId]"]
    [$buffer findITerm A] connect $in_net
    [$buffer findITerm Y] connect $out_net
    if {$load ne ""} {
        $load connect $out_net
    }
    place_at_pin $block $buffer $pin
    $buffer setPlacementStatus PLACED
}

# Puts a port buffer at its pin, kept inside the core
proc place_at_pin {block buffer pin} {
    set box [$pin getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    $buffer setLocation $x [$box yMin]
}

# The net on a flop's output that carries its chain link, made if the flop
# has no functional load
proc link_net {block inst} {
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_link_[$inst getId]"]
        $output connect $net
    }
    return $net
}

# The span of an edge that its pins keep to, in database units, from the
# floorplan plan
proc scan_pin_span {block side} {
    if {![info exists ::scan_pin_spans]} {
        source [file join $::scan_common_dir floorplan_plan.tcl]
        set ::scan_pin_spans [dict get [floorplan_plan $block] spans]
    }
    set dbu [[$block getTech] getDbUnitsPerMicron]
    lmap value [dict get $::scan_pin_spans $side] { expr {round($value * $dbu)} }
}

# Moves a scan pin along its edge to the free M4 track nearest the height of
# its chain's end, two tracks clear of every other pin, within its edge's
# span.
proc move_scan_pin {block bterm height} {
    set dbu [[$block getTech] getDbUnitsPerMicron]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set core [$block getCoreArea]
    set side [expr {$x < ([$core xMin] + [$core xMax]) / 2 ? "west" : "east"}]
    lassign [scan_pin_span $block $side] span_low span_high
    set narrowed [expr {$span_low > [$core yMin] || $span_high < [$core yMax]}]
    set pitch 48
    set used {}
    foreach other [$block getBTerms] {
        if {$other eq $bterm} continue
        set other_box [$other getBBox]
        if {abs(([$other_box xMin] + [$other_box xMax]) / 2 - $x) > 1000} continue
        lappend used [expr {([$other_box yMin] + [$other_box yMax]) / 2}]
    }
    set grid [$block findTrackGrid [[$block getTech] findLayer M4]]
    set best ""
    foreach y [$grid getGridY] {
        set clear 1
        foreach other $used {
            if {abs($other - $y) <= 2 * $pitch} { set clear 0; break }
        }
        if {!$clear} continue
        if {$narrowed && ($y < $span_low + 2 * $pitch || $y > $span_high - 2 * $pitch)} continue
        if {$best eq "" || abs($y - $height) < abs($best - $height)} {
            set best $y
        }
    }
    set best [expr {min(max($best, [$core yMin]), [$core yMax])}]
    place_pin -pin_name [$bterm getName] -layer M4 \
        -location [list [expr {double($x) / $dbu}] [expr {double($best) / $dbu}]] -force_to_die_boundary
}
