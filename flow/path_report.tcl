# ==============================================================================
# path_report.tcl
# Worst paths of one mode and corner
# ==============================================================================
#
# Run in a session that has read the final layout, with mode (func or shift),
# corner (SS or FF) and spef (parasitics of that corner) set. Setup paths
# are listed at SS and hold paths at FF.

source [file join [file dirname [info script]] corner_libraries.tcl]
read_corner_libraries $corner

set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints olingo_sre_$mode.sdc]
set_propagated_clock [all_clocks]
read_spef $spef

# The unit of a pin is its instance path down to the first u_ level.
proc unit_of {name} {
    if {[regexp {^((?:[^.]*\.)*?u_[^.]+)\.} $name -> unit]} {
        return $unit
    }
    return "(top)"
}

proc describe {kind path_end} {
    set start [get_full_name [get_property $path_end startpoint]]
    set end   [get_full_name [get_property $path_end endpoint]]
    set depth 0
    set buffers 0
    set macros {}
    set units {}
    set points [get_property $path_end points]
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match fakeram* $master]} {
            dict set macros [get_full_name $cell] 1
        }
        if {[get_property $pin direction] ne "output"} continue
        incr depth
        if {[regexp {^(BUF|HB)} $master]} {
            incr buffers
        }
        dict set units [unit_of [get_full_name $pin]] 1
    }
    set through [expr {[dict size $macros] ? [join [dict keys $macros] ", "] : "none"}]
    puts [format "PATH %s %s %s: slack %+.1f ps, depth %d (%d buffers), start %s, end %s, units %s, SRAM %s" \
        $kind $::mode $::corner [get_property $path_end slack] $depth $buffers $start $end \
        [join [dict keys $units] " "] $through]
}

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

if {$corner eq "SS"} {
    set count [expr {$mode eq "func" ? 5 : 1}]
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1] {
        describe setup $path_end
    }
} else {
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1] {
        describe hold $path_end
    }
}

# Scan enable is live only in the shift mode.
if {$mode eq "shift"} {
    set delay [expr {$corner eq "SS" ? "max" : "min"}]
    set kind  [expr {$corner eq "SS" ? "setup" : "hold"}]
    set found [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 1]
    if {![llength $found]} {
        error "path_report: no timed path from scan_en"
    }
    describe "$kind scan_en" [lindex $found 0]
    foreach other [find_timing_paths -from [get_ports scan_en] -path_delay [expr {$delay eq "max" ? "min" : "max"}] -group_path_count 1] {
        describe "[expr {$kind eq "setup" ? "hold" : "setup"}] scan_en" $other
    }
}
puts "Paths: $mode $corner done"
