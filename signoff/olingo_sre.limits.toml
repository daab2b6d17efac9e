# ==============================================================================
# olingo_sre.limits.toml
# Sign-off limits from the specification's targets
# ==============================================================================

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
macro_mw.fakeram_256x128 = 2.5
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

# Outline at the specified 62% starting utilization of the frozen design:
# 28,284 um2 of synthesized cells and macros give a 45,620 um2 core, and a
# 2:1 die with a 1.08 um core margin comes to 305.3 x 152.6 um.
[[goal]]
figure = "die_area_um2"
max    = 46600

# The specified 2:1 outline, width over height
[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.99
max    = 2.01
