# ==============================================================================
# eco_probe.tcl
# Touched nets on late paths of the probe route
# ==============================================================================
#
# Sourced after eco_route.tcl in a session that writes no database, with
# eco_reports and eco_probe_file set. Every touched net held to the low layers
# that lies on a path with less than probe_margin of setup slack at SS, or
# whose slew at SS exceeds probe_slew, is written to eco_probe_file for the
# final route to give it every layer. The slew bound lies 40 ps under the
# 320 ps limit, because long low wires behind spare and small start cells
# were the ones over it.

set probe_margin 15.0
set probe_slew   280.0

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $eco_reports/probe_SS.spef
read_spef $eco_reports/probe_SS.spef

set low [dict create]
foreach name $low_nets {
    dict set low $name 1
}
set late [dict create]
set paths [find_timing_paths -path_delay max -slack_max $probe_margin -group_path_count 10000 -endpoint_path_count 200 -unique_paths_to_endpoint]
foreach path $paths {
    set slack [get_property $path slack]
    foreach point [get_property $path points] {
        set net [get_nets -quiet -of_objects [get_property $point pin]]
        if {$net eq ""} {
            continue
        }
        set name [get_full_name $net]
        if {[dict exists $low $name] && (![dict exists $late $name] || [dict get $late $name] > $slack)} {
            dict set late $name $slack
        }
    }
}

set slow [dict create]
foreach name $low_nets {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $worst} {
            set worst $slew
        }
    }
    if {$worst > $probe_slew} {
        dict set slow $name $worst
    }
}

set freed [lsort -unique [concat [dict keys $late] [dict keys $slow]]]
set free_out [open $eco_probe_file w]
foreach name $freed {
    set slack [expr {[dict exists $late $name] ? [format %.1f [dict get $late $name]] : "-"}]
    set slew [expr {[dict exists $slow $name] ? [format %.1f [dict get $slow $name]] : "-"}]
    puts $free_out "$name\t$slack\t$slew"
}
close $free_out
puts [format "Eco probe: %d paths under %.1f ps of setup slack with %d touched nets, %d touched nets over %.0f ps of slew, %d freed" \
    [llength $paths] $probe_margin [dict size $late] [dict size $slow] $probe_slew [llength $freed]]
