# ==============================================================================
# synth.tcl
# Synthesis of olingo_sre for the slow corner
# ==============================================================================
#
# Usage: gatesyn tools/synth.tcl OUT_DIR SDC SOURCE...

lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# LVT comes first, so it sets the units and gives the flops and buffers.
foreach vt {LVT RVT SLVT} {
    foreach group {SIMPLE INVBUF AO OA} {
        read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

# Every flop must have a scan twin for the swap after the floorplan. Scan flops
# and clock gates come only from the RTL and the scan script. The small cells
# are barred as in the layout.
set_dont_use {
    DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQNx1_* DHL* DLL* SDF* ICG*
    *x1p*_ASAP7* *xp*_ASAP7*
}

set_thread_count 8

if {[info exists env(SYNTH_LEAK_PRICE)]} { set_layout_estimate -figures [list leak_price $env(SYNTH_LEAK_PRICE)] }

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_rtl -top olingo_sre {*}$sources

# Registers keep their names and polarity, so that the sign-off check of the
# RTL and the equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# Each unit stays a module, so that its cells carry its instance path and can
# be counted per unit. Logic is still optimised across the borders.
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $sdc_file

# ------------------------------------------------------------------------------
# Build and reports
# ------------------------------------------------------------------------------

# A later build of a changed text (the metal-only change) names the choices
# file of the build that it changes, so that the operators it shares with
# that build are built alike and the two netlists can be proved against each
# other.
set like {}
if {[info exists env(SYNTH_LIKE)] && $env(SYNTH_LIKE) ne ""} {
    if {![file exists $env(SYNTH_LIKE)]} { error "synth.tcl: no choices file $env(SYNTH_LIKE)" }
    set like [list -like $env(SYNTH_LIKE)]
}
synthesize -effort high -stages $out_dir/stages {*}$like

report_results              > $out_dir/synth_results.txt
report_choices              > $out_dir/synth_choices.txt
report_cell_usage           > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_register_record -flat $out_dir/synth_registers.tsv

write_netlist -flat -paths $out_dir/olingo_sre.v
