# ==============================================================================
# report_timing.tcl
# Timing by unit, phasor and freeze paths at one corner
# ==============================================================================
#
# Run in a session that has read the layout and set clock_tree_built.

if {![info exists corner]} {
    set corner SS
}
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Corner
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] corner_libraries.tcl]
read_corner_libraries $corner

read_sdc constraints/olingo_sre_flow.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
# Routed layouts are extracted through a SPEF file, earlier ones estimated
# from placement.
if {[info exists ::spef_file]} {
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $::spef_file
    read_spef $::spef_file
} else {
    estimate_parasitics -placement
}

proc path_line {path_end} {
    format "%8.1f  %s -> %s" [get_property $path_end slack] \
        [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

puts "Timing summary ($corner)"
report_worst_slack -max -digits 1
report_tns -digits 1
set failing [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000]]
puts "failing endpoints $failing"
if {$::clock_tree_built} {
    report_worst_slack -min -digits 1
    report_clock_skew -digits 1
}
puts ""

# ------------------------------------------------------------------------------
# Worst path into each unit
# ------------------------------------------------------------------------------

# Endpoints are grouped by the instance path down to the first u_ level.
set unit_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {![regexp {^((?:[^.]*\.)*?u_[^.]+)\.} $name -> unit]} continue
    if {[string match SDFH* [$master getName]]} {
        dict lappend unit_pins $unit [$inst findITerm D]
    } elseif {[string match ICG* [$master getName]]} {
        dict lappend unit_pins $unit [$inst findITerm ENA]
    } elseif {[$master isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
                dict lappend unit_pins $unit $iterm
            }
        }
    }
}

puts "Worst paths by unit"
foreach unit [lsort [dict keys $unit_pins]] {
    set pins [lmap iterm [dict get $unit_pins $unit] { sta::db_to_sta_pin $iterm }]
    set ends [find_timing_paths -path_delay max -to $pins -group_path_count 3 -endpoint_path_count 1]
    puts "[string map {\\ {}} $unit]"
    foreach path_end $ends {
        puts [path_line $path_end]
    }
}
puts ""

# ------------------------------------------------------------------------------
# Phasor broadcast and freeze
# ------------------------------------------------------------------------------

proc unit_registers {block pattern pin} {
    set pins {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && [regexp $pattern [$inst getName]]} {
            lappend pins [sta::db_to_sta_pin [$inst findITerm $pin]]
        }
    }
    return $pins
}

set ramp_registers [unit_registers $block {(^|\.)u_ramp\.} CLK]
set lane_pins {}
foreach inst [$block getInsts] {
    if {[regexp {(^|\.)u_lane[^.]*\.} [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend lane_pins [sta::db_to_sta_pin [$inst findITerm D]]
    }
}
puts "Phasor paths (ramp registers to lanes)"
if {[llength $ramp_registers] && [llength $lane_pins]} {
    foreach path_end [find_timing_paths -path_delay max -from $ramp_registers -to $lane_pins -group_path_count 5 -endpoint_path_count 1] {
        puts [path_line $path_end]
    }
}
puts ""

set freeze_registers [unit_registers $block {(^|\.)u_egress\.[^.]*freeze} CLK]
set gate_enables {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gate_enables [sta::db_to_sta_pin [$inst findITerm ENA]]
    }
}
puts "Freeze paths (egress freeze registers to clock gate enables)"
if {[llength $freeze_registers] && [llength $gate_enables]} {
    foreach path_end [find_timing_paths -path_delay max -from $freeze_registers -to $gate_enables -group_path_count 10 -endpoint_path_count 1] {
        puts [path_line $path_end]
    }
}
puts ""

puts "Worst path in full"
report_checks -path_delay max -fields {fanout cap slew} -digits 1
