# ==============================================================================
# spare_cells.tcl
# Spare gates and flops for metal-only changes
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[$block getTech] getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Group and count
# ------------------------------------------------------------------------------

# Each group is placed as one row segment and holds the cells that a typical
# logic fix needs. AO22 with an inverter stands in for a multiplexer, which
# the library lacks.
set spare_group {
    INVx2 INVx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI21x1 OAI21x1
    AOI22x1 OAI22x1 AO22x1 XOR2x1 BUFx4 SDFHx1
}
set spare_flavour R
set spare_share   0.01

set cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        incr cells
    }
}
set group_size [expr {[llength $spare_group] + 1}]
set groups [expr {int(ceil($spare_share * $cells / $group_size))}]

set masters {}
set group_width 0
foreach cell [concat $spare_group TIELOx1] {
    set master [$db findMaster ${cell}_ASAP7_75t_$spare_flavour]
    if {$master eq "NULL"} {
        error "spare: no master ${cell}_ASAP7_75t_$spare_flavour"
    }
    lappend masters $master
    incr group_width [$master getWidth]
}

# ------------------------------------------------------------------------------
# Nets
# ------------------------------------------------------------------------------

# The flops take the free-running clock and the scan enable, so that a fix
# needs no clock wire and they join the chains at stitching.
set clock_net [[$block findBTerm clk] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
foreach net [list $clock_net $enable_net] {
    if {$net eq "NULL"} {
        error "spare: clk or scan_en has no net"
    }
}

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------

# Grid points fall on the rows, which the macro keep-outs cut, so spares land
# only in the west column, the channels and the east region. The pitch starts
# from the row area shared out among the groups and shrinks until the grid
# holds them all.
set rows {}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [$row getSite]]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set core [$block getCoreArea]

proc grid_points {core rows pitch width} {
    set points {}
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
        for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {set x [expr {$x + $pitch}]} {
            foreach row $rows {
                lassign $row x_min y_min x_max y_max orient site
                if {$y < $y_min || $y >= $y_max || $x < $x_min || $x + $width > $x_max} continue
                set site_width [$site getWidth]
                set column [expr {$x_min + int(($x - $x_min) / $site_width) * $site_width}]
                lappend points [list $column $y_min $orient]
                break
            }
        }
    }
    return $points
}

set pitch [expr {sqrt($row_area / $groups)}]
while {[llength [set points [grid_points $core $rows $pitch $group_width]]] < $groups} {
    set pitch [expr {$pitch * 0.98}]
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

# Every input is tied low through the group's own tie cell. Gates and ties
# are dont_touch, so that repair leaves them alone. The flops become
# dont_touch only once the clock tree is built, because the tree builder
# stops at a dont_touch sink.
set index 0
foreach point $points {
    lassign $point x y orient
    set prefix [format "spare_%03d" $index]
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    set tie [odb::dbInst_create $block [lindex $masters end] ${prefix}_tie]
    [$tie findITerm L] connect $tie_net

    set placed [list $tie]
    set slot 0
    foreach cell $spare_group master [lrange $masters 0 end-1] {
        set inst [odb::dbInst_create $block $master [format "%s_%s_%d" $prefix [string tolower $cell] $slot]]
        incr slot
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            switch [[$iterm getMTerm] getName] {
                CLK     { $iterm connect $clock_net }
                SE      { $iterm connect $enable_net }
                SI      { }
                default { $iterm connect $tie_net }
            }
        }
        lappend placed $inst
    }

    foreach inst $placed {
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
        incr x [[$inst getMaster] getWidth]
    }
    $tie_net setDoNotTouch 1
    incr index
}

puts [format "Spare: %d groups of %d cells, %d cells, on a %.2f um grid, for %d cells" \
    $index $group_size [expr {$index * $group_size}] [expr {$pitch / $dbu}] $cells]
