# ==============================================================================
# hold_trace.tcl
# Clock branches of the functional hold buffer chains
# ==============================================================================
#
# Run in a session that has read a routed layout, with spef set to sign-off's
# FF parasitics, or left empty for an estimate with estimate set to placement
# or global_routing, earlier set to the list that hold_report.tcl wrote of
# the buffers of the clock tree stage, and margin to repair's hold margin.

source [file join [file dirname [info script]] hold_report.tcl]
source [file join [file dirname [info script]] corner_libraries.tcl]
read_corner_libraries FF

set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints olingo_sre_flow.sdc]
set_propagated_clock [all_clocks]
if {$spef eq ""} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -$estimate
} else {
    read_spef $spef
}

set channel [open $earlier]
set tree_stage {}
foreach line [split [read $channel] \n] {
    if {[llength $line]} {
        dict set tree_stage [lindex $line 0] 1
    }
}
close $channel
if {![dict size $tree_stage]} {
    error "hold trace: $earlier lists no buffer"
}

# ------------------------------------------------------------------------------
# Clock branches
# ------------------------------------------------------------------------------

# The gate nearest above a clock pin, or free, and the tree cells from the
# pin's driver up to the clock port
proc clock_branch {iterm} {
    set gate free
    set cells {}
    set net [$iterm getNet]
    while {![llength [$net getBTerms]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "hold trace: the clock of [[$iterm getInst] getName] has no driver"
        }
        set inst [$driver getInst]
        lappend cells [$inst getName]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            if {$gate eq "free"} {
                set gate [$inst getName]
            }
            set net [[$inst findITerm CLK] getNet]
        } else {
            set net [[$inst findITerm A] getNet]
        }
    }
    list $gate $cells
}

proc clock_pin {inst} {
    foreach name {CLK clk} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    error "hold trace: [$inst getName] has no clock pin"
}

proc unit_of {name} {
    if {[regexp {^((?:[^.]*\.)*?u_[^.]+)\.} $name -> unit]} {
        return $unit
    }
    return "(top)"
}

# Branch and early arrival at FF of every register and SRAM
set branches {}
set arrivals {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match SDFH* [$master getName]] && ![$master isBlock]} continue
    set iterm [clock_pin $inst]
    dict set branches $inst [clock_branch $iterm]
    dict set arrivals $inst [get_property [sta::db_to_sta_pin $iterm] arrival_min_rise]
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

proc is_functional {inst} {
    expr {[dict exists $::hold_classes $inst] && [dict get $::hold_classes $inst] eq "functional"}
}

# A chain starts at a functional buffer that no other functional buffer
# drives.
proc chain_head {inst} {
    while {1} {
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![is_functional [$driver getInst]]} {
            return $inst
        }
        set inst [$driver getInst]
    }
}

set chains {}
dict for {inst class} $hold_classes {
    if {$class ne "functional"} continue
    dict lappend chains [chain_head $inst] $inst
}
if {![dict size $chains]} {
    error "hold trace: no functional hold buffer"
}

# Kind (port, free or gated), gate, tree cells and instance of a path's end
proc path_side {pin} {
    if {[$pin is_top_level_port]} {
        return [list port port {} ""]
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![dict exists $::branches $inst]} {
        error "hold trace: [get_full_name $pin] is on no register"
    }
    lassign [dict get $::branches $inst] gate cells
    list [expr {$gate eq "free" ? "free" : "gated"}] $gate $cells $inst
}

proc pair_kind {launch capture} {
    lassign $launch launch_kind launch_gate
    lassign $capture capture_kind capture_gate
    if {$launch_kind eq "gated" && $capture_kind eq "gated"} {
        return [expr {$launch_gate eq $capture_gate ? "gated->gated same" : "gated->gated other"}]
    }
    return "$launch_kind->$capture_kind"
}

# Tree cells that two clock paths share from the port down
proc shared_cells {launch_cells capture_cells} {
    set shared 0
    foreach launch [lreverse $launch_cells] capture [lreverse $capture_cells] {
        if {$launch eq "" || $launch ne $capture} break
        incr shared
    }
    return $shared
}

