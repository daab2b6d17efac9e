# ==============================================================================
# floorplan_flipped_macro.tcl
# Bad floorplan: one half B SRAM turned away from its channel
# ==============================================================================

# The floorplan check must fail on this design.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {u_bank_b1(_|\..*u_)high} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        $inst setPlacementStatus FIRM
        puts "Case: [$inst getName] turned to MY"
        break
    }
}
