# ==============================================================================
# olingo_sre_shift.sdc
# Scan shift mode constraints at 200 MHz
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock clk
# ------------------------------------------------------------------------------

create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Scan enable is timed as a live input with the scan ports' budget. It falls
# after the last shift edge for capture, so it must reach every scan enable
# pin and clock gate within one shift cycle.

# ------------------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x*]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 4  [get_ports {s_axis_tready scan_out[*]}]
set_load 10 [get_ports {m_axis_mat_tdata[*] m_axis_mat_tvalid m_axis_mat_tlast}]
set_load 10 [get_ports {m_axis_rpt_tdata[*] m_axis_rpt_tvalid}]

# ------------------------------------------------------------------------------
# Port budgets from the mean clock arrival
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan chains and enable
set scan_inputs [get_ports {scan_in[*] scan_en}]
set scan_out [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max 2500 $scan_inputs
set_input_delay  {*}$outside -min 0    $scan_inputs
set_output_delay {*}$outside -max 2500 $scan_out
set_output_delay {*}$outside -min 0    $scan_out

# Stream and control ports
set other_in  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_mat_tready m_axis_rpt_tready rst_n}]
set other_out [get_ports {s_axis_tready m_axis_mat_tdata[*] m_axis_mat_tvalid m_axis_mat_tlast m_axis_rpt_tdata[*] m_axis_rpt_tvalid}]
set_input_delay  {*}$outside -max 357 $other_in
set_input_delay  {*}$outside -min 0   $other_in
set_output_delay {*}$outside -max 357 $other_out
set_output_delay {*}$outside -min 0   $other_out
