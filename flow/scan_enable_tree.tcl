# ==============================================================================
# scan_enable_tree.tcl
# Planned buffer tree for scan enable
# ==============================================================================

set block [ord::get_db_block]
set dbu   [[$block getTech] getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Levels from the leaves up: buffer and the most loads it drives. The cells
# are LVT: in RVT the tree of the 666 ps layout took 531.6 ps to its
# farthest pin at SS, against the 500 ps target, and in LVT 440.0 ps. It is
# static in functional mode, where its 785 cells draw 0.003 mW at the
# workload (run 20).
set enable_levels {
    {BUFx6f_ASAP7_75t_L  20}
    {BUFx12f_ASAP7_75t_L 12}
    {BUFx16f_ASAP7_75t_L 8}
}

# The top buffer drives branches across the whole die.
set enable_top_master BUFx24_ASAP7_75t_L

# The trunk from the pin to the top of the tree has a repeater at least
# every this many microns.
set enable_trunk_master BUFx12f_ASAP7_75t_L
set enable_trunk_step   80

# Splits a list of {iterm x y} into groups of at most limit entries, halving
# across the wider side each time, so that each group is compact.
proc enable_groups {items limit} {
    set count [llength $items]
    if {$count <= $limit} {
        return [list $items]
    }
    set xs [lsort -integer [lmap item $items { lindex $item 1 }]]
    set ys [lsort -integer [lmap item $items { lindex $item 2 }]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set needed [expr {($count + $limit - 1) / $limit}]
    set cut [expr {int(round(double($count) * ($needed / 2) / $needed))}]
    return [concat [enable_groups [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
                   [enable_groups [lrange $sorted $cut end] $limit]]
}

# Places a buffer at a point, kept inside the core
proc enable_buffer {block master_name name x y} {
    set master [[ord::get_db] findMaster $master_name]
    set core [$block getCoreArea]
    set buffer [odb::dbInst_create $block $master $name]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

set enable_port [$block findBTerm scan_en]
set enable_net  [$enable_port getNet]
if {$enable_net eq "NULL"} {
    error "scan enable: port scan_en has no net"
}

# The tree hangs below the port buffer. Timing-driven placement has already
# buffered the net, so every scan enable pin is collected through those
# buffers and inverters, which then go.
set port_buffer ""
foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set port_buffer [$iterm getInst]
        set enable_net [[$port_buffer findITerm Y] getNet]
        break
    }
}

set items {}
set old_repeaters {}
set frontier [list [list [$enable_port getNet] 0]]
while {[llength $frontier]} {
    lassign [lindex $frontier end] net inverted
    set frontier [lrange $frontier 0 end-1]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$inst eq $port_buffer} {
            lappend frontier [list $enable_net 0]
            continue
        }
        if {[regexp {^(BUF|INV|HB|CKINV)} $master] && ![$inst isDoNotTouch]} {
            lappend old_repeaters $inst
            lappend frontier [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [regexp {^(CK)?INV} $master]}]]
            continue
        }
        if {[[$iterm getMTerm] getName] ne "SE" || $inverted} {
            error "scan enable: [$inst getName]/[[$iterm getMTerm] getName] ($master, dont_touch [$inst isDoNotTouch], inverted $inverted) is not a scan enable pin"
        }
        lassign [$inst getLocation] x y
        lappend items [list $iterm $x $y]
    }
}
foreach item $items {
    [lindex $item 0] disconnect
}
foreach inst $old_repeaters {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
        odb::dbNet_destroy $net
    }
}
if {[llength $old_repeaters]} {
    puts "Scan enable: [llength $old_repeaters] buffers and inverters of placement removed"
}
set enable_sinks [llength $items]
if {$enable_sinks == 0} {
    error "scan enable: no scan enable pin on scan_en"
}

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

# Each level groups the pins below it and drives each group from a buffer
# at the group's centre. Buffers and nets are dont_touch, so that repair
# keeps the tree as planned.
set level 0
set enable_tree {}
while {[llength $items] > 1} {
    lassign [lindex $enable_levels [expr {min($level, [llength $enable_levels] - 1)}]] master_name limit
    if {[llength $items] <= $limit} {
        set master_name $enable_top_master
    }
    set next {}
    set index 0
    foreach group [enable_groups $items $limit] {
        set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / double([llength $group]))}]
        set buffer [enable_buffer $block $master_name "scan_enable_buffer_${level}_$index" $x $y]
        set net [odb::dbNet_create $block "scan_enable_${level}_$index"]
        [$buffer findITerm Y] connect $net
        foreach item $group {
            [lindex $item 0] connect $net
        }
        lappend enable_tree $buffer $net
        lappend next [list [$buffer findITerm A] $x $y]
        incr index
    }
    puts [format "Scan enable: level %d, %d buffers of %s" $level $index $master_name]
    set items $next
    incr level
}

# The trunk runs from the pin to the top buffer, first along the edge and
# then across, with the root at the pin.
lassign [lindex $items 0] top_input top_x top_y
set pin_box [$enable_port getBBox]
set pin_x [expr {max([$pin_box xMin], [$core xMin])}]
set pin_y [expr {max([$pin_box yMin], [$core yMin])}]
set length [expr {abs($top_x - $pin_x) + abs($top_y - $pin_y)}]
set step [expr {round($enable_trunk_step * $dbu)}]
set repeaters [expr {max(1, ($length + $step - 1) / $step)}]
set driver_net $enable_net
for {set index 0} {$index < $repeaters} {incr index} {
    set along [expr {$index * $length / $repeaters}]
    set run_x [expr {min($along, abs($top_x - $pin_x))}]
    set run_y [expr {$along - $run_x}]
    set x [expr {$pin_x + ($top_x >= $pin_x ? $run_x : -$run_x)}]
    set y [expr {$pin_y + ($top_y >= $pin_y ? $run_y : -$run_y)}]
    set name [expr {$index == 0 ? "scan_enable_root" : "scan_enable_trunk_$index"}]
    set buffer [enable_buffer $block $enable_trunk_master $name $x $y]
    [$buffer findITerm A] connect $driver_net
    set driver_net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm Y] connect $driver_net
    lappend enable_tree $buffer $driver_net
}
$top_input connect $driver_net

foreach {buffer net} $enable_tree {
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
}
if {$port_buffer ne ""} {
    $port_buffer setDoNotTouch 1
}
puts "Scan enable: $enable_sinks pins, [expr {[llength $enable_tree] / 2}] buffers, $level levels below a trunk of $repeaters"
