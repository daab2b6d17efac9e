# ==============================================================================
# floorplan_state_ram_off_track.tcl
# Bad floorplan: the state memory half an M4 track high
# ==============================================================================

# The floorplan check must fail on this design.
set block [ord::get_db_block]
set dbu   [[$block getTech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {u_state_ram} [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y + round(0.024 * $dbu)}]
        $inst setPlacementStatus FIRM
        puts "Case: [$inst getName] moved 0.024 um north"
        break
    }
}
