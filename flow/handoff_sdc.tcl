# ==============================================================================
# handoff_sdc.tcl
# Standalone mode constraints for the hand-off netlist
# ==============================================================================
#
# Run in a session that has read the final layout, with mode, corner,
# handoff_dir, raw_sdc and signoff_sdc (sign-off's effective constraints of
# the mode and corner) set. The parasitics in handoff_dir must already be
# there. With grade set (such as _1g5), the mode's constraints are the
# grade's own where it has them.

if {![info exists grade]} {
    set grade ""
}
set corners [list $corner]
set mode_sdc constraints/olingo_sre${grade}_$mode.sdc
if {![file exists $mode_sdc]} {
    set mode_sdc constraints/olingo_sre_$mode.sdc
}
set out_sdc  $handoff_dir/olingo_sre${grade}_${mode}_$corner.sdc

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# One corner is loaded, as in sign-off, so that the constraints are read as
# sign-off reads them at that corner.
source [file join [file dirname [info script]] corner_libraries.tcl]
define_corners {*}$corners
foreach corner $corners {
    read_corner_libraries $corner 1
    read_spef -corner $corner $handoff_dir/olingo_sre_$corner.spef
}

if {[sta::time_sta_ui 1e-12] != 1.0 || [sta::capacitance_sta_ui 1e-15] != 1.0} {
    error "handoff_sdc: the session's units are not ps and fF"
}

# ------------------------------------------------------------------------------
# Mode constraints, read back from the timer
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 6 $raw_sdc

# The port delays count from the register that sign-off picked at this mode
# and corner, read from its effective constraints. Registers at the same mean
# arrival differ in their late arrival, by 1.4 ps at SS between this
# session's pick and sign-off's.
set channel [open $signoff_sdc]
set text [read $channel]
close $channel
if {![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $text -> signoff_reference]} {
    error "handoff_sdc: no reference pin in $signoff_sdc"
}
if {[get_pins -quiet $signoff_reference] eq ""} {
    error "handoff_sdc: $signoff_reference of $signoff_sdc is not in this layout"
}
set channel [open $raw_sdc]
set text [read $channel]
close $channel
set pattern {\-reference_pin \[get_pins \{[^\}]+\}\]}
set replaced [regsub -all $pattern $text [string map {& \\& \\ \\\\} "-reference_pin \[get_pins \{$signoff_reference\}\]"] text]
if {!$replaced} {
    error "handoff_sdc: no reference pin in $raw_sdc"
}
set channel [open $raw_sdc w]
puts -nonewline $channel $text
close $channel

namespace eval handoff_sdc {
    variable commands {}
    variable buses {}
}

proc handoff_sdc::object {kind names} {
    list @$kind $names
}

proc handoff_sdc::record {command args} {
    variable commands
    lappend commands [list $command {*}$args]
    return
}

# The file is run in a safe interpreter that knows only the commands below,
# so that anything else the writer emits stops the script.
set reader [interp create -safe]
foreach kind {ports pins clocks lib_cells} {
    $reader alias get_$kind handoff_sdc::object $kind
}
foreach command {current_design create_clock set_clock_uncertainty set_propagated_clock
                 set_case_analysis set_timing_derate set_load set_driving_cell
                 set_input_delay set_output_delay} {
    $reader alias $command handoff_sdc::record $command
}
set channel [open $raw_sdc]
$reader eval [read $channel]
close $channel
interp delete $reader

# ------------------------------------------------------------------------------
# Words and groups
# ------------------------------------------------------------------------------

foreach port [get_ports *] {
    if {[regexp {^(.+)\[(\d+)\]$} [get_full_name $port] -> bus bit]} {
        dict lappend handoff_sdc::buses $bus $bit
    }
}

proc handoff_sdc::is_object {word} {
    expr {[lindex $word 0] in {@ports @pins @clocks @lib_cells}}
}

proc handoff_sdc::number {word} {
    if {[regexp {^-?\d+\.\d+$} $word]} {
        regsub {\.?0+$} $word {} word
    }
    return $word
}

