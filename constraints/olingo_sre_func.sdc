# ==============================================================================
# olingo_sre_func.sdc
# Functional mode constraints at 1.4 GHz, or at the period that a grade's
# own file sets in sre_clk_period before it sources this one
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock clk
# ------------------------------------------------------------------------------

if {![info exists sre_clk_period]} {
    set sre_clk_period 714
}
create_clock -name clk -period $sre_clk_period [get_ports clk]
unset sre_clk_period
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Scan enable stays low in functional operation, so only the data inputs of
# the scan flops and the enables of the clock gates are timed.
set_case_analysis 0 [get_ports scan_en]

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

# Ingress
set ingress_in  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set ingress_out [get_ports s_axis_tready]
set_input_delay  {*}$outside -max 285 $ingress_in
set_input_delay  {*}$outside -min 0   $ingress_in
set_output_delay {*}$outside -max 285 $ingress_out
set_output_delay {*}$outside -min 0   $ingress_out

# Matrix egress
set matrix_in  [get_ports m_axis_mat_tready]
set matrix_out [get_ports {m_axis_mat_tdata[*] m_axis_mat_tvalid m_axis_mat_tlast}]
set_input_delay  {*}$outside -max 390 $matrix_in
set_input_delay  {*}$outside -min 0   $matrix_in
set_output_delay {*}$outside -max 390 $matrix_out
set_output_delay {*}$outside -min 0   $matrix_out

# Report egress
set report_in  [get_ports m_axis_rpt_tready]
set report_out [get_ports {m_axis_rpt_tdata[*] m_axis_rpt_tvalid}]
set_input_delay  {*}$outside -max 355 $report_in
set_input_delay  {*}$outside -min 0   $report_in
set_output_delay {*}$outside -max 355 $report_out
set_output_delay {*}$outside -min 0   $report_out

# Reset and scan
set control_in [get_ports {rst_n scan_en scan_in[*]}]
set scan_out   [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max 357 $control_in
set_input_delay  {*}$outside -min 0   $control_in
set_output_delay {*}$outside -max 357 $scan_out
set_output_delay {*}$outside -min 0   $scan_out
