# ==============================================================================
# floorplan_stack_swapped.tcl
# Bad floorplan: the two upper macros of one single-macro stack swapped
# ==============================================================================

# The floorplan check must fail on this design. Both macros are 256x64s of
# the same size, so only their places tell them apart: bits 191:128 belong
# on top of the stack and bits 127:64 in the middle.
set block [ord::get_db_block]
set upper [$block findInst u_obuf.u_bank_b1_high.u_macro_hi]
set lower [$block findInst u_obuf.u_bank_b1_high.u_macro_lo]
if {$upper eq "NULL" || $lower eq "NULL"} {
    error "floorplan_stack_swapped: no two 256x64 macros in bank b1's upper part"
}
set upper_place [$upper getLocation]
set lower_place [$lower getLocation]
foreach {inst place} [list $upper $lower_place $lower $upper_place] {
    $inst setPlacementStatus PLACED
    $inst setLocation {*}$place
    $inst setPlacementStatus FIRM
}
puts "Case: [$upper getName] and [$lower getName] swapped"
