# ==============================================================================
# scan_common.tcl
# Scan flop and port register queries
# ==============================================================================

proc is_scan_flop {inst} {
    string match SDFH* [[$inst getMaster] getName]
}

# Buffers, inverters and delay cells that repair puts on a net
proc is_repeater {inst} {
    regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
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
