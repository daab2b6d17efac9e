# ==============================================================================
# macros.tcl
# Occasion buffer field and tracker SRAM placement
# ==============================================================================

source [file join [file dirname [info script]] floorplan_plan.tcl]

set block [ord::get_db_block]
set plan  [floorplan_plan $block]

# ------------------------------------------------------------------------------
# Bank stacks
# ------------------------------------------------------------------------------

# Each occasion has a facing pair: the half A stack is mirrored so that its
# pins face east into the channel, the half B stack keeps its pins facing
# west. The tops are flush with the north core edge.
dict for {name place} [dict get $plan macros] {
    lassign $place x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
}

foreach {key value} [dict get $plan report] {
    puts [format "Floorplan: %-22s %s" $key $value]
}
