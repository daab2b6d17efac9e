# ==============================================================================
# scan_order.tcl
# Scan chains restitched by clock tree leaf
# ==============================================================================
#
# Sourced after the clock tree is built and timed with placement parasitics.

source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]
set chains 16

# A link to a flop clocked later than its source needs hold buffers once the
# step exceeds the clock-to-output delay that the link already has. Each
# picosecond of such a step weighs as much as this much extra wire.
set ::order_step_free_ps 2.0
set ::order_um_per_ps    3.0

# ------------------------------------------------------------------------------
# Flops by leaf
# ------------------------------------------------------------------------------

set port_flops [port_registers $block]

# Each scan flop with its leaf clock net, location and clock arrival
set leaves {}
set flop_count 0
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        error "scan order: [$inst getName] has no clock"
    }
    set arrival [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "scan order: [$inst getName] has no clock arrival"
    }
    lassign [$inst getLocation] x y
    dict lappend leaves [$clock_net getName] [list $inst $x $y $arrival]
    incr flop_count
}

# The centre and mean arrival of a list of {inst x y arrival}
proc leaf_centre {flops} {
    set count [llength $flops]
    lmap index {1 2 3} {
        expr {[tcl::mathop::+ {*}[lmap flop $flops { lindex $flop $index }]] / double($count)}
    }
}

set leaf_rows {}
dict for {name flops} $leaves {
    lappend leaf_rows [list $name {*}[leaf_centre $flops] $flops]
}

# ------------------------------------------------------------------------------
# Chains by band
# ------------------------------------------------------------------------------

# Leaves go to chains from south to north, whole where they fit. A leaf that
# straddles two chains gives its southern flops to the first.
set leaf_rows [lsort -real -index 2 $leaf_rows]
set per_chain [expr {double($flop_count) / $chains}]
set chain 0
set members {}
set chain_flops {}
foreach row $leaf_rows {
    lassign $row name x y arrival flops
    set flops [lsort -integer -index 2 $flops]
    while {[llength $flops]} {
        set room [expr {int(round(($chain + 1) * $per_chain)) - int(round($chain * $per_chain)) - [llength $chain_flops]}]
        set taken [lrange $flops 0 [expr {$room - 1}]]
        set flops [lrange $flops $room end]
        lappend chain_flops {*}$taken
        if {[llength $taken] == $room} {
            lappend members $chain_flops
            set chain_flops {}
            incr chain
        }
    }
}
if {[llength $members] != $chains || [llength $chain_flops]} {
    error "scan order: [llength $members] chains formed, not $chains"
}

# ------------------------------------------------------------------------------
# Order within a chain
# ------------------------------------------------------------------------------

proc order_cost {from to} {
    set distance [expr {(abs([lindex $from 1] - [lindex $to 1]) + abs([lindex $from 2] - [lindex $to 2])) / 1000.0}]
    set step [expr {[lindex $to 3] - [lindex $from 3] - $::order_step_free_ps}]
    expr {$distance + ($step > 0 ? $::order_um_per_ps * $step : 0.0)}
}

# Nearest next entry from a start, by the cost above
proc order_greedy {start entries} {
    set order {}
    set current $start
    while {[llength $entries]} {
        set best 0
        set best_cost [order_cost $current [lindex $entries 0]]
        for {set index 1} {$index < [llength $entries]} {incr index} {
            set cost [order_cost $current [lindex $entries $index]]
            if {$cost < $best_cost} {
                set best $index
                set best_cost $cost
            }
        }
        set current [lindex $entries $best]
        lappend order $current
        set entries [lreplace $entries $best $best]
    }
    return $order
}

# Leaves of a chain from its west end to its east end, then each leaf's flops
# from the one nearest the last flop placed
proc order_chain {flops} {
    set groups {}
    foreach flop $flops {
        dict lappend groups [[[lindex $flop 0] findITerm CLK] getNet] $flop
    }
    set rows {}
    dict for {net group} $groups {
        lappend rows [list $group {*}[leaf_centre $group]]
    }
    set rows [lsort -real -index 1 $rows]
    set west [lindex $rows 0]
    if {[llength $rows] > 1} {
        set east [lindex $rows end]
        set rows [concat [list $west] [order_greedy $west [lrange $rows 1 end-1]] [list $east]]
    }

    set order {}
    set current [lindex [lsort -integer -index 1 [lindex $west 0]] 0]
    foreach row $rows {
        set group [lindex $row 0]
        if {[llength $order] == 0} {
            set first $current
        } else {
            set first [lindex $group 0]
            set best_cost [order_cost $current $first]
            foreach flop $group {
                set cost [order_cost $current $flop]
                if {$cost < $best_cost} {
                    set first $flop
                    set best_cost $cost
                }
            }
        }
        set rest [lsearch -all -inline -not -exact $group $first]
        set placed [concat [list $first] [order_greedy $first $rest]]
        lappend order {*}$placed
        set current [lindex $placed end]
    }
    return [lmap flop $order { lindex $flop 0 }]
}