# Whole buses are written as bus[*], other bits one by one.
proc handoff_sdc::port_names {names} {
    variable buses
    set bits {}
    set plain {}
    foreach name [lsort -unique $names] {
        if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
            dict lappend bits $bus $bit
        } else {
            lappend plain $name
        }
    }
    dict for {bus found} $bits {
        if {[llength $found] == [llength [dict get $buses $bus]]} {
            lappend plain "$bus\[*\]"
        } else {
            foreach bit [lsort -integer $found] {
                lappend plain "$bus\[$bit\]"
            }
        }
    }
    lsort -dictionary $plain
}

proc handoff_sdc::word {word} {
    if {[is_object $word]} {
        lassign $word kind names
        set kind [string range $kind 1 end]
        if {$kind eq "ports"} {
            set names [port_names $names]
        } else {
            set names [lsort -unique $names]
        }
        return "\[get_$kind {[join $names]}\]"
    }
    if {[llength $word] > 1} {
        return "{[join [lmap item $word { number $item }]]}"
    }
    set word [number $word]
    if {[regexp {^[-\w.]+$} $word]} {
        return $word
    }
    return "{$word}"
}

# Takes the commands of one kind off the list. Those with the same options
# are joined into one command on all their objects.
proc handoff_sdc::take {name} {
    variable commands
    set groups {}
    set rest {}
    foreach command $commands {
        if {[lindex $command 0] ne $name} {
            lappend rest $command
            continue
        }
        set target [lindex $command end]
        if {![is_object $target]} {
            lappend groups [list [lrange $command 1 end] {}]
            continue
        }
        set options [lrange $command 1 end-1]
        set at [lsearch -exact -index 0 $groups $options]
        if {$at >= 0 && [lindex $groups $at 1 0] eq [lindex $target 0]} {
            lset groups $at 1 1 [concat [lindex $groups $at 1 1] [lindex $target 1]]
        } else {
            lappend groups [list $options $target]
        }
    }
    set commands $rest
    return $groups
}

proc handoff_sdc::line {name options target} {
    set words [lmap word $options { word $word }]
    if {$target ne ""} {
        lappend words [word $target]
    }
    join [concat [list $name] $words]
}

# A delay keeps -add_delay only where a port has more than one on a side.
proc handoff_sdc::delays {name} {
    set groups [take $name]
    set count {}
    foreach group $groups {
        lassign $group options target
        set sides [lmap side {-min -max} { if {$side ni $options} continue; set side }]
        if {![llength $sides]} {
            set sides {-min -max}
        }
        foreach port [lindex $target 1] {
            foreach side $sides {
                dict incr count $port$side
            }
        }
    }
    set single [expr {[lsort -unique [dict values $count]] eq "1"}]
    lmap group $groups {
        lassign $group options target
        if {$single} {
            set options [lsearch -all -inline -not -exact $options -add_delay]
        }
        list $options $target
    }
}

# ------------------------------------------------------------------------------
# Standalone file
# ------------------------------------------------------------------------------

# A clock named bare gets its object, since a port of that name exists too.
set handoff_sdc::commands [lmap command $handoff_sdc::commands {
    if {[lindex $command 0] eq "set_clock_uncertainty" && ![handoff_sdc::is_object [lindex $command end]]} {
        lset command end [list @clocks [lindex $command end]]
    }
    set command
}]

set titles {func "Functional mode" shift "Scan shift mode"}
set title [expr {[dict exists $titles $mode] ? [dict get $titles $mode] : "Mode $mode"}]
set rule "# [string repeat - 78]"
set out [open $out_sdc w]

puts $out "# [string repeat = 78]"
puts $out "# [file tail $out_sdc]"
puts $out "# $title constraints at $corner for the hand-off netlist"
puts $out "# [string repeat = 78]"
puts $out ""
puts $out "set_units -time ps -capacitance fF"

