# ==============================================================================
# swap_scan_inputs.tcl
# Netlist copy with two scan inputs swapped
# ==============================================================================

if {[llength $argv] != 3} {
    puts stderr "usage: tclsh swap_scan_inputs.tcl NETLIST CHAINS_TXT OUTPUT"
    exit 2
}
lassign $argv netlist_file chains_file output_file

set handle [open $chains_file]
set order {}
foreach line [split [read $handle] \n] {
    if {[llength $line]} {
        dict set order [lindex $line 0] [lrange $line 1 end]
    }
}
close $handle

# Flop 100 of chain 0 and flop 200 of chain 1 exchange their SI nets, so each
# chain runs on into the tail of the other with a new length.
set first  [lindex [dict get $order 0] 100]
set second [lindex [dict get $order 1] 200]
if {$first eq "" || $second eq ""} {
    puts "FAIL chains 0 and 1 are too short in $chains_file"
    exit 1
}

# ------------------------------------------------------------------------------
# SI lines of the two flops
# ------------------------------------------------------------------------------

set handle [open $netlist_file]
set lines [split [read $handle] \n]
close $handle

set found {}
set current ""
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^ \w+ \\?(\S+)\s+\(} $line -> name]} {
        set current $name
    }
    if {$current in [list $first $second] && [regexp {^(.*\.SI\()([^)]*)(\).*)$} $line -> head net tail]} {
        dict set found $current [list $index $head $net $tail]
        set current ""
    }
}
if {[dict size $found] != 2} {
    puts "FAIL the SI pins of $first and $second are not both in $netlist_file"
    exit 1
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

lassign [dict get $found $first]  first_line  first_head  first_net  first_tail
lassign [dict get $found $second] second_line second_head second_net second_tail
lset lines $first_line  "$first_head$second_net$first_tail"
lset lines $second_line "$second_head$first_net$second_tail"

set handle [open $output_file w]
puts -nonewline $handle [join $lines \n]
close $handle
puts "swapped SI of $first ($first_net) and $second ($second_net) in $output_file"
