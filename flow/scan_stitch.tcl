# ==============================================================================
# scan_stitch.tcl
# Sixteen scan chains, west to east in horizontal bands
# ==============================================================================

source [file join [file dirname [info script]] scan_common.tcl]

# Spare cells go in first, so that their flops join the chains.
source [file join [file dirname [info script]] spare_cells.tcl]

set block [ord::get_db_block]
set chains 16

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

set port_flops [port_registers $block]

# ------------------------------------------------------------------------------
# Bands
# ------------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        error "scan: [$inst getName] is already stitched"
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
if {[llength $flops] < $chains} {
    error "scan: [llength $flops] flops for $chains chains"
}

# Bands hold equal numbers of flops, so the chains are of equal length.
set flops [lsort -integer -index 2 $flops]
set per_chain [expr {double([llength $flops]) / $chains}]

for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {int(round($chain * $per_chain))}]
    set last  [expr {int(round(($chain + 1) * $per_chain)) - 1}]
    set order [lmap entry [lsort -integer -index 1 [lrange $flops $first $last]] { lindex $entry 0 }]

    # The easternmost flop that no port budget needs closes the chain.
    for {set end [expr {[llength $order] - 1}]} {$end >= 0} {incr end -1} {
        if {![dict exists $port_flops [lindex $order $end]]} break
    }
    if {$end < 0} {
        error "scan: chain $chain holds only port registers"
    }
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

    # Scan input port to the first flop, through a port buffer
    set first [lindex $order 0]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set port_net [$scan_in getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $port_net
    }
    move_scan_pin $block $scan_in [lindex [$first getLocation] 1]
    port_buffer $block $port_net [odb::dbNet_create $block "scan_head_$chain"] [$first findITerm SI] $scan_in

    # Each flop's output to the next one's scan input
    set previous [lindex $order 0]
    foreach inst [lrange $order 1 end] {
        [$inst findITerm SI] connect [link_net $block $previous]
        set previous $inst
    }

    # Last flop to the scan output port, in place of its constant
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        $scan_out disconnect
        set loads [lmap iterm [$tied getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
        if {![llength [$tied getBTerms]] && ![llength $loads]} {
            foreach iterm [$tied getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied
        }
    }
    set net [link_net $block $previous]
    set port_net [odb::dbNet_create $block "scan_tail_$chain"]
    $scan_out connect $port_net
    move_scan_pin $block $scan_out [lindex [$previous getLocation] 1]
    port_buffer $block $net $port_net "" $scan_out

    puts [format "Scan: chain %2d  %5d flops  ends at %s" $chain [llength $order] [$previous getName]]
}

puts "Scan: [dict size $port_flops] port registers kept off the chain ends"

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_enable_tree.tcl]
