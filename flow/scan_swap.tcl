# ==============================================================================
# scan_swap.tcl
# Replace every flop by its scan twin
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan: port scan_en has no net"
}

# DFFHQNx1 to x3 become SDFHx1 to x3 of the same threshold voltage. Their
# scan inputs stay open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master -> size vt]} {
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
        foreach {pin net} $connections {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $scan_enable
        incr swapped
    } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
        error "scan: [$inst getName] is a $master, which has no scan twin"
    }
}

puts "Scan: $swapped flops replaced by scan flops"
