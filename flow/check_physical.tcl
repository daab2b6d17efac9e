# ==============================================================================
# check_physical.tcl
# Clock tree, threshold mix, utilization and key path slack
# ==============================================================================
#
# Run in a session that has read a layout, with layout set to placed or final
# and, for the final layout, corner set to SS or FF. Prints PASS, FAIL or INFO
# for each item, then CHECK PASS or CHECK FAIL, and exits with 1 on a failure.
# An item that cannot run fails.

set block [ord::get_db_block]
set dbu   [[$block getTech] getDbUnitsPerMicron]
set failures 0

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------

set insertion_limit     380.0
set skew_limit           60.0
set slvt_limit           32.0
set start_utilization    62.0
set utilization_limit    75.0

proc um2 {master} {
    expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}

# Runs one item; its body returns a status (pass, fail or info) and a detail.
proc item {name body} {
    if {[catch {uplevel 1 $body} result]} {
        puts "FAIL $name: could not run: $result"
        incr ::failures
        return
    }
    lassign $result status detail
    switch $status {
        pass    { puts "PASS $name: $detail" }
        info    { puts "INFO $name: $detail" }
        default { puts "FAIL $name: $detail"; incr ::failures }
    }
}

proc physical_only {master} {
    expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
          || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

# Cells, taps and macros over the core, as at the floorplan. Scan flops, port
# buffers, the tree and repair add to the start, and routing was seen to
# fail above 74%, so the layout stays within 75%.
item utilization/$layout {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
        set area [expr {$area + [um2 $master]}]
    }
    set core [$block getCoreArea]
    set utilization [expr {100.0 * $area * $dbu * $dbu / ([$core dx] * double([$core dy]))}]
    set detail [format "%.1f%% of the core, %+.1f points from the %.0f%% start (at most %.0f%%)" \
        $utilization [expr {$utilization - $start_utilization}] $start_utilization $utilization_limit]
    list [expr {$utilization <= $utilization_limit ? "pass" : "fail"}] $detail
}

if {$layout eq "final"} {

# ------------------------------------------------------------------------------
# Threshold mix
# ------------------------------------------------------------------------------

if {$corner eq "SS"} {
    item threshold_mix {
        set counts {L 0 R 0 SL 0}
        set total 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [physical_only $master]} continue
            if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
                error "[$inst getName] is a [$master getName], of no known threshold"
            }
            dict incr counts $flavour
            incr total
        }
        set shares {}
        foreach flavour {L R SL} {
            dict set shares $flavour [expr {100.0 * [dict get $counts $flavour] / $total}]
        }
        set detail [format "SLVT %.1f%%, LVT %.1f%%, RVT %.1f%% of %d cells (SLVT at most %.0f%%)" \
            [dict get $shares SL] [dict get $shares L] [dict get $shares R] $total $slvt_limit]
        list [expr {[dict get $shares SL] <= $slvt_limit ? "pass" : "fail"}] $detail
    }
}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Each cell of a spare group is named after its cell type, so a changed
# master shows. Every gate input must still be on the group's tie net, and
# gates and ties must keep dont_touch. The threshold flavour is judged above.
# A metal-only change lists the spares that it uses in its spare table, and
# those alone may leave the tie net.
if {$corner eq "SS"} {
    item spare_cells {
        set groups {}
        set cells 0
        set spare 0
        set used {}
        set problems {}
        if {[info exists ::spare_table]} {
            set table [open $::spare_table]
            gets $table
            while {[gets $table line] >= 0} {
                dict set used [lindex [split $line \t] 0] 1
            }
            close $table
            if {![dict size $used]} {
                error "spare table $::spare_table lists no spare"
            }
        }
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master getType] eq "CORE"} {
                incr cells
            }
            if {![regexp {^spare_(\d+)_(.+)$} [$inst getName] -> group slot]} continue
            incr spare
            dict lappend groups $group $slot
            set type [expr {$slot eq "tie" ? "tielox1" : [regsub {_\d+$} $slot {}]}]
            if {![string equal -nocase ${type}_ASAP7_75t [regsub {_(L|R|SL)$} [$master getName] {}]]} {
                lappend problems "[$inst getName] is a [$master getName]"
            }
            if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
                lappend problems "[$inst getName] is not placed"
            }
            if {[string match SDFH* [$master getName]]} continue
            if {![$inst isDoNotTouch]} {
                lappend problems "[$inst getName] has lost dont_touch"
            }
            if {[dict exists $used [$inst getName]]} continue
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getName] ne "spare_${group}_low"} {
                    lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not tied to spare_${group}_low"
                }
            }
        }
        if {![dict size $groups]} {
            error "no spare cells found"
        }
        set first [lsort [lindex [dict values $groups] 0]]
        dict for {group slots} $groups {
            if {[lsort $slots] ne $first} {
                lappend problems "group $group holds [llength $slots] cells, not the [llength $first] of the others"
            }
        }
        if {[llength $problems]} {
            list fail "[llength $problems] faults, first [lindex $problems 0]"
        } else {
            list pass [format "%d groups of %d cells, %d cells, %.2f%% of %d cells, %d in use, the rest tied, all dont_touch" \
                [dict size $groups] [llength $first] $spare [expr {100.0 * $spare / $cells}] $cells [dict size $used]]
        }
    }
}

# ------------------------------------------------------------------------------
# Corner
# ------------------------------------------------------------------------------

