# ==============================================================================
# eco_map.tcl
# Synthesis of the logic difference onto spare cell types
# ==============================================================================
#
# Usage: gatesyn tools/eco_map.tcl OUT_NETLIST PATCH_VERILOG PATCH_SDC CELL...
#
# PATCH_SDC gives each input its arrival and each output its required time
# (flow/eco_patch_sdc.py), so that the mapping keeps late inputs near the
# outputs.

lassign $argv out_file patch_file sdc_file
set allowed [lrange $argv 3 end]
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
read_sdc $sdc_file
synthesize -effort high
report_cell_usage
write_netlist -flat $out_file
