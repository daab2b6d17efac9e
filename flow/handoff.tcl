# ==============================================================================
# handoff.tcl
# Abstract and timing model at one corner
# ==============================================================================
#
# Run in a session that has read the final layout, with corner set to SS or
# FF and handoff_dir and views_sdc set, once the corner's parasitics are in
# handoff_dir. Each corner needs a session of its own, because a model written
# with two corners loaded mixes their delays. With grade set (such as _1g5),
# the timing model is that grade's and no abstract is written.

if {![info exists grade]} {
    set grade ""
}


# ------------------------------------------------------------------------------
# Corner
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] corner_libraries.tcl]
read_corner_libraries $corner
read_spef $handoff_dir/olingo_sre_$corner.spef

# The model's arcs must not include the driving cell of the block's own
# constraints, or the top would count that delay twice.
set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

write_timing_model -library_name olingo_sre${grade}_$corner $handoff_dir/olingo_sre${grade}_$corner.lib

if {$corner eq "SS" && $grade eq ""} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/olingo_sre.lef
}

puts "Handoff: $corner views written[expr {$grade eq "" ? "" : " for grade $grade"}]"
