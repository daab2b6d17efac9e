# ==============================================================================
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
# ==============================================================================
#
# Run in a session that has read the placed layout. Prints PASS or FAIL for
# each check, then CHECK PASS or CHECK FAIL. A check that cannot run fails.

set here [file dirname [info script]]
source [file join $here floorplan_plan.tcl]
source [file join $here scan_common.tcl]

set block [ord::get_db_block]
set tech  [$block getTech]
set dbu   [$tech getDbUnitsPerMicron]
set failures 0

proc um {value} {
    expr {double($value) / $::dbu}
}

# Runs one check; its body returns a list of faults and a detail line.
proc check {name body} {
    if {[catch {uplevel 1 $body} result]} {
        puts "FAIL $name: could not run: $result"
        incr ::failures
        return
    }
    lassign $result faults detail
    if {[llength $faults]} {
        puts "FAIL $name: [llength $faults] faults, first: [lrange $faults 0 4]"
        incr ::failures
    } else {
        puts "PASS $name: $detail"
    }
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set outline [floorplan_outline]
set memories [floorplan_memories]

# The plan of the layout's outline and memory set. A design that the plan
# cannot read fails here, and every check that needs the plan then fails.
if {[catch {floorplan_plan $block} plan]} {
    puts "FAIL macro_plan: could not run: $plan"
    incr failures
    unset plan
}

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

check outline {
    set faults {}
    set ratio [expr {double([$die dx]) / [$die dy]}]
    set aspect [expr {$outline eq "square" ? 1.0 : 2.0}]
    if {abs($ratio - $aspect) > 0.01} {
        lappend faults "die aspect $ratio for the $outline outline"
    }
    list $faults [format "%s die %.2f x %.2f um" $outline [um [$die dx]] [um [$die dy]]]
}

# The core is sized for 62% at synthesis; scan flops, port buffers and
# repair add to that, so the placed design must stay between 62% and 75%.
check utilization {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set utilization [expr {100.0 * $area / $core_area}]
    set faults {}
    if {$utilization < 62.0 || $utilization > 75.0} {
        lappend faults [format "utilization %.1f%%" $utilization]
    }
    list $faults [format "%.1f%% of the core (target 62%% at synthesis)" $utilization]
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]

# The released memory set has eight 256x128 and nine 256x64 macros, the
# single-macro set 25 256x64 macros.
check macro_count {
    set faults {}
    set expected [floorplan_macro_count]
    if {[llength $macros] != $expected} {
        lappend faults "[llength $macros] macros, $expected expected"
    }
    set masters {}
    foreach inst $macros {
        dict incr masters [[$inst getMaster] getName]
    }
    set expected_masters [expr {$memories eq "m64" ? {fakeram_256x64 25} : {fakeram_256x128 8 fakeram_256x64 9}}]
    dict for {master count} $expected_masters {
        set found [expr {[dict exists $masters $master] ? [dict get $masters $master] : 0}]
        if {$found != $count} {
            lappend faults "$found $master, $count expected"
        }
    }
    dict for {master count} $masters {
        if {![dict exists $expected_masters $master]} {
            lappend faults "$count $master, none expected"
        }
    }
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "[$inst getName] outside the core"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "[$inst getName] is [$inst getPlacementStatus]"
        }
    }
    list $faults "$expected macros ([join [lmap {master count} $expected_masters { format "%d %s" $count $master }] ", "]) inside the core and fixed"
}

check macro_orientation {
    set faults {}
    set state_orientation [expr {$outline eq "square" ? "MY" : "R0"}]
    foreach inst $macros {
        set name [$inst getName]
        set orientation [$inst getOrient]
        if {$orientation ni {R0 MY}} {
            lappend faults "$name $orientation"
        } elseif {[regexp {u_bank_a[0-3]} $name] && $orientation ne "MY"} {
            lappend faults "$name $orientation, half A faces east (MY)"
        } elseif {[regexp {u_bank_b[0-3]} $name] && $orientation ne "R0"} {
            lappend faults "$name $orientation, half B faces west (N)"
        } elseif {[regexp {u_state_ram} $name] && $orientation ne $state_orientation} {
            lappend faults "$name $orientation, the state memory faces [expr {$outline eq "square" ? "east (MY)" : "west (N)"}]"
        }
    }
    list $faults "half A in MY, half B in N, the state memory in $state_orientation"
}

