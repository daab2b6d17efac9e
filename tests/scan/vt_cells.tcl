# ==============================================================================
# vt_cells.tcl
# LVT and SLVT cell models built on the RVT models
# ==============================================================================

if {[llength $argv] < 3} {
    puts stderr "usage: tclsh vt_cells.tcl VERILOG OUTPUT CELL_MODEL..."
    exit 2
}
lassign $argv source_file output_file
set model_files [lrange $argv 2 end]

# ------------------------------------------------------------------------------
# Pins of the RVT models
# ------------------------------------------------------------------------------

set ports {}
set directions {}
foreach path $model_files {
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)} $line -> model pins]} {
            dict set ports $model [lmap pin [split $pins ,] { string trim $pin }]
        } elseif {[regexp {^\s*(endmodule|primitive)} $line]} {
            unset -nocomplain model
        } elseif {[info exists model] && [regexp {^\s*(input|output)\s+([^;]+);} $line -> direction names]} {
            foreach pin [split $names ,] {
                dict set directions $model [string trim $pin] $direction
            }
        }
    }
    close $handle
}

# ------------------------------------------------------------------------------
# Cells in use
# ------------------------------------------------------------------------------

if {![file readable $source_file]} {
    puts "FAIL cannot read $source_file"
    exit 1
}
set handle [open $source_file]
set used {}
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(\w+)_ASAP7_75t_(L|SL)\s} $line -> model vt]} {
        dict set used "${model}_ASAP7_75t_$vt" $model
    }
}
close $handle

# ------------------------------------------------------------------------------
# Models
# ------------------------------------------------------------------------------

# The kit models its cells in the RVT flavour only. Each LVT or SLVT cell in
# use becomes a module holding its RVT twin, which has the same function and
# pins.

set missing 0
set handle [open $output_file w]
puts $handle "`timescale 1ns/10ps"
foreach cell [lsort [dict keys $used]] {
    set model [dict get $used $cell]
    if {![dict exists $ports $model]} {
        puts "FAIL $cell has no RVT model"
        incr missing
        continue
    }
    set pins [dict get $ports $model]
    puts $handle ""
    puts $handle "module $cell ([join $pins {, }]);"
    foreach pin $pins {
        puts $handle "  [dict get $directions $model $pin] $pin;"
    }
    puts $handle "  ${model}_ASAP7_75t_R u_cell ([join [lmap pin $pins { format .%s(%s) $pin $pin }] {, }]);"
    puts $handle "endmodule"
}
close $handle

if {$missing} {
    exit 1
}
puts "[dict size $used] LVT and SLVT cells modelled in $output_file"