# Each chain is classed by the worst hold path through its first buffer.
# The hold skew is the capture clock's late arrival less the launch clock's
# early one, with the reconvergence credit, as the hold check takes them.
# The tree skew takes both clocks early, so the rest is the early and late
# spread, derate included, on the clock paths that the two do not share. A
# port launches at the arrival of its reference clock pin.
set records {}
set untimed 0
set untimed_buffers 0
dict for {head buffers} $chains {
    set ends [find_timing_paths -through [sta::db_to_sta_pin [$head findITerm A]] -path_delay min \
        -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        incr untimed
        incr untimed_buffers [llength $buffers]
        continue
    }
    set path_end [lindex $ends 0]
    set start [get_property $path_end startpoint]
    set end   [get_property $path_end endpoint]
    set launch  [path_side $start]
    set capture [path_side $end]
    if {[lindex $capture 0] eq "port"} {
        error "hold trace: [$head getName] ends at port [get_full_name $end]"
    }
    set points [get_property $path_end points]
    if {[lindex $launch 0] eq "port"} {
        set launch_arrival [get_property [lindex $points 0] arrival]
    } else {
        set launch_arrival [dict get $arrivals [lindex $launch 3]]
    }
    set capture_late  [expr {1e12 * [$path_end target_clk_delay]}]
    set capture_early [dict get $arrivals [lindex $capture 3]]
    set hold_skew [expr {$capture_late + 1e12 * [$path_end check_crpr] - $launch_arrival}]
    set tree_skew [expr {$capture_early - $launch_arrival}]

    # Delay of the chain's buffers on the path, each with its input wire
    set padding 0.0
    for {set index 2} {$index < [llength $points]} {incr index} {
        if {![string match hold*/Y [get_full_name [get_property [lindex $points $index] pin]]]} continue
        set padding [expr {$padding + [get_property [lindex $points $index] arrival] \
            - [get_property [lindex $points [expr {$index - 2}]] arrival]}]
    }

    set starts {}
    foreach other $ends {
        dict set starts [get_full_name [get_property $other startpoint]] 1
    }
    set later [llength [lmap buffer $buffers { if {[dict exists $tree_stage [$buffer getName]]} continue; set buffer }]]
    lappend records [dict create head [$head getName] buffers [llength $buffers] later $later \
        kind [pair_kind $launch $capture] unit [unit_of [get_full_name $end]] \
        launch $launch capture $capture start [get_full_name $start] end [get_full_name $end] \
        starts [dict size $starts] ends [llength $ends] shared [shared_cells [lindex $launch 2] [lindex $capture 2]] \
        hold_skew $hold_skew tree_skew $tree_skew spread [expr {$hold_skew - $tree_skew}] padding $padding \
        slack [get_property $path_end slack] launch_arrival $launch_arrival capture_arrival $capture_early]
}
if {![llength $records]} {
    error "hold trace: no functional chain has a timed hold path"
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

proc median {values} {
    lindex [lsort -real $values] [expr {[llength $values] / 2}]
}

proc total {records key} {
    tcl::mathop::+ 0 {*}[lmap record $records { dict get $record $key }]
}

proc of_kind {records kind} {
    lmap record $records { if {[dict get $record kind] ne $kind} continue; set record }
}

set kinds {"free->free" "free->gated" "gated->free" "gated->gated same" "gated->gated other"}
foreach record $records {
    if {[dict get $record kind] ni $kinds} {
        lappend kinds [dict get $record kind]
    }
}

# Medians over the chains of each class, in ps
puts ""
puts "Functional chains by clock branch, worst hold path at FF"
puts [format "%-19s %6s %7s %6s %9s %9s %9s %9s %6s %7s %7s" class chains buffers later endpoints \
    "hold skew" "tree skew" spread shared padding slack]
foreach kind $kinds {
    set chosen [of_kind $records $kind]
    if {![llength $chosen]} {
        puts [format "%-19s %6d %7d" $kind 0 0]
        continue
    }
    set medians {}
    foreach key {hold_skew tree_skew spread shared padding slack} {
        lappend medians [median [lmap record $chosen { dict get $record $key }]]
    }
    puts [format "%-19s %6d %7d %6d %9d %+9.1f %+9.1f %+9.1f %6d %7.1f %+7.1f" $kind [llength $chosen] \
        [total $chosen buffers] [total $chosen later] [total $chosen ends] {*}$medians]
}
set buffers [total $records buffers]
puts [format "%-19s %6d %7d %6d" total [llength $records] $buffers [total $records later]]

# The slack less the padding stands for the slack without the buffers. It
# leaves out the load that the first buffer takes off its driver.
puts ""
puts "Functional chains by their slack without the buffers, against the $margin ps margin"
puts [format "%-19s %6s %9s %9s %9s" class chains "below 0" "0 to $margin" "above"]
foreach kind $kinds {
    set bare [lmap record [of_kind $records $kind] { expr {[dict get $record slack] - [dict get $record padding]} }]
    puts [format "%-19s %6d %9d %9d %9d" $kind [llength $bare] \
        [llength [lmap value $bare { if {$value >= 0} continue; set value }]] \
        [llength [lmap value $bare { if {$value < 0 || $value >= $margin} continue; set value }]] \
        [llength [lmap value $bare { if {$value < $margin} continue; set value }]]]
}

puts ""
puts "Functional buffers (chains) by capture unit and class"
set line [format "%-20s" unit]
foreach kind $kinds {
    append line [format " %12s" [string map {"gated->gated " "gg "} $kind]]
}
puts $line
foreach unit [lsort -unique [lmap record $records { dict get $record unit }]] {
    set line [format "%-20s" $unit]
    foreach kind $kinds {
        set chosen [lmap record [of_kind $records $kind] { if {[dict get $record unit] ne $unit} continue; set record }]
        append line [format " %12s" "[total $chosen buffers] ([llength $chosen])"]
    }
    puts $line
}

# Arrivals of the free tree and of each gate's registers
set free_arrivals {}
set gate_arrivals {}
dict for {inst branch} $branches {
    if {[lindex $branch 0] eq "free"} {
        lappend free_arrivals [dict get $arrivals $inst]
    } else {
        dict lappend gate_arrivals [lindex $branch 0] [dict get $arrivals $inst]
    }
}
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
set gated_arrivals [concat {*}[dict values $gate_arrivals]]
puts ""
puts [format "Clock: %d free registers and SRAMs, early arrival at FF %.1f ps mean, %.1f to %.1f ps" \
    [llength $free_arrivals] [mean $free_arrivals] [tcl::mathfunc::min {*}$free_arrivals] \
    [tcl::mathfunc::max {*}$free_arrivals]]
puts [format "Clock: %d gated registers behind %d gates, early arrival at FF %.1f ps mean, %.1f to %.1f ps" \
    [llength $gated_arrivals] [dict size $gate_arrivals] [mean $gated_arrivals] \
    [tcl::mathfunc::min {*}$gated_arrivals] [tcl::mathfunc::max {*}$gated_arrivals]]

set gate_buffers {}
set gate_launch {}
set gate_capture {}
foreach record $records {
    foreach side {launch capture} {
        set gate [lindex [dict get $record $side] 1]
        if {$gate in {free port}} continue
        dict incr gate_buffers $gate [dict get $record buffers]
        dict incr gate_$side $gate [dict get $record buffers]
    }
}
puts ""
puts "Gates by the buffers of chains that launch or capture behind them"
puts [format "%-46s %5s %9s %9s %8s %8s" gate level registers "mean ps" launch capture]
set ranked [lsort -integer -decreasing -index 1 [lmap {gate count} $gate_buffers { list $gate $count }]]
foreach entry [lrange $ranked 0 19] {
    set gate [lindex $entry 0]
    lassign [clock_branch [[$block findInst $gate] findITerm CLK]] - cells
    set values [dict get $gate_arrivals $gate]
    puts [format "%-46s %5d %9d %9.1f %8d %8d" [string map {\\ {}} $gate] [expr {[llength $cells] + 1}] \
        [llength $values] [mean $values] \
        [expr {[dict exists $gate_launch $gate] ? [dict get $gate_launch $gate] : 0}] \
        [expr {[dict exists $gate_capture $gate] ? [dict get $gate_capture $gate] : 0}]]
}

set pairs {}
foreach record [of_kind $records "gated->gated other"] {
    set pair [list [lindex [dict get $record launch] 1] [lindex [dict get $record capture] 1]]
    dict lappend pairs $pair $record
}
puts ""
puts "Gate pairs of the gated->gated other chains, by buffers"
puts [format "%-44s %-44s %7s %6s %9s" launch capture buffers chains "hold skew"]
set ranked [lsort -integer -decreasing -index 1 [lmap {pair chosen} $pairs { list $pair [total $chosen buffers] }]]
foreach entry [lrange $ranked 0 14] {
    lassign $entry pair count
    set chosen [dict get $pairs $pair]
    puts [format "%-44s %-44s %7d %6d %+9.1f" {*}[string map {\\ {}} $pair] $count [llength $chosen] \
        [median [lmap record $chosen { dict get $record hold_skew }]]]
}

# Levels count the tree cells from the port, the gate included.
puts ""
puts "Samples, the chains of most buffers in each class"
foreach kind $kinds {
    set chosen [lsort -command {apply {{a b} { expr {[dict get $b buffers] - [dict get $a buffers]} }}} \
        [of_kind $records $kind]]
    foreach record [lrange $chosen 0 3] {
        puts [format "SAMPLE %s: %s, %d buffers, %d endpoints from %d starts, slack %+.1f ps, hold skew %+.1f ps, tree skew %+.1f ps, %d cells shared, padding %.1f ps" \
            $kind [dict get $record head] [dict get $record buffers] [dict get $record ends] \
            [dict get $record starts] [dict get $record slack] [dict get $record hold_skew] \
            [dict get $record tree_skew] [dict get $record shared] [dict get $record padding]]
        foreach side {launch capture} name [list [dict get $record start] [dict get $record end]] \
                arrival [list [dict get $record launch_arrival] [dict get $record capture_arrival]] {
            lassign [dict get $record $side] - gate cells
            puts [format "    %-7s %s, %s, level %d, leaf %s, %.1f ps" $side $name [string map {\\ {}} $gate] \
                [llength $cells] [string map {\\ {}} [lindex $cells 0]] $arrival]
        }
    }
}

puts ""
puts "Hold trace: $buffers functional buffers in [llength $records] timed chains, $untimed_buffers in $untimed untimed chains"
if {$buffers + $untimed_buffers != [dict get $counts functional]} {
    error "hold trace: [dict get $counts functional] functional buffers counted, [expr {$buffers + $untimed_buffers}] traced"
}