check macro_grid {
    set faults {}
    set grid [$tech getManufacturingGrid]
    set track 48
    foreach inst $macros {
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "[$inst getName] off the manufacturing grid"
        }
        if {$y % $track} {
            lappend faults "[$inst getName] pins off the M4 tracks"
        }
    }
    # The top macro of each stack, and in the 2:1 outline the state memory,
    # are flush with the north core edge.
    set flush [lmap stack [dict values [dict get $plan stacks]] { lindex $stack 0 }]
    if {$outline ne "square"} {
        lappend flush {*}[lmap inst $macros { if {![regexp {u_state_ram} [$inst getName]]} continue; $inst getName }]
    }
    foreach name $flush {
        if {[[[$block findInst $name] getBBox] yMax] != [$core yMax]} {
            lappend faults "$name not flush with the north core edge"
        }
    }
    list $faults "on the manufacturing grid, origins on the M4 pitch, stacks flush north"
}

# Every signal pin of every SRAM has its centre on an M4 track. Only the N
# and MY orientations, which keep the pins' heights, are read.
check sram_pin_tracks {
    set faults {}
    set tracks {}
    foreach y [[$block findTrackGrid [$tech findLayer M4]] getGridY] {
        dict set tracks $y 1
    }
    set pins 0
    foreach inst $macros {
        if {[$inst getOrient] ni {R0 MY}} {
            lappend faults "[$inst getName] in [$inst getOrient]"
            continue
        }
        set origin_y [lindex [$inst getLocation] 1]
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[[$box getTechLayer] getName] ne "M4"} continue
                    set centre [expr {$origin_y + ([$box yMin] + [$box yMax]) / 2}]
                    if {![dict exists $tracks $centre]} {
                        lappend faults "[$inst getName]/[$mterm getName] at [um $centre] um"
                    }
                    incr pins
                }
            }
        }
    }
    if {!$pins} {
        lappend faults "no SRAM pin on M4"
    }
    list $faults "$pins SRAM pin centres on M4 tracks"
}

# Every macro stands exactly where the plan puts it: each stack's parts in
# the order of the bank word from the top, the stacks flush north, and in
# the square outline A0 on the west core edge and the state memory one stack
# gap under A0's stack.
check macro_plan {
    list [floorplan_misplaced $block $plan] "[dict size [dict get $plan macros]] macros at their planned places, channels of [format %.2f [expr {[lindex [dict get $plan channels] 0 1] - [lindex [dict get $plan channels] 0 0]}]] um"
}

check macro_overlap {
    set faults {}
    set count [llength $macros]
    for {set i 0} {$i < $count} {incr i} {
        set a [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            set b [[lindex $macros $j] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend faults "[[lindex $macros $i] getName] and [[lindex $macros $j] getName]"
            }
        }
    }
    list $faults "no two macros overlap"
}

# Each facing pair leaves a channel whose rows are at least 14 um wide, and
# the stacks of neighbouring pairs abut or leave room for tapped rows.
check macro_channels {
    set faults {}
    set keepout [expr {round($::floorplan_keepout * $dbu)}]
    set row_least [expr {round(14.0 * $dbu)}]
    set columns {}
    foreach inst $macros {
        if {[regexp {u_bank_([ab])([0-3])} [$inst getName]]} {
            dict set columns [[$inst getBBox] xMin] [[$inst getBBox] xMax]
        }
    }
    set edges [lsort -integer [dict keys $columns]]
    for {set i 1} {$i < [llength $edges]} {incr i} {
        set gap [expr {[lindex $edges $i] - [dict get $columns [lindex $edges [expr {$i - 1}]]]}]
        if {$gap != 0 && $gap - 2 * $keepout < $row_least} {
            lappend faults "gap of [um $gap] um at x [um [lindex $edges $i]]"
        }
    }
    if {[llength $edges] != 8} {
        lappend faults "[llength $edges] stack columns"
    }
    list $faults "8 stack columns, channels with rows of 14 um or more"
}

