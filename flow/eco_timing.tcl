# ==============================================================================
# eco_timing.tcl
# Setup and hold of the paths that a metal-only change made
# ==============================================================================
#
# Run in a session that has read the changed layout, with mode, corner,
# eco_plan and spef_file set.

source [file join [file dirname [info script]] corner_libraries.tcl]
read_mode_timing $corner $mode
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $spef_file
read_spef $spef_file

puts "Eco timing ($mode, $corner)"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Register pins that the plan connects, and the outputs of new registers
set endpoints {}
set startpoints {}
set plan [open $eco_plan]
while {[gets $plan line] >= 0} {
    lassign $line command inst pin net
    if {$pin eq "D"} {
        lappend endpoints "$inst/D"
    } elseif {$pin eq "QN"} {
        lappend startpoints "$inst/QN"
    }
}
close $plan

proc eco_path_line {kind path} {
    if {$path eq ""} {
        return [format "%-6s %8s  no path" $kind -]
    }
    format "%-6s %8.1f  %s -> %s" $kind [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

foreach pin [lsort -unique $endpoints] {
    set object [get_pins $pin]
    puts [eco_path_line setup [find_timing_paths -to $object -path_delay max]]
    puts [eco_path_line hold [find_timing_paths -to $object -path_delay min]]
}
foreach pin [lsort -unique $startpoints] {
    set object [get_pins $pin]
    puts [eco_path_line setup [find_timing_paths -from [get_cells -of_objects $object] -path_delay max]]
    puts [eco_path_line hold [find_timing_paths -from [get_cells -of_objects $object] -path_delay min]]
}
puts [eco_path_line setup [find_timing_paths -to [get_ports {m_axis_rpt_tdata[14]}] -path_delay max]]
puts [eco_path_line hold [find_timing_paths -to [get_ports {m_axis_rpt_tdata[14]}] -path_delay min]]

if {[info exists eco_detail]} {
    report_checks -path_delay max -to [get_pins $eco_detail] -fields {slew cap input_pins fanout} -digits 1
}

# Worst paths of the whole layout, which the added loads can slow
foreach path [find_timing_paths -path_delay max -group_path_count 5 -slack_max 20] {
    puts [eco_path_line worst $path]
}
foreach path [find_timing_paths -path_delay min -group_path_count 5 -slack_max 20] {
    puts [eco_path_line worst $path]
}
