# ==============================================================================
# tapcell.tcl
# Well taps, end caps and macro keep-outs
# ==============================================================================

source [file join [file dirname [info script]] floorplan_plan.tcl]

# The keep-out around each macro is cut out of the rows, which also keeps the
# placer clear of the SRAM pin edges. Taps every 25 um hold every cell within
# 30 um of one, since neighbouring rows take alternate offsets.
tapcell \
    -distance      25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master  $::env(TAP_CELL_NAME) \
    -halo_width_x  $::floorplan_keepout \
    -halo_width_y  $::floorplan_keepout