check macro_keepout {
    set faults {}
    set keepout [expr {round($::floorplan_keepout * $dbu)}]
    foreach inst $macros {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $keepout}]
        set y0 [expr {[$box yMin] - $keepout}]
        set x1 [expr {[$box xMax] + $keepout}]
        set y1 [expr {[$box yMax] + $keepout}]
        foreach row [$block getRows] {
            set r [$row getBBox]
            if {[$r xMin] < $x1 && $x0 < [$r xMax] && [$r yMin] < $y1 && $y0 < [$r yMax]} {
                lappend faults "row [$row getName] in the keep-out of [$inst getName]"
            }
        }
    }
    list $faults "no row within $::floorplan_keepout um of a macro"
}

# Rows under 14 um get no tap, so none may be left beside a macro. In the
# square outline the band's rows also span the core, but for the state memory.
check rows {
    set faults {}
    set least [expr {round(14.0 * $dbu)}]
    set count 0
    set band_rows 0
    set band_top [expr {round([lindex [dict get $plan band] 1] * $dbu)}]
    set state_box [[lindex [lmap inst $macros { if {![regexp {u_state_ram} [$inst getName]]} continue; set inst }] 0] getBBox]
    set keepout [expr {round($::floorplan_keepout * $dbu)}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        incr count
        if {[$box dx] < $least} {
            lappend faults "[$row getName] is [um [$box dx]] um wide at [um [$box xMin]] [um [$box yMin]]"
        }
        if {$outline eq "square" && [$box yMax] <= $band_top} {
            incr band_rows
            set beside_state [expr {[$box yMax] > [$state_box yMin] - $keepout && [$box yMin] < [$state_box yMax] + $keepout}]
            if {!$beside_state && ([$box xMin] != [$core xMin] || [$box xMax] != [$core xMax])} {
                lappend faults "band row [$row getName] spans [um [$box xMin]] to [um [$box xMax]] um"
            }
        }
    }
    if {$outline eq "square" && !$band_rows} {
        lappend faults "no row in the band"
    }
    list $faults "$count rows, none under 14 um[expr {$outline eq "square" ? ", $band_rows in the band" : ""}]"
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc pin_place {bterm} {
    set box [$bterm getBBox]
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [[$shape getTechLayer] getName]
        }
    }
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $layer
}

check pin_sides {
    set faults {}
    set corner [expr {round(10.0 * $dbu)}]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        lassign [pin_place $bterm] x y layer
        if {[regexp {^(s_axis_|scan_in)} $name]} {
            if {$x > [$die xMin] + 100 || $layer ne "M4"} { lappend faults "$name not on the west edge in M4" }
        } elseif {[regexp {^(m_axis_|scan_out)} $name]} {
            if {$x < [$die xMax] - 100 || $layer ne "M4"} { lappend faults "$name not on the east edge in M4" }
        } elseif {$name in {clk rst_n scan_en}} {
            if {$x - [$die xMin] > $corner || $y - [$die yMin] > $corner} { lappend faults "$name not at the southwest corner" }
        } else {
            lappend faults "$name has no side"
        }
        if {[$bterm getFirstPinPlacementStatus] ne "FIRM" && [$bterm getFirstPinPlacementStatus] ne "PLACED" && [$bterm getFirstPinPlacementStatus] ne "LOCKED"} {
            lappend faults "$name is [$bterm getFirstPinPlacementStatus]"
        }
    }
    list $faults "stream and scan pins on their edges, clock, reset and scan enable at the southwest corner"
}

