# ==============================================================================
# eco_places.tcl
# Instance centres of the start layout for spare assignment
# ==============================================================================

set block [ord::get_db_block]
set dbu   [[$block getTech] getDbUnitsPerMicron]
set out   [open $places_file w]

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && [$master getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    puts $out [format "%s\t%s\t%.3f\t%.3f" [$inst getName] [$master getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
close $out

# Macro outlines, which the route of a change held to M5 must go around
set out [open [file rootname $places_file]_macros.tsv w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    puts $out [format "%s\t%.3f\t%.3f\t%.3f\t%.3f" [$inst getName] [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $out
