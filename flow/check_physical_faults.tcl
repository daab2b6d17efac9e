# ==============================================================================
# check_physical_faults.tcl
# Faults that the physical checks must catch
# ==============================================================================
#
# Sourced after the final layout is read and before check_physical.tcl. The
# layout is changed in the session only and never written.

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The leaf buffer with the most loads becomes a small delay cell.
set leaf ""
set most 0
foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} continue
    set loads [llength [$net getITerms]]
    if {$loads > $most} {
        set leaf $net
        set most $loads
    }
}
[[$leaf getFirstOutput] getInst] swapMaster [$db findMaster HB1xp67_ASAP7_75t_L]

# ------------------------------------------------------------------------------
# Threshold mix
# ------------------------------------------------------------------------------

# Every RVT cell becomes its SLVT twin, but for the dont_touch spare cells.
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} continue
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_R$} $name _ASAP7_75t_SL twin]} {
        $inst swapMaster [$db findMaster $twin]
    }
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

# Unplaced buffers take up a fifth of the core.
set filler [$db findMaster BUFx24_ASAP7_75t_L]
set core [$block getCoreArea]
set count [expr {int(0.2 * [$core dx] * double([$core dy]) / ([$filler getWidth] * double([$filler getHeight])))}]
for {set i 0} {$i < $count} {incr i} {
    odb::dbInst_create $block $filler fault_area_$i
}

# ------------------------------------------------------------------------------
# Freeze and phasor paths
# ------------------------------------------------------------------------------

# Each freeze replica and phasor register drives 60 more buffer inputs.
set index 0
foreach inst [$block getInsts] {
    if {![regexp {^u_egress\.freeze_|^u_ramp\.phasor\\?\[} [$inst getName]]} continue
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm QN] getNet]
    lassign [$inst getLocation] x y
    for {set i 0} {$i < 60} {incr i} {
        set load [odb::dbInst_create $block $filler fault_load_[incr index]]
        $load setLocation $x $y
        $load setPlacementStatus PLACED
        [$load findITerm A] connect $net
    }
}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# One spare NAND2 input that is still tied is taken off its tie net, which
# needs dont_touch off on both.
set spare NULL
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+)_nand2x1_\d+$} [$inst getName] -> group]} continue
    set net [[$inst findITerm A] getNet]
    if {$net ne "NULL" && [$net getName] eq "${group}_low"} {
        set spare $inst
        break
    }
}
if {$spare eq "NULL"} {
    error "faults: no tied spare NAND2 is left"
}
$spare setDoNotTouch 0
[[$spare findITerm A] getNet] setDoNotTouch 0
[$spare findITerm A] connect [odb::dbNet_create $block fault_spare_input]

puts "Faults: leaf [$leaf getName] of $most pins slowed, RVT cells made SLVT, $count buffers added, $index loads added, [$spare getName] untied"
