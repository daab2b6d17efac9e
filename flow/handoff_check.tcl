# ==============================================================================
# handoff_check.tcl
# Hand-off views timed alone against the sign-off
# ==============================================================================
#
# Run in a fresh session with mode, corner, handoff_dir and signoff_report
# set, grade where the views are those of a grade (such as _1g5), and
# sdc_file where the mode's hand-off SDC is not the one to read. Prints PASS
# or FAIL for each check, then CHECK PASS or CHECK FAIL.

if {![info exists grade]} {
    set grade ""
}
if {![info exists sdc_file]} {
    set sdc_file $handoff_dir/olingo_sre${grade}_${mode}_$corner.sdc
}
set tolerance 1.0
set failures 0

proc check {name body} {
    if {[catch {uplevel 1 $body} result]} {
        puts "FAIL $name: could not run: $result"
        incr ::failures
        return
    }
    lassign $result passed detail
    puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
    if {!$passed} {
        incr ::failures
    }
}

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] corner_libraries.tcl]
read_corner_libraries $corner

read_verilog $handoff_dir/olingo_sre.v
link_design olingo_sre
read_sdc $sdc_file
read_spef $handoff_dir/olingo_sre_$corner.spef

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

puts "Hand-off check: $mode mode at $corner, [file tail $sdc_file]"

check cells {
    set references {}
    foreach cell [get_cells *] {
        dict set references [get_property $cell ref_name] 1
    }
    set missing {}
    foreach reference [dict keys $references] {
        if {![llength [get_lib_cells -quiet */$reference]]} {
            lappend missing $reference
        }
    }
    if {[llength $missing]} {
        list 0 "[llength $missing] cells without a timing view, first: [lrange $missing 0 4]"
    } else {
        list 1 "every cell has a timing view"
    }
}

# Every port must have its delays and every endpoint its clock.
check constraints {
    with_output_to_variable text { check_setup -verbose }
    set text [string trim $text]
    list [expr {$text eq ""}] [expr {$text eq "" ? "check_setup is clean" : [regsub -all {\s+} $text " "]}]
}

foreach side {setup hold} {
    check $side {
        set channel [open $signoff_report]
        set report_text [read $channel]
        close $channel
        set key ${side}_slack_${mode}_${corner}_ns
        if {![regexp "\"$key\":\\s*(\[-+0-9.eE\]+)" $report_text -> signoff]} {
            error "the sign-off report has no $key"
        }
        set signoff [expr {$signoff * 1000.0}]
        with_output_to_variable text [list report_worst_slack [expr {$side eq "setup" ? "-max" : "-min"}] -digits 4]
        if {![regexp {worst slack \S+ ([-+0-9.eE]+)} $text -> alone]} {
            error "no worst slack in '[string trim $text]'"
        }
        set difference [expr {$alone - $signoff}]
        list [expr {abs($difference) <= $tolerance}] \
            [format "%.3f ps alone, %.3f ps at sign-off, %+.3f ps apart" $alone $signoff $difference]
    }
}

puts [expr {$failures ? "CHECK FAIL" : "CHECK PASS"}]
