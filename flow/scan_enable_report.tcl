# ==============================================================================
# scan_enable_report.tcl
# Scan enable tree cells and delay at SS
# ==============================================================================
#
# Run in a session that has read the final layout, with spef set to sign-off's
# SS parasitics.

source [file join [file dirname [info script]] corner_libraries.tcl]
source [file join [file dirname [info script]] scan_common.tcl]
read_corner_libraries SS

set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints olingo_sre_shift.sdc]
set_propagated_clock [all_clocks]
read_spef $spef

# Cells of the tree, found by walking from the port through repeaters
set block [ord::get_db_block]
lassign [repeater_tree [[$block findBTerm scan_en] getNet]] repeaters pins
set cells {}
foreach inst $repeaters {
    dict incr cells [[$inst getMaster] getName]
}
if {![llength $pins]} {
    error "scan enable report: no pin on the scan_en tree"
}

# Every scan flop and clock gate must hang on the tree.
set reached {}
foreach iterm $pins {
    dict set reached $iterm 1
}
set missing {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    if {![dict exists $reached $enable]} {
        lappend missing "[$inst getName]/SE"
    }
}
if {[llength $missing]} {
    error "scan enable report: [llength $missing] scan enable pins are off the scan_en tree, such as [lindex $missing 0]"
}

# Every net of the tree must have its parasitics from the file, since a net
# that the file lacks would be timed without wires.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
    if {[string match " *" $line]} {
        dict set unannotated [string map {\\ {}} [string trim $line]] 1
    }
}
set drivers [concat [list [get_ports scan_en]] [lmap inst $repeaters { sta::db_to_sta_pin [$inst findITerm Y] }]]
set bare [lmap driver $drivers {
    if {![dict exists $unannotated [get_full_name $driver]]} continue
    get_full_name $driver
}]
if {[llength $bare]} {
    error "scan enable report: [llength $bare] nets of the scan_en tree have no parasitics, such as the net of [lindex $bare 0]"
}

# Delay from the port to each pin, both edges
set port_arrival [get_property [get_ports scan_en] arrival_max_rise]
set latest ""
foreach iterm $pins {
    set pin [sta::db_to_sta_pin $iterm]
    foreach edge {rise fall} {
        set arrival [get_property $pin arrival_max_$edge]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            error "scan enable report: [get_full_name $pin] has no arrival"
        }
        if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
            set latest_pin [get_full_name $pin]
        }
    }
}
set count [tcl::mathop::+ {*}[dict values $cells]]
puts [format "Scan enable: %d pins, %d cells (%s)" [llength $pins] $count \
    [join [lmap {master number} $cells { format "%d %s" $number $master }] ", "]]
puts [format "Scan enable: %.1f ps from the pin to the farthest, %s, at SS" [expr {$latest - $port_arrival}] $latest_pin]
