# ==============================================================================
# band_report.tcl
# Placed density by unit, band segment and channel
# ==============================================================================
#
# Run in a session that has read a placed or later layout. Prints the area
# of each unit in each band segment and channel segment, the segments'
# densities, and each unit's extent along the band. The band is the strip
# below the stacks: in the square outline it holds the logic, in the 2:1
# outline it is the south strip, and the west column and east region are
# segments of their own.

source [file join [file dirname [info script]] floorplan_plan.tcl]

set block [ord::get_db_block]
set dbu   [[$block getTech] getDbUnitsPerMicron]
set plan  [floorplan_plan $block]

# Macros must stand where the plan puts them, or the segments mean nothing.
set misplaced [floorplan_misplaced $block $plan]
if {[llength $misplaced]} {
    error "band report: [llength $misplaced] macros away from the plan, first: [lindex $misplaced 0]"
}

# ------------------------------------------------------------------------------
# Segments
# ------------------------------------------------------------------------------

lassign [dict get $plan core] core_lx core_ly core_ux core_uy
lassign [dict get $plan band] band_ly band_uy
set channels [dict get $plan channels]

# The channel segments lie beside the parts of a stack, from the band up:
# low and high for a 256x64 under a 256x128, low, middle and high for three
# 256x64. Their borders are the lower edges of A0's upper parts.
set stack [dict get $plan stacks a0]
set part_names [expr {[llength $stack] == 3 ? {low middle high} : {low high}}]
set borders [list $band_uy]
foreach name [lreverse [lrange $stack 0 end-1]] {
    lappend borders [lindex [dict get $plan macros $name] 1]
}
lappend borders $core_uy

# Band segments west to east: west of channel 0, each mouth, and what lies
# between and beyond them. Channel segments: beside each part of the stacks.
set segments {}
set x $core_lx
set index 0
foreach gap $channels {
    lassign $gap mouth_lx mouth_ux
    set name [expr {$index == 0 ? "band west" : "band [expr {$index - 1}]-$index"}]
    lappend segments [list $name $x $band_ly $mouth_lx $band_uy]
    lappend segments [list "mouth $index" $mouth_lx $band_ly $mouth_ux $band_uy]
    set x $mouth_ux
    incr index
}
lappend segments [list "band east" $x $band_ly $core_ux $band_uy]
set index 0
foreach gap $channels {
    lassign $gap mouth_lx mouth_ux
    foreach part $part_names low [lrange $borders 0 end-1] high [lrange $borders 1 end] {
        lappend segments [list "channel $index $part" $mouth_lx $low $mouth_ux $high]
    }
    incr index
}
if {[dict get $plan outline] ne "square"} {
    lassign [dict get $plan field] field_lx field_ux
    lappend segments [list "west column" $core_lx $band_uy $field_lx $core_uy]
    lappend segments [list "east region" $field_ux $band_uy $core_ux $core_uy]
}

proc segment_of {x y} {
    foreach segment $::segments {
        lassign $segment name lx ly ux uy
        if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
            return $name
        }
    }
    return "outside"
}

# Row area of each segment
set row_area {}
foreach segment $segments {
    dict set row_area [lindex $segment 0] 0.0
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_lx [expr {double([$box xMin]) / $dbu}]
    set row_ux [expr {double([$box xMax]) / $dbu}]
    set row_ly [expr {double([$box yMin]) / $dbu}]
    set row_uy [expr {double([$box yMax]) / $dbu}]
    foreach segment $segments {
        lassign $segment name lx ly ux uy
        set row_mid [expr {($row_ly + $row_uy) / 2.0}]
        if {$row_mid < $ly || $row_mid >= $uy} continue
        set overlap [expr {min($ux, $row_ux) - max($lx, $row_lx)}]
        if {$overlap > 0} {
            dict set row_area $name [expr {[dict get $row_area $name] + $overlap * ($row_uy - $row_ly)}]
        }
    }
}

# ------------------------------------------------------------------------------
# Cells by unit
# ------------------------------------------------------------------------------

set unit_names {
    ingress     {u_ingress}
    correlator  {u_correlator}
    tracker     {u_tracker}
    obuf        {u_obuf}
    ramp        {u_ramp}
    lanes       {gen_lane}
    gram_acc    {u_gram_acc}
    scorer      {u_ldl u_scorer u_log2}
    egress      {u_egress}
}

proc unit_of {name} {
    foreach {unit prefixes} $::unit_names {
        foreach prefix $prefixes {
            if {[string match "${prefix}*" $name]} {
                return $unit
            }
        }
    }
    return "other"
}

set area {}
set band_x {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} continue
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    lassign [$inst getLocation] x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    set unit [unit_of [$inst getName]]
    set segment [segment_of $x $y]
    dict incr count $unit
    if {![dict exists $area $unit $segment]} {
        dict set area $unit $segment 0.0
    }
    dict set area $unit $segment [expr {[dict get $area $unit $segment] + $cell_area}]
    if {$y < $band_uy} {
        dict lappend band_x $unit $x
    }
}

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

set units [concat [dict keys $unit_names] other]

puts "Band segments and channels (cell area in um2, density of the rows)"
puts [format "%-16s %8s %8s  %s" segment rows cells "density  largest units"]
foreach segment $segments {
    set name [lindex $segment 0]
    set total 0.0
    set shares {}
    foreach unit $units {
        if {[dict exists $area $unit $name]} {
            set value [dict get $area $unit $name]
            set total [expr {$total + $value}]
            lappend shares [list $unit $value]
        }
    }
    set shares [lrange [lsort -real -decreasing -index 1 $shares] 0 2]
    set rows [dict get $row_area $name]
    set density [expr {$rows > 0 ? 100.0 * $total / $rows : 0.0}]
    puts [format "Band: %-16s %8.0f %8.0f  %5.1f%%  %s" $name $rows $total $density \
        [join [lmap share $shares { format "%s %.0f" {*}$share }] ", "]]
}

puts ""
puts "Units along the band (x in die coordinates, 5th to 95th percentile of cells in the band)"
foreach unit $units {
    set total 0.0
    set in_channels 0.0
    if {[dict exists $area $unit]} {
        dict for {segment value} [dict get $area $unit] {
            set total [expr {$total + $value}]
            if {[string match "channel*" $segment]} {
                set in_channels [expr {$in_channels + $value}]
            }
        }
    }
    if {[dict exists $band_x $unit]} {
        set xs [lsort -real [dict get $band_x $unit]]
        set count [llength $xs]
        set low  [lindex $xs [expr {int(0.05 * ($count - 1))}]]
        set high [lindex $xs [expr {int(0.95 * ($count - 1))}]]
        set extent [format "x %5.1f to %5.1f" $low $high]
    } else {
        set extent "not in the band"
    }
    puts [format "Unit: %-12s %8.0f um2  %7.0f um2 in channels  %s" $unit $total $in_channels $extent]
}