# ------------------------------------------------------------------------------
# Restitch
# ------------------------------------------------------------------------------

# A net that only scan inputs loaded goes once they come off it, and so do
# the repair buffers that drove it.
proc drop_unloaded {block net} {
    while {$net ne "NULL"} {
        set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
        if {[llength $loads] || [llength [$net getBTerms]] || [$net isDoNotTouch]} return
        if {[string match scan_head_* [$net getName]]} return
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} return
        set inst [$driver getInst]
        if {[is_scan_flop $inst]} {
            if {[string match scan_link_* [$net getName]]} {
                $driver disconnect
                odb::dbNet_destroy $net
            }
            return
        }
        if {![is_repeater $inst] || [$inst isDoNotTouch]} return
        set input [lindex [lmap iterm [$inst getITerms] { if {![$iterm isInputSignal]} continue; set iterm }] 0]
        set upstream [$input getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $upstream
    }
}

set dropped_before [llength [$block getInsts]]
set scan_flops [lmap inst [$block getInsts] { if {![is_scan_flop $inst]} continue; set inst }]
foreach inst $scan_flops {
    set scan_input [$inst findITerm SI]
    set net [$scan_input getNet]
    if {$net eq "NULL"} continue
    $scan_input disconnect
    drop_unloaded $block $net
}
puts "Scan order: [expr {$dropped_before - [llength [$block getInsts]]}] buffers on old links removed"

set links_same 0
set links_cross 0
set port_buffers_renewed 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set order [order_chain [lindex $members $chain]]

    # A port register never ends a chain, so the last other flop moves there.
    for {set end [expr {[llength $order] - 1}]} {$end >= 0} {incr end -1} {
        if {![dict exists $port_flops [lindex $order $end]]} break
    }
    if {$end < 0} {
        error "scan order: chain $chain holds only port registers"
    }
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

    # Head: the scan input's port buffer drives the first flop.
    # Where timing repair has replaced the port buffer by its own repeaters,
    # those went with the old links, and a new port buffer goes in.
    set head_net [$block findNet "scan_head_$chain"]
    if {$head_net eq "NULL"} {
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set port_net [$scan_in getNet]
        if {$port_net eq "NULL" || [llength [$port_net getITerms]]} {
            error "scan order: no net scan_head_$chain, and scan_in\[$chain\] still drives cells"
        }
        set head_net [odb::dbNet_create $block "scan_head_$chain"]
        port_buffer $block $port_net $head_net "" $scan_in
        incr port_buffers_renewed
    }
    [[lindex $order 0] findITerm SI] connect $head_net

    set previous [lindex $order 0]
    foreach inst [lrange $order 1 end] {
        [$inst findITerm SI] connect [link_net $block $previous]
        if {[[$previous findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
            incr links_same
        } else {
            incr links_cross
        }
        set previous $inst
    }

    # Tail: the last flop drives the scan output's port buffer.
    set tail_net [$block findNet "scan_tail_$chain"]
    set tail_buffer [[$tail_net getFirstOutput] getInst]
    set tail_input [$tail_buffer findITerm A]
    set old_net [$tail_input getNet]
    $tail_input disconnect
    drop_unloaded $block $old_net
    $tail_input connect [link_net $block $previous]

    # Both pins and their buffers follow the chain's ends along their edges.
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    move_scan_pin $block $scan_in  [lindex [[lindex $order 0] getLocation] 1]
    move_scan_pin $block $scan_out [lindex [$previous getLocation] 1]
    set head_buffer [[$head_net getFirstOutput] getInst]
    place_at_pin $block $head_buffer $scan_in
    place_at_pin $block $tail_buffer $scan_out

    puts [format "Scan order: chain %2d  %5d flops  ends at %s" $chain [llength $order] [$previous getName]]
}
puts "Scan order: $links_same links within a leaf, $links_cross between leaves"
if {$port_buffers_renewed} {
    puts "Scan order: $port_buffers_renewed scan input port buffers renewed"
}