# Clocks
set clocks [handoff_sdc::take create_clock]
set names [lmap group $clocks { lindex $group 0 [lsearch [lindex $group 0] -name]+1 }]
puts $out "\n$rule\n# [expr {[llength $names] == 1 ? "Clock $names" : "Clocks"}]\n$rule\n"
foreach group $clocks {
    puts $out [handoff_sdc::line create_clock {*}$group]
}
foreach name {set_clock_uncertainty set_propagated_clock} {
    foreach group [handoff_sdc::take $name] {
        puts $out [handoff_sdc::line $name {*}$group]
    }
}
set cases [handoff_sdc::take set_case_analysis]
if {[llength $cases]} {
    puts $out "\n# Inputs held constant in this mode"
    foreach group $cases {
        puts $out [handoff_sdc::line set_case_analysis {*}$group]
    }
}

# Variation
puts $out "\n$rule\n# Variation\n$rule\n"
puts $out "# The early and late derates need on-chip variation analysis."
puts $out "set_operating_conditions -analysis_type on_chip_variation"
foreach group [handoff_sdc::take set_timing_derate] {
    puts $out [handoff_sdc::line set_timing_derate {*}$group]
}

# Drivers and loads
puts $out "\n$rule\n# Drivers and loads\n$rule\n"
foreach group [handoff_sdc::take set_driving_cell] {
    lassign $group options target
    set kept {}
    foreach {option value} $options {
        if {$option eq "-library"} continue
        if {$option in {-input_transition_rise -input_transition_fall} && $value == 0} continue
        lappend kept $option $value
    }
    puts $out [handoff_sdc::line set_driving_cell $kept $target]
}
puts $out ""
foreach group [handoff_sdc::take set_load] {
    puts $out [handoff_sdc::line set_load {*}$group]
}

# Port budgets
set delays {}
set width 0
foreach name {set_input_delay set_output_delay} {
    foreach group [handoff_sdc::delays $name] {
        lappend delays [list $name {*}$group]
        set width [expr {max($width, [string length [handoff_sdc::number [lindex $group 0 0]]])}]
    }
}
set reference ""
set reference_clock ""
foreach item $delays {
    set options [lindex $item 1]
    set at [lsearch -exact $options -reference_pin]
    if {$at >= 0} {
        set reference [lindex $options $at+1 1]
        set reference_clock [lindex $options [lsearch -exact $options -clock]+1 1]
    }
}
puts $out "\n$rule\n# Port budgets\n$rule\n"
if {$reference ne ""} {
    puts $out "# Each delay counts from the clock arrival at one register, which lies at"
    puts $out "# the mean arrival of the block's registers at $corner. It is the register"
    puts $out "# that sign-off counts from.\n"
}
set previous ""
foreach item $delays {
    lassign $item name options target
    if {$previous ne "" && $name ne $previous} {
        puts $out ""
    }
    set previous $name
    set words [lmap word [lrange $options 1 end] { handoff_sdc::word $word }]
    puts $out [format "%-16s %-*s %s %s" $name $width [handoff_sdc::number [lindex $options 0]] \
        [join $words] [handoff_sdc::word $target]]
}
close $out

set left [lsearch -all -inline -not -index 0 $handoff_sdc::commands current_design]
if {[llength $left]} {
    file delete $out_sdc
    error "handoff_sdc: no rule to write [lsort -unique [lmap command $left { lindex $command 0 }]]"
}

# ------------------------------------------------------------------------------
# Reference pin against the mean
# ------------------------------------------------------------------------------

set offsets {}
if {$reference ne "" && [info commands mean_clock_arrival] ne ""} {
    foreach corner $corners {
        with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $reference]]
        if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
            error "handoff_sdc: no rising clock arrival at $reference"
        }
        set mean [mean_clock_arrival $reference_clock $corner]
        lappend offsets [format "%.2f ps at %s" [expr {($early + $late) / 2 - $mean}] $corner]
    }
}
puts "Handoff: [file tail $out_sdc] written, reference pin [expr {$reference eq "" ? "none" : $reference}]"
if {[llength $offsets]} {
    puts "Handoff: reference pin off the mean arrival by [join $offsets {, }]"
}