# Libraries, derates and uncertainty as sign-off reads them: one corner, the
# functional SDC, extracted wires and a propagated clock.
source [file join [file dirname [info script]] corner_libraries.tcl]
read_corner_libraries $corner

set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints olingo_sre_func.sdc]
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Late rising arrival at each sink. Clock gates sit ahead of their own
# branch, so they count for insertion delay but not for skew.
set sinks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]]} {
        dict lappend sinks register [$inst findITerm CLK]
    } elseif {[string match ICG* [$master getName]]} {
        dict lappend sinks gate [$inst findITerm CLK]
    } elseif {[$master isBlock]} {
        dict lappend sinks sram [$inst findITerm clk]
    }
}

proc arrivals {iterms} {
    set found {}
    foreach iterm $iterms {
        set pin [sta::db_to_sta_pin $iterm]
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            error "[get_full_name $pin] has no clock arrival"
        }
        lappend found [list $arrival [get_full_name $pin]]
    }
    lsort -real -index 0 $found
}

set judged [expr {$corner eq "SS" ? "pass" : "info"}]

item clock_insertion/$corner {
    set all {}
    foreach kind {register gate sram} {
        if {![dict exists $sinks $kind]} {
            error "no $kind clock pins found"
        }
        lappend all {*}[arrivals [dict get $sinks $kind]]
    }
    lassign [lindex [lsort -real -index 0 $all] end] latest pin
    set detail [format "%.1f ps at %s, over %d register, %d clock gate and %d SRAM clock pins (at most %.0f ps)" \
        $latest $pin [llength [dict get $sinks register]] [llength [dict get $sinks gate]] \
        [llength [dict get $sinks sram]] $insertion_limit]
    list [expr {$judged eq "info" || $latest <= $insertion_limit ? $judged : "fail"}] $detail
}

item clock_skew/$corner {
    set leaves [arrivals [concat [dict get $sinks register] [dict get $sinks sram]]]
    lassign [lindex $leaves 0] earliest early_pin
    lassign [lindex $leaves end] latest late_pin
    set skew [expr {$latest - $earliest}]
    set sram_arrivals [lmap row [arrivals [dict get $sinks sram]] { lindex $row 0 }]
    set detail [format "%.1f ps over register and SRAM clock pins, %.1f to %.1f ps (%s to %s), SRAMs %.1f to %.1f ps (at most %.0f ps)" \
        $skew $earliest $latest $early_pin $late_pin \
        [lindex $sram_arrivals 0] [lindex $sram_arrivals end] $skew_limit]
    list [expr {$judged eq "info" || $skew <= $skew_limit ? $judged : "fail"}] $detail
}

item clock_gates/$corner {
    set gates [arrivals [dict get $sinks gate]]
    list info [format "%d clock gate pins at %.1f to %.1f ps" \
        [llength $gates] [lindex $gates 0 0] [lindex $gates end 0]]
}

# ------------------------------------------------------------------------------
# Freeze and phasor paths
# ------------------------------------------------------------------------------

proc register_pins {pattern pin} {
    set pins {}
    foreach inst [$::block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && [regexp $pattern [$inst getName]]} {
            lappend pins [sta::db_to_sta_pin [$inst findITerm $pin]]
        }
    }
    if {![llength $pins]} {
        error "no registers match $pattern"
    }
    return $pins
}

# Worst slack over the functional endpoints of paths from the given
# registers, split into clock gate enables and the data pins of registers
# whose names match. Scan inputs are left out, since they carry the chain
# and not the function.
proc endpoint_slack {side starts register_pattern} {
    set worst {}
    foreach path_end [find_timing_paths -path_delay $side -from $starts \
                          -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [get_property $path_end endpoint]
        set name [get_full_name $pin]
        set port [get_property $pin lib_pin_name]
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match ICG* $cell] && $port eq "ENA"} {
            set kind gate
        } elseif {[string match SDFH* $cell] && $port eq "D" && [regexp $register_pattern $name]} {
            set kind register
        } else {
            continue
        }
        set slack [get_property $path_end slack]
        dict incr count $kind
        if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
            dict set worst $kind [list $slack $name]
        }
    }
    dict for {kind value} $worst {
        dict set worst $kind [linsert $value end [dict get $count $kind]]
    }
    return $worst
}

proc slack_item {found kind} {
    if {![dict exists $found $kind]} {
        error "no $kind endpoints found"
    }
    lassign [dict get $found $kind] slack pin count
    set detail [format "%+.1f ps at %s, worst of %d endpoints (at least 0)" $slack $pin $count]
    list [expr {$slack >= 0.0 ? "pass" : "fail"}] $detail
}

item path_starts/$corner {
    set freeze_starts [register_pins {^u_egress\.freeze_} CLK]
    set phasor_starts [register_pins {^u_ramp\.phasor\\?\[} CLK]
    list info "[llength $freeze_starts] freeze replicas in the egress, [llength $phasor_starts] phasor registers in the ramp generators"
}

foreach side {max min} check {setup hold} {
    unset -nocomplain freeze phasor
    item $check/freeze_enables/$corner {
        set freeze [endpoint_slack $side $freeze_starts .]
        slack_item $freeze gate
    }
    item $check/freeze_registers/$corner { slack_item $freeze register }
    item $check/phasor_registers/$corner {
        set phasor [endpoint_slack $side $phasor_starts {(^|\.)u_lane\.}]
        slack_item $phasor register
    }
}

}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
    puts "CHECK FAIL: $failures items failed"
    exit 1
}
puts "CHECK PASS"
