# ==============================================================================
# place_repair.tcl
# Setup repair on the placed design
# ==============================================================================

estimate_parasitics -placement
repair_timing_helper -setup

# The spare flops become dont_touch only once the chains are restitched
# after the clock tree (cts_after.tcl), so this repair may size one, as it
# did in the square layout of release 1.6 (a spare SDFHx1 made an SDFHx3).
# Each spare flop gets back the cell that its name gives, in the threshold
# flavour that it has now.
set spares_restored {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_\d+_(sdfh\w+)_\d+$} [$inst getName] -> type]} continue
    set master [$inst getMaster]
    if {![regexp {^(\w+)_ASAP7_75t_(L|R|SL)$} [$master getName] -> cell flavour]} {
        error "place repair: spare [$inst getName] is a [$master getName]"
    }
    if {[string equal -nocase $cell $type]} continue
    set planned [[ord::get_db] findMaster "SDFH[string range $type 4 end]_ASAP7_75t_$flavour"]
    if {$planned eq "NULL"} {
        error "place repair: no cell for spare [$inst getName]"
    }
    $inst swapMaster $planned
    lappend spares_restored [$inst getName]
}
set names [expr {[llength $spares_restored] ? " ([join $spares_restored {, }])" : ""}]
puts "Spare cells: [llength $spares_restored] spare flops given their planned cell again$names"

source [file join [file dirname [info script]] port_buffers.tcl]
detailed_placement
estimate_parasitics -placement
