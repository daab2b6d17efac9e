# ==============================================================================
# place_repair.tcl
# Setup repair on the placed design
# ==============================================================================

estimate_parasitics -placement
repair_timing_helper -setup
source [file join [file dirname [info script]] port_buffers.tcl]
detailed_placement
estimate_parasitics -placement
