# ==============================================================================
# eco_probe.tcl
# Touched nets on late paths of the probe route
# ==============================================================================
#
# Sourced after eco_route.tcl in a session that writes no database, with
# eco_reports and eco_probe_file set. Every touched net held to the low layers
# that lies on a path with less than probe_margin of setup slack at SS is
# written to eco_probe_file with the path's slack, for the final route to give
# it every layer.

set probe_margin 15.0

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

set free_out [open $eco_probe_file w]
foreach name [lsort [dict keys $late]] {
    puts $free_out [format "%s\t%.1f" $name [dict get $late $name]]
}
close $free_out
puts [format "Eco probe: %d paths under %.1f ps of setup slack, %d touched nets on them freed" \
    [llength $paths] $probe_margin [dict size $late]]
