# ==============================================================================
# unit_report.tcl
# Cell count, area and threshold mix by unit
# ==============================================================================

set block [ord::get_db_block]
set dbu   [[$block getTech] getDbUnitsPerMicron]

# A unit is the instance path down to its first u_ level, so that the lanes
# of a generate loop count apart. Cells outside any unit belong to the top.
set units {}
set areas {}
set flavours {L 0 R 0 SL 0}
set total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && ![$master isBlock]} continue
    set name [$inst getName]
    if {![regexp {^((?:[^.]*\.)*?u_[^.]+)\.} $name -> unit]} {
        set unit "(top)"
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    dict incr units $unit
    if {![dict exists $areas $unit]} {
        dict set areas $unit 0.0
    }
    dict set areas $unit [expr {[dict get $areas $unit] + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
        incr total
    }
}

puts [format "%-28s %8s %12s" unit cells "area um2"]
foreach unit [lsort [dict keys $units]] {
    puts [format "%-28s %8d %12.1f" [string map {\\ {}} $unit] [dict get $units $unit] [dict get $areas $unit]]
}
puts [format "%-28s %8d %12.1f" total [tcl::mathop::+ {*}[dict values $units]] [tcl::mathop::+ {*}[dict values $areas]]]
puts ""
foreach flavour {L R SL} {
    puts [format "threshold %-4s %8d cells %6.1f%%" $flavour [dict get $flavours $flavour] \
        [expr {100.0 * [dict get $flavours $flavour] / max(1, $total)}]]
}