# Side pins stay within their edge's span: the core's height, or in the
# square outline the band, clear of the state memory on the west edge. The
# corner pins lie in the band too.
check pin_spans {
    set faults {}
    set spans [dict get $plan spans]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        lassign [pin_place $bterm] x y layer
        if {[regexp {^(s_axis_|scan_in)} $name]} {
            set span [dict get $spans west]
        } elseif {[regexp {^(m_axis_|scan_out)} $name]} {
            set span [dict get $spans east]
        } else {
            set span [list [um [$die yMin]] [lindex [dict get $plan band] 1]]
        }
        lassign $span low high
        if {[um $y] < $low || [um $y] > $high} {
            lappend faults [format "%s at %.2f um, outside %.2f-%.2f" $name [um $y] $low $high]
        }
    }
    list $faults [format "pins within their spans, west %.2f-%.2f um, east %.2f-%.2f um" \
        {*}[dict get $plan spans west] {*}[dict get $plan spans east]]
}

# The stream pins of each edge run south to north in the order of the
# interface: the ingress word from bit 0, then its handshake, and on the east
# edge the report stream below the matrix stream.
check pin_order {
    set faults {}
    foreach {side patterns} [list west $::floorplan_west_ports east $::floorplan_east_ports] {
        set expected [floorplan_ports $block $patterns]
        set placed [lmap name $expected { list $name [lindex [pin_place [$block findBTerm $name]] 1] }]
        set order [lmap entry [lsort -integer -index 1 $placed] { lindex $entry 0 }]
        for {set index 0} {$index < [llength $expected]} {incr index} {
            if {[lindex $order $index] ne [lindex $expected $index]} {
                lappend faults "$side edge: [lindex $order $index] where [lindex $expected $index] belongs"
                break
            }
        }
    }
    list $faults "ingress pins in interface order on the west edge, report then matrix pins on the east edge"
}

# Pins sit on their layer's tracks, two tracks apart or more.
check pin_pitch {
    set faults {}
    set places {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        lassign [pin_place $bterm] x y layer
        set grid [$block findTrackGrid [$tech findLayer $layer]]
        set direction [[$tech findLayer $layer] getDirection]
        if {$direction eq "HORIZONTAL"} {
            if {$y ni [$grid getGridY]} { lappend faults "[$bterm getName] off the $layer tracks" }
            dict lappend places "$layer [expr {$x < [$die xMax] / 2}]" $y
        } else {
            if {$x ni [$grid getGridX]} { lappend faults "[$bterm getName] off the $layer tracks" }
            dict lappend places "$layer [expr {$y < [$die yMax] / 2}]" $x
        }
    }
    dict for {key values} $places {
        set pitch [[$tech findLayer [lindex $key 0]] getPitch]
        set values [lsort -integer $values]
        for {set i 1} {$i < [llength $values]} {incr i} {
            if {[lindex $values $i] - [lindex $values [expr {$i - 1}]] < 2 * $pitch} {
                lappend faults "pins closer than two tracks at [um [lindex $values $i]] um on [lindex $key 0]"
            }
        }
    }
    list $faults "every pin on a track, two tracks apart or more"
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

check taps {
    set faults {}
    set reach [expr {round(30.0 * $dbu)}]
    set taps {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP" || [string match TAPCELL* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            dict lappend taps $y $x
        }
    }
    set checked 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        lassign [$inst getLocation] x y
        set best ""
        foreach row_y [list $y [expr {$y - 270}] [expr {$y + 270}]] {
            if {![dict exists $taps $row_y]} continue
            foreach tap_x [dict get $taps $row_y] {
                set distance [expr {abs($tap_x - $x)}]
                if {$best eq "" || $distance < $best} { set best $distance }
            }
        }
        if {$best eq "" || $best > $reach} {
            lappend faults "[$inst getName] at [um $x] [um $y]"
        }
        incr checked
    }
    list $faults "$checked cells within 30 um of a tap"
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

