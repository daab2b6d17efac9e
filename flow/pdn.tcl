# ==============================================================================
# pdn.tcl
# Power grid: rails, M5 and M6 mesh, M7 supply pins
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The M5 and M6 mesh is twice as dense as the platform's, so that no cell
# sits more than 1.35 um of rail from a via stack.
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.700  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.700  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.800 -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default cut arrays between M6 and M7 break the V6 spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# Each SRAM gets its own M5 straps across its M4 supply rails, tied into the
# M6 mesh above.
define_pdn_grid -name sram -macro -cells {fakeram_256x.*} -halo 1.0 -voltage_domains CORE
add_pdn_stripe  -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.700 -offset 0.600
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
