# ==============================================================================
# die.tcl
# Die and core outline from the synthesized area
# ==============================================================================

source [file join [file dirname [info script]] floorplan_plan.tcl]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Synthesized area
# ------------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set utilization 0.62
set row_height  0.270
set margin      1.080

# The 2:1 die is twice as wide as it is tall, and the core sits a fixed
# margin inside it. Solving (2h - 2m)(h - 2m) = A for the die height h gives
# the core area A at the target utilization. The square die's core is the
# root of A.
set outline [floorplan_outline]
set core_target [expr {($cell_area + $macro_area) / $utilization}]
if {$outline eq "square"} {
    set die_height [expr {sqrt($core_target) + 2.0 * $margin}]
} else {
    set die_height [expr {(6.0 * $margin + sqrt(4.0 * $margin * $margin + 8.0 * $core_target)) / 4.0}]
}

# The row count is rounded to 4 modulo 8. The core's north edge then lies on
# an M4 track less a whole number of SRAM pin pitches, so that SRAMs placed
# flush with it have their pins on track.
set rows [expr {round(($die_height - 2.0 * $margin) / $row_height)}]
set step [expr {($rows - 4) % 8}]
if {$step < 4} {
    set rows [expr {$rows - $step}]
} else {
    set rows [expr {$rows + 8 - $step}]
}

set die_height  [expr {$rows * $row_height + 2.0 * $margin}]
set die_width   [expr {$outline eq "square" ? $die_height : 2.0 * $die_height}]
set core_width  [expr {$die_width - 2.0 * $margin}]
set core_height [expr {$die_height - 2.0 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

puts [format "Outline: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um, %d rows" \
    $die_width $die_height $core_width $core_height $rows]
puts [format "Outline: starting utilization %.1f%%" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
