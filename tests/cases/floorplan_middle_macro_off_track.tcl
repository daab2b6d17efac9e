# ==============================================================================
# floorplan_middle_macro_off_track.tcl
# Bad floorplan: the middle macro of one single-macro stack half a track high
# ==============================================================================

# The floorplan check must fail on this design.
set block [ord::get_db_block]
set dbu   [[$block getTech] getDbUnitsPerMicron]
set inst  [$block findInst u_obuf.u_bank_a2_high.u_macro_lo]
if {$inst eq "NULL"} {
    error "floorplan_middle_macro_off_track: no middle macro in bank a2"
}
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y + round(0.024 * $dbu)}]
$inst setPlacementStatus FIRM
puts "Case: [$inst getName] moved 0.024 um north"
