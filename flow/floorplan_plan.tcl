# ==============================================================================
# floorplan_plan.tcl
# Macro field and column geometry, shared by layout and check
# ==============================================================================

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# Units by side of the macro field, matched on the instance path.
set ::floorplan_west_units {ingress correlator tracker}
set ::floorplan_east_units {ramp lane gram_acc ldl log2 scorer egress}

# Rows beside a macro need 14 um to get a tap, and the keep-out takes a
# margin off each side of a channel.
set ::floorplan_keepout     1.080
set ::floorplan_channel_row 14.040
set ::floorplan_site_width  0.054

# The two SRAMs of a stack stand ten M4 tracks apart. Abutted, the wire to
# the top pin of the lower one breaks M4 spacing to the bottom pin of the
# upper one.
set ::floorplan_stack_gap   0.480

# Stream pins of each side edge, south to north
set ::floorplan_west_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tready}
set ::floorplan_east_ports {m_axis_rpt_tdata* m_axis_rpt_tvalid m_axis_rpt_tready
                            m_axis_mat_tdata* m_axis_mat_tvalid m_axis_mat_tlast m_axis_mat_tready}

# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------

proc floorplan_snap {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}

# Port names matching each pattern in turn, each group in dictionary order
proc floorplan_ports {block patterns} {
    set ports {}
    foreach pattern $patterns {
        set found [lsort -dictionary [lmap bterm [$block getBTerms] {
            set name [$bterm getName]
            if {![string match $pattern $name]} continue
            set name
        }]]
        if {![llength $found]} {
            error "floorplan: no port matches $pattern"
        }
        lappend ports {*}$found
    }
    return $ports
}

# Macros away from their place in a plan, one line each
proc floorplan_misplaced {block plan} {
    set dbu [[$block getTech] getDbUnitsPerMicron]
    set faults {}
    dict for {name place} [dict get $plan macros] {
        lassign $place x y orientation
        set inst [$block findInst $name]
        lassign [$inst getLocation] placed_x placed_y
        if {abs($placed_x - round($x * $dbu)) > 1 || abs($placed_y - round($y * $dbu)) > 1 || [$inst getOrient] ne $orientation} {
            lappend faults [format "%s at %.3f %.3f %s, planned %.3f %.3f %s" $name \
                [expr {double($placed_x) / $dbu}] [expr {double($placed_y) / $dbu}] [$inst getOrient] $x $y $orientation]
        }
    }
    return $faults
}

# The 2:1 outline of the specification, or the square derivative
proc floorplan_outline {} {
    set outline [expr {[info exists ::env(FLOORPLAN_OUTLINE)] ? $::env(FLOORPLAN_OUTLINE) : "wide"}]
    if {$outline ni {wide square}} {
        error "floorplan: unknown outline $outline"
    }
    return $outline
}

# The released memory set (a 256x128 over a 256x64 in each bank), or the
# single-macro derivative's (two 256x64 in place of the 256x128)
proc floorplan_memories {} {
    set memories [expr {[info exists ::env(FLOORPLAN_MEMORIES)] ? $::env(FLOORPLAN_MEMORIES) : "released"}]
    if {$memories ni {released m64}} {
        error "floorplan: unknown memory set $memories"
    }
    return $memories
}

# The parts of a bank's stack from top to bottom, each with its master: the
# part of the bank word that it holds, and in the single-macro set the
# macro inside the upper part's wrapper.
proc floorplan_stack_parts {} {
    if {[floorplan_memories] eq "m64"} {
        return {high.hi fakeram_256x64 high.lo fakeram_256x64 low fakeram_256x64}
    }
    return {high fakeram_256x128 low fakeram_256x64}
}

# The number of macros in the block: eight stacks and the state memory
proc floorplan_macro_count {} {
    expr {8 * [llength [floorplan_stack_parts]] / 2 + 1}
}

