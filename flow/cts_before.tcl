# ==============================================================================
# cts_before.tcl
# Clock tree setup and SRAM clock pins
# ==============================================================================

set block [ord::get_db_block]

# Clock wires are estimated on M5, where the tree is routed.
set_wire_rc -clock -layer M5

# The tree builder would put the SRAMs on a tree of their own, clocked well
# ahead of their capture flops. Their clock pins come off the tree here and
# are hung on the register tree afterwards, beside flops of the same clock.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm clk]
    set net [$clock_pin getNet]
    if {$net eq "NULL"} {
        error "cts: [$inst getName] has no clock"
    }
    set peers {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lappend peers [[$iterm getInst] getName]
        }
    }
    if {![llength $peers]} {
        error "cts: the clock of [$inst getName] reaches no flop"
    }
    dict set ::sram_clock_pins [$inst getName] $peers
    $clock_pin disconnect
}
puts "Clock: [dict size $::sram_clock_pins] SRAM clock pins taken off the tree"

# ------------------------------------------------------------------------------
# Clock gate copies
# ------------------------------------------------------------------------------

if {[info exists ::env(CLOCK_GATE_COPIES)] && $::env(CLOCK_GATE_COPIES)} {
    source [file join [file dirname [info script]] clock_gate_copies.tcl]
}
