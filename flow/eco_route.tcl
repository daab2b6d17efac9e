# ==============================================================================
# eco_route.tcl
# Spare reconnection and incremental routing of a metal-only change
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

set ::eco_touched [dict create]
set ::eco_created 0

proc eco_find_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    return $net
}

# Moves one pin of a placed cell onto a net, and makes the net if it is new.
# Only spare cells and the D pins of existing registers are reconnected.
proc eco_connect {inst_name pin_name net_name} {
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no instance $inst_name"
    }
    if {![string match spare_* $inst_name] && $pin_name ne "D"} {
        error "eco: $inst_name/$pin_name is neither a spare pin nor a register input"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "eco: $inst_name has no pin $pin_name"
    }
    # Spares and their tie nets are dont_touch, so that repair leaves them
    # alone. The mark is lifted for the edit and set again after it.
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::eco_touched [$old getName] 1
        set old_kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_kept
    }
    if {[dict exists $::eco_alias $net_name]} {
        set net_name [dict get $::eco_alias $net_name]
    }
    set net [eco_find_net $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
        incr ::eco_created
    }
    set net_kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_kept
    $inst setDoNotTouch $kept
    dict set ::eco_touched [$net getName] 1
}

# A spare flop's output already drives the next scan flop, so the change
# joins that net instead of taking the pin off it. Later connections to the
# plan's name for the output go to that net.
set ::eco_alias [dict create]

proc eco_output {inst_name pin_name net_name} {
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || ![string match spare_* $inst_name]} {
        error "eco: $inst_name is not a spare"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "eco: $inst_name has no pin $pin_name"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        eco_connect $inst_name $pin_name $net_name
    } else {
        dict set ::eco_alias $net_name [$net getName]
        dict set ::eco_touched [$net getName] 1
    }
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

global_route -start_incremental

source $eco_plan

# A tie net that feeds nothing more is removed with its wires.
set removed 0
foreach name [dict keys $::eco_touched] {
    set net [eco_find_net $name]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        $net setDoNotTouch 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm disconnect
            $inst setDoNotTouch $kept
        }
        dict unset ::eco_touched $name
        odb::dbNet_destroy $net
        incr removed
    }
}

# Old wires of every touched net go, so that the router joins the new pins.
foreach name [dict keys $::eco_touched] {
    set net [eco_find_net $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        odb::dbWire_destroy $wire
        $net setDoNotTouch $kept
    }
}
puts [format "Eco: %d nets touched, %d created, %d tie nets removed" \
    [dict size $::eco_touched] $::eco_created $removed]

global_route -end_incremental -congestion_report_file $eco_reports/congestion.rpt

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

detailed_route -output_drc $eco_reports/route_drc.rpt -droute_end_iter 64 -verbose 1

set touched_file [open $eco_reports/touched_nets.txt w]
foreach name [lsort [dict keys $::eco_touched]] {
    puts $touched_file $name
}
close $touched_file
