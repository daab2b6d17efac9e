# ==============================================================================
# drop_reset.tcl
# RTL copy with one register reset removed
# ==============================================================================

if {[llength $argv] != 3} {
    puts stderr "usage: tclsh drop_reset.tcl SOURCE OUTPUT REGISTER"
    exit 2
}
lassign $argv source_file output_file register

set handle [open $source_file]
set lines [split [read $handle] \n]
close $handle

# The one load of zero into the register is its reset in this RTL.
set pattern "^\\s*[string map {. \\.} $register]\\s*<=\\s*('0|\\d*'b0+|0)\\s*;"
set kept {}
set dropped {}
foreach line $lines {
    if {[regexp $pattern $line]} {
        lappend dropped [string trim $line]
    } else {
        lappend kept $line
    }
}
if {[llength $dropped] != 1} {
    puts "FAIL [llength $dropped] reset loads of $register in $source_file, expected exactly one"
    exit 1
}

set handle [open $output_file w]
puts -nonewline $handle [join $kept \n]
close $handle
puts "dropped \"[lindex $dropped 0]\" from $source_file into $output_file"
