# ==============================================================================
# input_loads.tcl
# Capacitance at each input port by interface
# ==============================================================================
#
# Run in a session that has read a layout, with spef set to its SS parasitics
# and out, if set, to the TSV that receives one port a line.

source [file join [file dirname [info script]] corner_libraries.tcl]
read_corner_libraries SS
read_spef $spef
set_cmd_units -capacitance fF

proc interface_of {port} {
    foreach prefix {s_axis_ m_axis_mat_ m_axis_rpt_ scan_in} {
        if {[string match $prefix* $port]} {
            return $prefix
        }
    }
    return other
}

# ------------------------------------------------------------------------------
# Annotation
# ------------------------------------------------------------------------------

# A net that the file lacks would read as pin load alone, so every loaded
# port net must have its parasitics.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
    if {[string match " *" $line]} {
        dict set unannotated [string map {\\ {}} [string trim $line]] 1
    }
}

set ports [lsort -dictionary [lmap port [all_inputs] { get_full_name $port }]]
if {![llength $ports]} {
    error "input loads: the design has no input port"
}

set block [ord::get_db_block]
set nets {}
set netless {}
set bare {}
set unloaded {}
foreach port $ports {
    if {[[$block findBTerm $port] getNet] eq "NULL"} {
        lappend netless $port
        continue
    }
    set net [get_nets -of_objects [get_ports $port]]
    if {![llength [get_pins -quiet -of_objects $net]]} {
        lappend unloaded $port
        continue
    }
    if {[dict exists $unannotated $port]} {
        lappend bare $port
    }
    dict set nets $port $net
}
if {[llength $netless]} {
    error "input loads: [llength $netless] input ports have no net, such as [lindex $netless 0]"
}
if {[llength $bare]} {
    error "input loads: [llength $bare] input port nets have no parasitics, such as the net of [lindex $bare 0]"
}

# ------------------------------------------------------------------------------
# Loads
# ------------------------------------------------------------------------------

set rows [list [join {port interface total_ff pin_ff wire_ff} \t]]
set counts {}
set largest {}
foreach port $ports {
    set interface [interface_of $port]
    dict incr counts $interface
    # A port that reaches no pin has nothing to extract, so it gets no figure.
    if {![dict exists $nets $port]} {
        puts "Input load: port $port has no load pin"
        continue
    }

    set net [dict get $nets $port]
    set total [get_property $net capacitance]
    set pin   [get_property $net pin_capacitance]
    set wire  [get_property $net wire_capacitance]
    foreach value [list $total $pin $wire] {
        if {![string is double -strict $value]} {
            error "input loads: no capacitance for the net of $port"
        }
    }
    puts [format "Input load: port %-22s %6.2f fF (pin %5.2f, wire %5.2f)" $port $total $pin $wire]
    lappend rows [format "%s\t%s\t%.3f\t%.3f\t%.3f" $port $interface $total $pin $wire]

    if {![dict exists $largest $interface] || $total > [lindex [dict get $largest $interface] 1]} {
        dict set largest $interface [list $port $total]
    }
}
if {[info exists out]} {
    set channel [open $out w]
    puts $channel [join $rows \n]
    close $channel
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

foreach interface {s_axis_ m_axis_mat_ m_axis_rpt_ scan_in other} {
    if {![dict exists $largest $interface]} {
        error "input loads: no loaded input port in interface $interface"
    }
    lassign [dict get $largest $interface] port total
    puts [format "Input load: interface %-11s %3d ports, largest %s %.2f fF" \
        $interface [dict get $counts $interface] $port $total]
}
puts "Input load: [llength $unloaded] ports have no load pin"
