# ==============================================================================
# eco_map.tcl
# Synthesis of the logic difference onto spare cell types
# ==============================================================================
#
# Usage: gatesyn tools/eco_map.tcl OUT_NETLIST PATCH_VERILOG CELL...

lassign $argv out_file patch_file
set allowed [lrange $argv 2 end]
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach group {SIMPLE INVBUF AO OA} {
    read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_RVT_SS_nldm_2*.lib.gz]
}

# Only the spare groups' cell types may be used.
set barred {}
foreach cell [get_lib_cells *] {
    set name [get_name $cell]
    if {[lsearch -exact $allowed $name] < 0} {
        lappend barred $name
    }
}
set_dont_use $barred
set_port_buffer -none

read_rtl -top eco_patch $patch_file
synthesize -effort high -goal area
report_cell_usage
write_netlist -flat $out_file
