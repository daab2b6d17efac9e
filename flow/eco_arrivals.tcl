# ==============================================================================
# eco_arrivals.tcl
# Latest arrival at the cut points of a metal-only change
# ==============================================================================
#
# Run in a session that has read the start layout, with nets_file (one net a
# line) and arrivals_file set. Times are at SS in the functional mode. Beside
# arrivals_file, NAME_clocks.tsv gets the late and early arrival of the clock
# at each register's clock pin, spare flops included, for the required times
# of the change's register inputs.

source [file join [file dirname [info script]] corner_libraries.tcl]
read_mode_timing SS func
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

set clocks_file [file rootname $arrivals_file]_clocks.tsv
set out [open $clocks_file w]
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} continue
    set pin [get_pins [$iterm getName]]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        error "eco: no clock arrival at [$iterm getName]"
    }
    puts $out [format "%s\t%.1f\t%.1f" [$inst getName] $late $early]
    incr count
}
close $out
if {$count == 0} {
    error "eco: no register clock pin found"
}
puts "eco_arrivals: clock arrivals at $count registers"
