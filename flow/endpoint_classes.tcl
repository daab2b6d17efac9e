# ==============================================================================
# endpoint_classes.tcl
# Every failing setup endpoint of one mode at SS, with its worst path's shape
# ==============================================================================
#
# Run in a session that has read a layout, with mode (the SDC's name after
# olingo_sre_, such as 1g5_func), spef (SS parasitics of that layout) and
# out (a TSV to write) set, and limit (ps, default 0) where endpoints with a
# positive slack below it are wanted too. One row per endpoint with setup
# slack below the limit: slack, start and end pins, their units, depth in
# cells, cell and wire delay of the data path, and whether a port or an SRAM
# is on the path.

if {![info exists limit]} {
    set limit 0
}

source [file join [file dirname [info script]] corner_libraries.tcl]
read_mode_timing SS $mode $spef

proc unit_of {name} {
    if {[regexp {^((?:[^.]*\.)*?u_[^.]+)\.} $name -> unit]} {
        return $unit
    }
    if {[regexp {^(gen_[a-z]+)\[} $name -> unit]} {
        return $unit
    }
    return "(top)"
}

set paths [find_timing_paths -path_delay max -slack_max $limit -group_path_count 1000000 -endpoint_path_count 1]
if {![llength $paths]} {
    puts "CLASSES none: no endpoint with setup slack below $limit ps"
}
set handle [open $out w]
puts $handle [join {slack_ps start end start_unit end_unit depth cell_ps wire_ps port sram} "\t"]
foreach path_end $paths {
    set start [get_full_name [get_property $path_end startpoint]]
    set end   [get_full_name [get_property $path_end endpoint]]
    set points [get_property $path_end points]
    set depth 0
    set cell_delay 0.0
    set wire_delay 0.0
    set sram 0
    set previous ""
    set previous_arrival ""
    set data_started 0
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set object [get_full_name $pin]
        set is_port [expr {[llength [get_ports -quiet $object]] > 0}]
        if {!$is_port} {
            set master [get_property [get_cells -of_objects $pin] ref_name]
            if {[string match fakeram* $master]} {
                set sram 1
            }
        }
        # The data path starts at the start point's clock pin or port.
        if {$previous_arrival ne ""} {
            set step [expr {$arrival - $previous_arrival}]
            set direction [expr {$is_port ? "port" : [get_property $pin direction]}]
            if {$direction eq "output"} {
                incr depth
                set cell_delay [expr {$cell_delay + $step}]
            } else {
                set wire_delay [expr {$wire_delay + $step}]
            }
        }
        set previous_arrival $arrival
    }
    set port [expr {[llength [get_ports -quiet $start]] || [llength [get_ports -quiet $end]]}]
    puts $handle [join [list [format %.1f [get_property $path_end slack]] $start $end [unit_of $start] [unit_of $end] \
        $depth [format %.1f $cell_delay] [format %.1f $wire_delay] $port $sram] "\t"]
}
close $handle
puts "CLASSES [llength $paths] endpoints below $limit ps written to $out"
