# ==============================================================================
# hold_report.tcl
# Hold buffers of the layout by class
# ==============================================================================

set block [ord::get_db_block]
set dbu   [[$block getTech] getDbUnitsPerMicron]

proc is_hold_buffer {inst} {
    string match hold* [$inst getName]
}

# The driver of a chain of hold buffers, found by walking back through them
proc chain_source {inst} {
    while {1} {
        set net [[lindex [lmap iterm [$inst getITerms] { if {![$iterm isInputSignal]} continue; set iterm }] 0] getNet]
        if {[llength [$net getBTerms]]} {
            return [list port [[lindex [$net getBTerms] 0] getName]]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list none ""]
        }
        set inst [$driver getInst]
        if {![is_hold_buffer $inst]} {
            return [list inst $inst]
        }
    }
}

# The pins that a chain of hold buffers feeds, found by walking forward
proc chain_sinks {inst} {
    set sinks {}
    set frontier [list $inst]
    while {[llength $frontier]} {
        set inst [lindex $frontier end]
        set frontier [lrange $frontier 0 end-1]
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach iterm [[$output getNet] getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[is_hold_buffer [$iterm getInst]]} {
                    lappend frontier [$iterm getInst]
                } else {
                    lappend sinks $iterm
                }
            }
        }
    }
    return $sinks
}

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

set classes {"scan shift" "SRAM input" "port input" "functional"}
foreach class $classes {
    dict set counts $class 0
    dict set areas  $class 0.0
}
set scan_ports {}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
        incr cells
    }
    if {![is_hold_buffer $inst]} continue

    lassign [chain_source $inst] kind source
    if {$kind eq "inst" && [regexp {^(input|scan_port_buffer)} [$source getName]]} {
        set net [[lindex [lmap iterm [$source getITerms] { if {![$iterm isInputSignal]} continue; set iterm }] 0] getNet]
        if {[llength [$net getBTerms]]} {
            set kind port
            set source [[lindex [$net getBTerms] 0] getName]
        }
    }
    set sinks [chain_sinks $inst]
    set sram 0
    set scan 0
    foreach sink $sinks {
        set sink_master [[$sink getInst] getMaster]
        if {[$sink_master isBlock]} { set sram 1 }
        if {[[$sink getMTerm] getName] eq "SI"} { set scan 1 }
    }

    # A chain from a scan input port is shift, not port, padding.
    if {$kind eq "port" && [string match scan_in* $source]} {
        set class "scan shift"
        dict set scan_ports $source 1
    } elseif {$kind eq "port"} {
        set class "port input"
    } elseif {$sram} {
        set class "SRAM input"
    } elseif {$scan} {
        set class "scan shift"
    } else {
        set class "functional"
    }
    dict incr counts $class
    dict set hold_classes $inst $class
    dict set areas $class [expr {[dict get $areas $class] + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    dict incr masters [$master getName]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set total [tcl::mathop::+ {*}[dict values $counts]]
puts "Hold buffers by class"
puts [format "%-12s %8s %10s %8s" class buffers "area um2" "% cells"]
foreach class $classes {
    puts [format "%-12s %8d %10.1f %8.2f" $class [dict get $counts $class] [dict get $areas $class] \
        [expr {100.0 * [dict get $counts $class] / $cells}]]
}
puts [format "%-12s %8d %10.1f %8.2f" total $total [tcl::mathop::+ {*}[dict values $areas]] [expr {100.0 * $total / $cells}]]
puts "Hold: $total buffers of $cells cells, [dict size $scan_ports] scan input ports buffered"
puts "Masters: $masters"

# With hold_names set, each buffer goes to that file with its class.
if {[info exists hold_names]} {
    set channel [open $hold_names w]
    dict for {inst class} $hold_classes {
        puts $channel "[$inst getName] $class"
    }
    close $channel
}
