# ==============================================================================
# hold_step.tcl
# Hold slack of every timing endpoint at FF
# ==============================================================================
#
# Run in a session that has read the final layout, with spef set to sign-off's
# FF parasitics or left empty for the placement estimate that repair uses,
# and out set to the file that receives one endpoint and slack a line. With
# estimate set to global_routing, the session must have read the layout after
# global routing, and the estimate is the one that repair uses there.

if {![info exists estimate]} {
    set estimate placement
}

source [file join [file dirname [info script]] corner_libraries.tcl]
read_corner_libraries FF

set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints olingo_sre_flow.sdc]
set_propagated_clock [all_clocks]
# The estimate takes the platform's wire values and the tree's M5, as repair
# did after the clock tree, or the global routes, as repair did after global
# routing.
if {$spef eq ""} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -$estimate
} else {
    read_spef $spef
}

set endpoints [concat [get_pins [all_registers -data_pins]] [get_ports [all_outputs]]]
set channel [open $out w]
set count 0
foreach endpoint $endpoints {
    set slack [get_property $endpoint slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
    puts $channel [format "%s %.2f" [get_full_name $endpoint] $slack]
    incr count
}
close $channel
if {$count == 0} {
    error "hold step: no endpoint has a hold slack"
}
puts "Hold step: $count endpoints written to $out"
