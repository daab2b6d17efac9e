# ==============================================================================
# clock_gate_copies.tcl
# Copies of the large clock gates by region
# ==============================================================================
#
# Sourced before the clock tree is built, on a placed layout.

set block [ord::get_db_block]
set dbu   [[$block getTech] getDbUnitsPerMicron]

# A gate is copied where its registers spread wider than a region, so that
# each copy hangs on the top tree beside the registers that it clocks, and
# registers of two gates that trade data in one region share the tree down
# to its leaves. A region holds at least a leaf's worth of registers.
set copy_region_um   60.0
set copy_least_sinks 32

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

# Splits {iterm x y} entries in two across the wider side until each group
# fits a region or is too small to split again.
proc copy_groups {items region least} {
    set xs [lsort -integer [lmap item $items { lindex $item 1 }]]
    set ys [lsort -integer [lmap item $items { lindex $item 2 }]]
    set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {max($width, $height) <= $region || [llength $items] < 2 * $least} {
        return [list $items]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set cut [expr {[llength $sorted] / 2}]
    concat [copy_groups [lrange $sorted 0 [expr {$cut - 1}]] $region $least] \
           [copy_groups [lrange $sorted $cut end] $region $least]
}

# ------------------------------------------------------------------------------
# Copies
# ------------------------------------------------------------------------------

set region [expr {round($copy_region_um * $dbu)}]
set gates [lmap inst [$block getInsts] { if {![string match ICG* [[$inst getMaster] getName]]} continue; set inst }]
set copied 0
set copies 0
foreach gate $gates {
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set items {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend items [list $iterm $x $y]
    }
    set groups [copy_groups $items $region $copy_least_sinks]
    if {[llength $groups] < 2} continue

    # The first group keeps the gate, each other one gets a copy of it with
    # the same inputs, placed at the centre of its registers.
    set index 0
    foreach group $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / [llength $group]}]
        if {$index == 0} {
            $gate setLocation $x $y
            $gate setPlacementStatus PLACED
            incr index
            continue
        }
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_region_$index"]
        # The scan enable leaf nets are dont_touch, and each copy joins the
        # gate's own leaf.
        foreach iterm [$gate getITerms] {
            set input_net [$iterm getNet]
            if {![$iterm isInputSignal] || $input_net eq "NULL"} continue
            set kept [$input_net isDoNotTouch]
            $input_net setDoNotTouch 0
            [$copy findITerm [[$iterm getMTerm] getName]] connect $input_net
            $input_net setDoNotTouch $kept
        }
        set copy_net [odb::dbNet_create $block "[$net getName]_region_$index"]
        $copy_net setSigType CLOCK
        [$copy findITerm GCLK] connect $copy_net
        foreach item $group {
            set sink [lindex $item 0]
            $sink disconnect
            $sink connect $copy_net
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr index
        incr copies
    }
    incr copied
}
puts "Clock: $copies copies of $copied clock gates, regions up to $copy_region_um um"
