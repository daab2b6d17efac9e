# ==============================================================================
# scan_chains.tcl
# Scan chain order and length traced from a netlist
# ==============================================================================

if {[llength $argv] < 3} {
    puts stderr "usage: tclsh scan_chains.tcl NETLIST OUTPUT_FOLDER CELL_MODEL..."
    exit 2
}
lassign $argv netlist_file output_folder
set model_files [lrange $argv 2 end]
set chains 16

set failures 0
proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

proc base_cell {name} {
    regsub {_ASAP7_75t_(R|L|SL)$} $name {} name
    return $name
}

proc net_key {text} {
    set text [string trim $text]
    if {[string index $text 0] eq "\\"} {
        set text [string range $text 1 end]
    }
    return $text
}

# ------------------------------------------------------------------------------
# Output pins of the cell models
# ------------------------------------------------------------------------------

set outputs {}
foreach path $model_files {
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*module\s+(\w+)} $line -> module_name]} {
            set model [base_cell $module_name]
            dict set outputs $model {}
        } elseif {[regexp {^\s*output\s+([^;]+);} $line -> names]} {
            foreach name [split $names ,] {
                dict lappend outputs $model [string trim $name]
            }
        }
    }
    close $handle
}
if {![dict size $outputs]} {
    fail "no cell model read from $model_files"
    exit 1
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# The writer puts each instance on a header line and one line a pin, so the
# netlist is read line by line. Bus connections of the SRAMs span several
# lines and are skipped, since no chain passes through a macro.
if {![file readable $netlist_file]} {
    fail "cannot read $netlist_file"
    exit 1
}
set handle [open $netlist_file]
set lines [split [read $handle] \n]
close $handle

proc add_pin {text} {
    upvar 1 pins pins name name
    set open  [string first ( $text]
    set close [string first ) $text $open]
    if {$open < 0 || $close < 0} return
    dict set pins($name) [string range $text 1 $open-1] [net_key [string range $text $open+1 $close-1]]
}

set aliases {}
set name ""
foreach line $lines {
    if {[string match {    .*} $line]} {
        if {$name ne ""} {
            add_pin [string trimleft $line]
        }
    } elseif {[regexp {^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;} $line -> left right]} {
        dict set aliases [net_key $left] [net_key $right]
    } elseif {[regexp {^ (\w+) (\\\S+|\w+)\s+\((.*)$} $line -> type name rest]} {
        set name [net_key $name]
        set cell($name) $type
        set pins($name) {}
        add_pin $rest
    } else {
        set name ""
    }
}

set drivers {}
set scan_flops {}
set unknown_cells {}
foreach name [array names cell] {
    set base [base_cell $cell($name)]
    if {![dict exists $outputs $base]} {
        if {![string match fakeram* $cell($name)]} {
            dict set unknown_cells $cell($name) 1
        }
        continue
    }
    foreach pin [dict get $outputs $base] {
        if {[dict exists $pins($name) $pin]} {
            dict set drivers [dict get $pins($name) $pin] [list $name $pin]
        }
    }
    if {[dict exists $pins($name) SI]} {
        dict set scan_flops $name 0
    } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $base]} {
        fail "$name is a $cell($name), which has no scan input"
    }
}
foreach type [dict keys $unknown_cells] {
    fail "cell $type has no model"
}
if {![dict size $scan_flops]} {
    fail "no scan flop in $netlist_file"
    exit 1
}

proc resolve {net} {
    global aliases
    set seen 0
    while {[dict exists $aliases $net] && [incr seen] < 100} {
        set net [dict get $aliases $net]
    }
    return $net
}

# ------------------------------------------------------------------------------
# Chains, from each output back to its input
# ------------------------------------------------------------------------------

# Repair may put buffers and inverter pairs on a scan net, so an inverter
# counts toward the chain's inversions as a flop does.
set table {}
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [resolve "scan_out\[$chain\]"]
    set flops {}
    set inversions 0
    set broken ""
    while {1} {
        if {[regexp {^scan_in\[(\d+)\]$} $net -> index]} {
            if {$index != $chain} {
                set broken "reaches scan_in\[$index\]"
            }
            break
        }
        if {![dict exists $drivers $net]} {
            set broken "stops at net $net, which no cell drives"
            break
        }
        lassign [dict get $drivers $net] instance pin
        set base [base_cell $cell($instance)]
        if {[dict exists $scan_flops $instance]} {
            if {$pin ne "QN"} {
                set broken "leaves $instance by pin $pin"
                break
            }
            if {[dict get $scan_flops $instance] ne 0} {
                set broken "meets $instance a second time"
                break
            }
            dict set scan_flops $instance [expr {$chain + 1}]
            lappend flops $instance
            incr inversions
            set input SI
        } elseif {[regexp {^(BUF|HB)} $base]} {
            set input A
        } elseif {[regexp {^(INV|CKINV)} $base]} {
            incr inversions
            set input A
        } else {
            set broken "passes through $instance ($cell($instance))"
            break
        }
        if {![dict exists $pins($instance) $input]} {
            set broken "stops at $instance, whose pin $input is open"
            break
        }
        set net [resolve [dict get $pins($instance) $input]]
    }

    if {$broken ne ""} {
        fail [format "chain %2d: broken, from scan_out\[%d\] after %d flops it %s" $chain $chain [llength $flops] $broken]
        lappend table 0
        lappend order [list]
        continue
    }
    puts [format "PASS chain %2d: %5d flops, %5d inversions" $chain [llength $flops] $inversions]
    lappend table [format %08x [expr {($inversions << 16) | [llength $flops]}]]
    lappend order [lreverse $flops]
}

# ------------------------------------------------------------------------------
# Flops on no chain
# ------------------------------------------------------------------------------

set loose [lmap {name chain} $scan_flops { if {$chain != 0} continue; set name }]
if {[llength $loose]} {
    fail "[llength $loose] of [dict size $scan_flops] scan flops are on no chain, first [lindex $loose 0]"
} else {
    puts "PASS every one of [dict size $scan_flops] scan flops is on a chain"
}

# ------------------------------------------------------------------------------
# Tables for the testbench
# ------------------------------------------------------------------------------

# chains.hex holds one word a chain, inversions in bits 31:16 and flops in
# bits 15:0. chains.txt lists each chain's flops from scan_in to scan_out.
file mkdir $output_folder
set handle [open [file join $output_folder chains.hex] w]
puts $handle [join $table \n]
close $handle
set handle [open [file join $output_folder chains.txt] w]
for {set chain 0} {$chain < $chains} {incr chain} {
    puts $handle "$chain [lindex $order $chain]"
}
close $handle

if {$failures} {
    puts "CHAINS FAIL: $failures faults"
    exit 1
}
puts "CHAINS PASS: $chains chains hold all [dict size $scan_flops] scan flops"
