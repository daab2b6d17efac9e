# ==============================================================================
# pins.tcl
# Port placement by interface and edge
# ==============================================================================

source [file join [file dirname [info script]] floorplan_plan.tcl]

set block [ord::get_db_block]
set dbu   [[$block getTech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Each edge's pins stay within its span: the core's height, or in the square
# outline the band below the macro row, clear of the state memory on the
# west edge.
set spans [dict get [floorplan_plan $block] spans]

# ------------------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------------------

# Side pins use M4 and corner pins M5, each on its own routing tracks.
set side_layer   M4
set corner_layer M5
set side_grid   [$block findTrackGrid [[$block getTech] findLayer $side_layer]]
set corner_grid [$block findTrackGrid [[$block getTech] findLayer $corner_layer]]
foreach side {west east} {
    lassign [dict get $spans $side] low high
    set tracks {}
    foreach y [$side_grid getGridY] {
        set y [expr {double($y) / $dbu}]
        if {$y > $low + 0.5 && $y < $high - 0.5} {
            lappend tracks $y
        }
    }
    dict set side_tracks $side $tracks
}
set corner_tracks [lmap x [$corner_grid getGridX] { expr {double($x) / $dbu} }]

# ------------------------------------------------------------------------------
# Track choice
# ------------------------------------------------------------------------------

# Scan pins start in the middle of 16 equal bands. The stitching after
# placement moves each one level with the end of its chain.
proc band_middle {span index} {
    lassign $span low high
    expr {$low + ($index + 0.5) * ($high - $low) / 16.0}
}

proc nearest_free {tracks taken y} {
    set best ""
    foreach track $tracks {
        if {[dict exists $taken $track]} continue
        if {$best eq "" || abs($track - $y) < abs($best - $y)} {
            set best $track
        }
    }
    return $best
}

# A scan pin keeps two tracks free on either side.
proc claim_track {tracks taken y} {
    set position [lsearch -exact -real $tracks $y]
    foreach offset {-2 -1 0 1 2} {
        dict set taken [lindex $tracks [expr {max(0, $position + $offset)}]] 1
    }
    return $taken
}

# Stream pins spread evenly over the tracks that the scan pins leave free.
proc spread_pins {ports tracks taken layer x} {
    set free [lmap track $tracks { if {[dict exists $taken $track]} continue; set track }]
    set count [llength $ports]
    if {$count > [llength $free]} {
        error "pins: $count ports need more than [llength $free] free $layer tracks"
    }
    set step [expr {double([llength $free]) / $count}]
    set index 0
    foreach port $ports {
        set y [lindex $free [expr {int(($index + 0.5) * $step)}]]
        place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
        incr index
    }
}

# ------------------------------------------------------------------------------
# West edge: ingress and scan inputs
# ------------------------------------------------------------------------------

set tracks [dict get $side_tracks west]
set taken {}
for {set chain 0} {$chain < 16} {incr chain} {
    set y [nearest_free $tracks $taken [band_middle [dict get $spans west] $chain]]
    set taken [claim_track $tracks $taken $y]
    place_pin -pin_name "scan_in\[$chain\]" -layer $side_layer -location [list 0 $y] -force_to_die_boundary
}
spread_pins [floorplan_ports $block $::floorplan_west_ports] \
    $tracks $taken $side_layer 0

# ------------------------------------------------------------------------------
# East edge: matrix and report egress, scan outputs
# ------------------------------------------------------------------------------

set tracks [dict get $side_tracks east]
set taken {}
for {set chain 0} {$chain < 16} {incr chain} {
    set port "scan_out\[$chain\]"
    set y [nearest_free $tracks $taken [band_middle [dict get $spans east] $chain]]
    set taken [claim_track $tracks $taken $y]
    place_pin -pin_name $port -layer $side_layer -location [list $die_width $y] -force_to_die_boundary
}
spread_pins [floorplan_ports $block $::floorplan_east_ports] \
    $tracks $taken $side_layer $die_width

# ------------------------------------------------------------------------------
# Southwest corner: clock, reset and scan enable
# ------------------------------------------------------------------------------

# The clock enters closest to the corner, where the SoC spine ends.
set corner_x 3.0
foreach port {clk rst_n scan_en} {
    set x [nearest_free $corner_tracks {} $corner_x]
    place_pin -pin_name $port -layer $corner_layer -location [list $x 0] -force_to_die_boundary
    set corner_x [expr {$corner_x + 1.0}]
}