check scan_chains {
    set faults {}
    set port_flops [port_registers $block]
    set visited {}
    set lengths {}
    for {set chain 0} {$chain < 16} {incr chain} {
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL" || [$scan_out getNet] eq "NULL"} {
            lappend faults "chain $chain has an open port"
            continue
        }
        set loads [through_buffers [$scan_in getNet]]
        set length 0
        set last ""
        while {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "SI"} {
            set inst [[lindex $loads 0] getInst]
            if {[dict exists $visited $inst]} {
                lappend faults "chain $chain revisits [$inst getName]"
                break
            }
            dict set visited $inst 1
            incr length
            set last $inst
            set loads [lmap iterm [through_buffers [[$inst findITerm QN] getNet]] {
                if {[[$iterm getMTerm] getName] ne "SI"} continue
                set iterm
            }]
            if {![llength $loads]} break
        }
        if {$last eq ""} {
            lappend faults "chain $chain reaches no flop"
            continue
        }
        # The chain must end at its own scan output.
        set out_net [[$last findITerm QN] getNet]
        set reaches 0
        set frontier [list $out_net]
        while {[llength $frontier]} {
            set net [lindex $frontier end]
            set frontier [lrange $frontier 0 end-1]
            if {$scan_out in [$net getBTerms]} { set reaches 1 }
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
                    lappend frontier [repeater_output [$iterm getInst]]
                }
            }
        }
        if {!$reaches} {
            lappend faults "chain $chain does not end at scan_out\[$chain\]"
        }
        if {[dict exists $port_flops $last]} {
            lappend faults "chain $chain ends on port register [$last getName]"
        }
        lappend lengths $length
    }
    set flops 0
    foreach inst [$block getInsts] {
        if {[is_scan_flop $inst]} {
            incr flops
            if {![dict exists $visited $inst]} {
                lappend faults "[$inst getName] on no chain"
            }
        } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]} {
            lappend faults "[$inst getName] is no scan flop"
        }
    }
    list $faults "16 chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $flops scan flops in all"
}

# Every scan enable pin hangs on a repeater tree from the scan_en port.
check scan_enable {
    set faults {}
    set reached {}
    foreach iterm [through_buffers [[$block findBTerm scan_en] getNet]] {
        dict set reached $iterm 1
    }
    set pins 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] || [string match ICG* $master]} {
            incr pins
            if {![dict exists $reached [$inst findITerm SE]]} {
                lappend faults "[$inst getName]/SE"
            }
        }
    }
    list $faults "$pins scan enable pins on the scan_en tree"
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

check routing_layers {
    set faults {}
    set settings {}
    set config [open [file join $here config.mk]]
    foreach line [split [read $config] \n] {
        if {[regexp {^export\s+(\w+_ROUTING_LAYER)\s*=\s*(\S+)} $line -> key value]} {
            dict set settings $key $value
        }
    }
    close $config
    if {![dict exists $settings MAX_ROUTING_LAYER] || [dict get $settings MAX_ROUTING_LAYER] ne "M7"} {
        lappend faults "MAX_ROUTING_LAYER is not M7"
    }
    foreach bterm [$block getBTerms] {
        set top [[$tech findLayer M7] getRoutingLevel]
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                if {[[$shape getTechLayer] getRoutingLevel] > $top} {
                    lappend faults "[$bterm getName] on [[$shape getTechLayer] getName]"
                }
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel]} {
                    lappend faults "[$net getName] strap on [[$wire getTechLayer] getName]"
                }
            }
        }
    }
    list $faults "signals on [dict get $settings MIN_ROUTING_LAYER] to M7, grid and pins up to M7"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
    puts "CHECK FAIL: $failures checks failed"
} else {
    puts "CHECK PASS"
}
