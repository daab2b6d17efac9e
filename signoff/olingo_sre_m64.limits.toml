# ==============================================================================
# olingo_sre_m64.limits.toml
# Sign-off limits of the single-macro derivative of olingo_sre
# ==============================================================================
#
# The same block, function, ports, budgets, 2:1 outline and 1.4 GHz targets
# as olingo_sre, with every SRAM a 256x64: each bank's 256x128 half is two
# 256x64 macros, so the block holds 25 of them.

kind  = "block"
kit   = "asap7"

# The planned size is about 82,000 cells. This is a ceiling at twice that,
# because synthesis settings alone move the count by half.
cells = 164000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# SRAM power for static drop
[power]
macro_mw.fakeram_256x64  = 1.5

# ------------------------------------------------------------------------------
# Clocks by mode
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.714
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.021]

# ------------------------------------------------------------------------------
# Port budgets by interface
# ------------------------------------------------------------------------------

# Ingress from the channel estimator
[[timing.port]]
name      = "s_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Matrix egress to the weight engine
[[timing.port]]
name      = "m_axis_mat_*"
modes     = ["func"]
input_ns  = [0.0, 0.390]
output_ns = [0.0, 0.390]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# Report egress to the scheduler
[[timing.port]]
name      = "m_axis_rpt_*"
modes     = ["func"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# Scan data
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Every other port and mode
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.357]
output_ns = [0.0, 0.357]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Sustained rate with ready held high, four header beats and 1,024 sample
# beats for each UE
[[goal]]
figure = "bench_cycles_per_ue"
max    = 1028

# The outline budget of olingo_sre. Three 256x64 macros take the area of a
# 256x128 and a 256x64, so the 2:1 die at 62% starting utilization stays
# about 300.2 x 150.1 um, 45,070 um2.
[[goal]]
figure = "die_area_um2"
max    = 46600

# The specified 2:1 outline, width over height
[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.99
max    = 2.01

# Workload power outside the SRAM macros, as for olingo_sre at 1.4 GHz
[[goal]]
figure = "power_outside_macros_mw"
value  = "power_mw - macro_power_mw"
max    = 58.1
