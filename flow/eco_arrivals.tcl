# ==============================================================================
# eco_arrivals.tcl
# Latest arrival at the cut points of a metal-only change
# ==============================================================================
#
# Run in a session that has read the start layout, with nets_file (one net a
# line) and arrivals_file set. Times are at SS in the functional mode.

source [file join [file dirname [info script]] corner_libraries.tcl]
read_corner_libraries SS
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints olingo_sre_func.sdc]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

set block [ord::get_db_block]
set in  [open $nets_file]
set out [open $arrivals_file w]
while {[gets $in name] >= 0} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    # A net that no timed path crosses gets no arrival and a large slack.
    set arrival 0.0
    set slack 1000.0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin [get_pins [$iterm getName]]
        set path [find_timing_paths -through $pin -path_delay max]
        if {$path eq ""} continue
        set slack [get_property $path slack]
        foreach point [get_property $path points] {
            if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
                set arrival [get_property $point arrival]
            }
        }
    }
    puts $out [format "%s\t%.1f\t%.1f" $name $arrival $slack]
}
close $in
close $out
