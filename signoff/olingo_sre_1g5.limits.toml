# ==============================================================================
# olingo_sre_1g5.limits.toml
# Sign-off limits of the 1.5 GHz speed grade of olingo_sre
# ==============================================================================
#
# The same block, function and outline budget as olingo_sre, closed at
# 1.5 GHz (666 ps at SS, 0.63 V, 100 C). Clock uncertainty, interface
# budgets, layer, drop and size limits are those of the 1.4 GHz grade. The
# budgets stay in picoseconds because most of each is wire flight and the
# neighbour's own path, which a faster clock does not shorten. The SRAM
# power assumed for static drop scales with the clock rate.

kind  = "block"
kit   = "asap7"

# The planned size is about 82,000 cells. This is a ceiling at twice that,
# because synthesis settings alone move the count by half.
cells = 164000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# SRAM power for static drop: 2.5 and 1.5 mW at 1.4 GHz, times 1.5 / 1.4
[power]
macro_mw.fakeram_256x128 = 2.68
macro_mw.fakeram_256x64  = 1.61

# ------------------------------------------------------------------------------
# Clocks by mode
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.666
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.021]

# ------------------------------------------------------------------------------
# Port budgets by interface, as at 1.4 GHz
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

# Scan data, at the same 200 MHz shift clock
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

# The 1.4 GHz grade's outline budget: 62% starting utilization at 2:1
[[goal]]
figure = "die_area_um2"
max    = 46600

# The specified 2:1 outline, width over height
[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.99
max    = 2.01

# Workload power outside the SRAM macros: the 1.4 GHz grade's 58.1 mW
# times 1.5 / 1.4
[[goal]]
figure = "power_outside_macros_mw"
value  = "power_mw - macro_power_mw"
max    = 62.2
