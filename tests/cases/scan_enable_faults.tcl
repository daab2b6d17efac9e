# ==============================================================================
# scan_enable_faults.tcl
# Bad scan enable trees: a pin or a leaf buffer cut off
# ==============================================================================

# The scan enable report must fail on either fault, which fault names. The
# layout is changed in the session only and never written. The tree is
# dont_touch, so the leaf buffer and its nets lose that first.
set block [ord::get_db_block]
set leaf  [$block findInst scan_enable_buffer_0_0]
if {$leaf eq "NULL"} {
    error "case: no leaf buffer scan_enable_buffer_0_0"
}
$leaf setDoNotTouch 0
foreach iterm [$leaf getITerms] {
    if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
    }
}

switch $fault {
    pin {
        set net [[$leaf findITerm Y] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SE"} break
        }
        $iterm disconnect
        $iterm connect [odb::dbNet_create $block fault_scan_enable]
        puts "Case: [[$iterm getInst] getName]/SE moved to a net of its own"
    }
    repeater {
        [$leaf findITerm A] disconnect
        puts "Case: [$leaf getName] taken off its branch"
    }
    default {
        error "case: no fault $fault"
    }
}
