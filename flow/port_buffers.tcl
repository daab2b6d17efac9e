# ==============================================================================
# port_buffers.tcl
# Keeps a buffer between every data input pin and the logic
# ==============================================================================
#
# Sourced after each setup repair, before the cells are legalized. The
# repair may rebuild a cone of logic through an input's port buffer: in the
# single-macro layout of release 1.6 the place-stage repair folded the
# buffer of m_axis_mat_tready into the OR gate of the matrix output
# register's load enable, and sign-off requires a buffer between each port
# and the logic. Each data input whose net drives anything but one buffer
# (a BUF or HB cell), and drives something, gets a new buffer at its pin, which takes over all the old loads; the
# repairs after it size the buffer like any other. Where every input keeps
# its buffer, the design is left as it is.

source [file join [file dirname [info script]] scan_common.tcl]

proc keep_port_buffers {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
    set renewed {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq "clk"} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set loads [$net getITerms]
        if {[llength $loads] == 0} continue
        if {[llength $loads] == 1} {
            set load_master [[[lindex $loads 0] getInst] getMaster]
            if {[regexp {^(BUF|HB)} [$load_master getName]]} continue
        }
        set id [$net getId]
        set out_net [odb::dbNet_create $block "port_renewed_$id"]
        foreach load $loads {
            $load disconnect
            $load connect $out_net
        }
        set buffer [odb::dbInst_create $block $master "input_renewed_$id"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out_net
        place_at_pin $block $buffer $bterm
        $buffer setPlacementStatus PLACED
        lappend renewed [$bterm getName]
    }
    set names [expr {[llength $renewed] ? " ([join $renewed {, }])" : ""}]
    puts "Port buffers: [llength $renewed] input ports given a buffer again$names"
}

keep_port_buffers