# Returns a dict with the core box, the macro places, the column edges and a
# report, all in microns.
proc floorplan_plan {block} {
    set dbu  [[$block getTech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_lx [expr {double([$core xMin]) / $dbu}]
    set core_ly [expr {double([$core yMin]) / $dbu}]
    set core_ux [expr {double([$core xMax]) / $dbu}]
    set core_uy [expr {double([$core yMax]) / $dbu}]

    # Macros by master and instance name. A bank's part is read from the
    # wrapper's instance path; in the single-macro set the upper part holds
    # two macros, u_macro_hi and u_macro_lo.
    set parts [floorplan_stack_parts]
    set single [expr {[floorplan_memories] eq "m64"}]
    set banks {}
    set state_ram ""
    set high_width 0.0
    set state_width 0.0
    set state_height 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set name [$inst getName]
        set width  [expr {double([$master getWidth]) / $dbu}]
        set height [expr {double([$master getHeight]) / $dbu}]
        if {[regexp {u_bank_([ab])([0-3])(?:_|\.(?:.*\.)?u_)(high|low)(\.|$)} $name -> half occasion part]} {
            if {$single && $part eq "high"} {
                if {![regexp {\.u_macro_(hi|lo)$} $name -> macro]} {
                    error "floorplan: $name is no u_macro_hi or u_macro_lo of its bank's upper part"
                }
                set part high.$macro
            }
            set expected [dict get $parts $part]
            if {[$master getName] ne $expected} {
                error "floorplan: $name is a [$master getName], expected $expected"
            }
            if {[dict exists $banks $occasion $half $part]} {
                error "floorplan: $name and [lindex [dict get $banks $occasion $half $part] 0] are both part $part of bank $half$occasion"
            }
            dict set banks $occasion $half $part [list $name $width $height]
        } elseif {[regexp {u_state_ram(\.|$)} $name] && [$master getName] eq "fakeram_256x64"} {
            if {$state_ram ne ""} {
                error "floorplan: $name and $state_ram are both the tracker state memory"
            }
            set state_ram $name
            set state_width $width
            set state_height $height
        } else {
            error "floorplan: macro $name ([$master getName]) matches no bank or state memory"
        }
    }
    foreach occasion {0 1 2 3} {
        foreach half {a b} {
            foreach part [dict keys $parts] {
                if {![dict exists $banks $occasion $half $part]} {
                    error "floorplan: no $part macro for bank $half$occasion"
                }
            }
        }
    }
    if {$state_ram eq ""} {
        error "floorplan: no tracker state memory"
    }

    # Standard cell area by side
    set west 0.0
    set east 0.0
    set other 0.0
    set west_pattern "(^|\\.)u_([join $::floorplan_west_units |])\[^.\]*\\."
    set east_pattern "(^|\\.)u_([join $::floorplan_east_units |])\[^.\]*\\."
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        set name [$inst getName]
        if {[regexp $west_pattern $name]} {
            set west [expr {$west + $area}]
        } elseif {[regexp $east_pattern $name]} {
            set east [expr {$east + $area}]
        } else {
            set other [expr {$other + $area}]
        }
    }
    set west_total [expr {$west + $state_width * $state_height}]

    # Field width: four pairs of stacks, a channel inside each pair, and the
    # stacks of neighbouring pairs back to back
    set outline [floorplan_outline]
    set stack_width [lindex [dict get $banks 0 a [lindex $parts 0]] 1]
    set channel [expr {$::floorplan_channel_row + 2.0 * $::floorplan_keepout}]
    set field_width [expr {4.0 * (2.0 * $stack_width + $channel)}]
    set side_width [expr {$core_ux - $core_lx - $field_width}]
    if {$outline eq "square"} {
        # The field spans the core, A0 on its west edge, and the channels
        # share the width that the stacks leave.
        if {$side_width < 0} {
            error "floorplan: core width [expr {$core_ux - $core_lx}] um is narrower than the macro field"
        }
        set channel [expr {floor(($core_ux - $core_lx - 8.0 * $stack_width) / 4.0 / $::floorplan_site_width) * $::floorplan_site_width}]
        set field_x0 $core_lx
    } else {
        if {$side_width <= $state_width + $::floorplan_channel_row + $::floorplan_keepout} {
            error "floorplan: core width [expr {$core_ux - $core_lx}] um leaves no room beside the macro field"
        }

        # The columns share what the field leaves in proportion to their areas.
        set west_width [expr {$side_width * $west_total / ($west_total + $east)}]
        set west_width [expr {max($west_width, $state_width + $::floorplan_channel_row + $::floorplan_keepout)}]
        set field_x0 [floorplan_snap [expr {$core_lx + $west_width}] $::floorplan_site_width]
    }

    # Places
    set macros {}
    set stacks {}
    set x $field_x0
    set channels {}
    foreach occasion {0 1 2 3} {
        set a_x $x
        set b_x [floorplan_snap [expr {$a_x + $stack_width + $channel}] $::floorplan_site_width]
        lappend channels [list [expr {$a_x + $stack_width}] $b_x]
        foreach {half stack_x orientation} [list a $a_x MY b $b_x R0] {
            # The top part flush north, each lower part one stack gap below
            # the part above it
            set stack {}
            foreach part [dict keys $parts] {
                lassign [dict get $banks $occasion $half $part] name width height
                if {![llength $stack]} {
                    set y [expr {$core_uy - $height}]
                } else {
                    set y [expr {$y - $::floorplan_stack_gap - $height}]
                }
                dict set macros $name [list $stack_x $y $orientation]
                lappend stack $name
            }
            dict set stacks $half$occasion $stack
            set stack_foot $y
        }
        set x [expr {$b_x + $stack_width}]
    }
    set field_x1 $x
    if {$field_x1 > $core_ux + 1e-6} {
        error "floorplan: the macro field ends at $field_x1 um, east of the core"
    }

    # In the 2:1 outline the tracker memory sits back to back with the first
    # half A stack, its pins facing west into the tracker. In the square one
    # it stands one stack gap under A0's stack, its pins facing channel 0.
    set band_top [expr {$stack_foot - $::floorplan_keepout}]
    if {$outline eq "square"} {
        set state_y [expr {$band_top + $::floorplan_keepout - $::floorplan_stack_gap - $state_height}]
        dict set macros $state_ram [list $field_x0 $state_y MY]
        set spans [dict create \
            west [list $core_ly [expr {$state_y - $::floorplan_keepout}]] \
            east [list $core_ly $band_top]]
    } else {
        dict set macros $state_ram [list [expr {$field_x0 - $state_width}] [expr {$core_uy - $state_height}] R0]
        set spans [dict create west [list $core_ly $core_uy] east [list $core_ly $core_uy]]
    }

    set stack_height ""
    foreach part [dict keys $parts] {
        set height [lindex [dict get $banks 0 a $part] 2]
        set stack_height [expr {$stack_height eq "" ? $height : $stack_height + $::floorplan_stack_gap + $height}]
    }
    if {$outline eq "square"} {
        set mouths [join [lmap gap $channels { format "%.1f-%.1f" {*}$gap }] ", "]
        set report [list \
            "west units"      [format "%.1f um2" $west] \
            "east units"      [format "%.1f um2" $east] \
            "buffer and rest" [format "%.1f um2" $other] \
            "macro field"     [format "%.2f um" [expr {$field_x1 - $field_x0}]] \
            "channel"         [format "%.2f um" [expr {[lindex $channels 0 1] - [lindex $channels 0 0]}]] \
            "channel mouths"  "x $mouths um" \
            "band"            [format "%.2f x %.2f um" [expr {$core_ux - $core_lx}] [expr {$band_top - $core_ly}]] \
            "state memory"    [format "%.2f %.2f MY" $field_x0 $state_y] \
            "west pin span"   [format "%.2f-%.2f um" {*}[dict get $spans west]] \
            "east pin span"   [format "%.2f-%.2f um" {*}[dict get $spans east]]]
    } else {
        set report [list \
            "west units"      [format "%.1f um2" $west] \
            "east units"      [format "%.1f um2" $east] \
            "buffer and rest" [format "%.1f um2" $other] \
            "west column"     [format "%.2f um" [expr {$field_x0 - $core_lx}]] \
            "macro field"     [format "%.2f um" [expr {$field_x1 - $field_x0}]] \
            "east region"     [format "%.2f um" [expr {$core_ux - $field_x1}]] \
            "channel"         [format "%.2f um" $channel] \
            "south band"      [format "%.2f um" [expr {$core_uy - $stack_height - $core_ly}]]]
    }

    return [dict create \
        outline $outline \
        core [list $core_lx $core_ly $core_ux $core_uy] \
        field [list $field_x0 $field_x1] \
        channels $channels \
        band [list $core_ly $band_top] \
        spans $spans \
        macros $macros \
        stacks $stacks \
        report $report]
}
