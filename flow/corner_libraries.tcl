# ==============================================================================
# corner_libraries.tcl
# Cell and SRAM Liberty of one corner
# ==============================================================================

set ::corner_libraries_dir [file dirname [file normalize [info script]]]

# Reads the RVT, LVT and SLVT cells and both SRAM views of corner SS, FF or
# TT. With named set, they go into the timing corner of the same name.
proc read_corner_libraries {corner {named 0}} {
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set files {}
    foreach vt {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
        }
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    lappend files $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib

    set option [expr {$named ? [list -corner $corner] : {}}]
    foreach file $files {
        read_liberty {*}$option $file
    }
}

# Timing of one mode at one corner behind the built clock tree: the corner's
# Liberty, the mode's SDC and the platform's wire values. With spef given,
# the parasitics are read before the SDC, so that the port delays count from
# the mean clock arrival on the extracted wires.
proc read_mode_timing {corner mode {spef ""}} {
    read_corner_libraries $corner
    if {$spef ne ""} {
        read_spef $spef
    }
    set ::clock_tree_built 1
    read_sdc [file join $::corner_libraries_dir .. constraints olingo_sre_$mode.sdc]
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_propagated_clock [all_clocks]
}
