# ==============================================================================
# olingo_sre.toml
# Sign-off configuration of the olingo_sre block
# ==============================================================================

include = ["signoff/olingo_sre.limits.toml", "signoff/olingo_sre_macros.toml", "signoff/olingo_sre_common.toml", "signoff/olingo_sre_wide.toml"]
design  = "design.json"
patience = 3

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/olingo_sre_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/olingo_sre_shift.sdc"]

# Workload power outside the SRAM macros, 10% below the 64.6 mW of
# release 1.0 (run 09), from the clock gating of release 1.1
[[goal]]
figure = "power_outside_macros_mw"
value  = "power_mw - macro_power_mw"
max    = 58.1
