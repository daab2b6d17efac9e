# ==============================================================================
# olingo_sre_1g5.toml
# Sign-off configuration of the 1.5 GHz grade of the olingo_sre block
# ==============================================================================

include = ["signoff/olingo_sre_1g5.limits.toml", "signoff/olingo_sre_macros.toml", "signoff/olingo_sre_common.toml", "signoff/olingo_sre_wide.toml"]
design  = "design_1g5.json"
patience = 3

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/olingo_sre_1g5_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/olingo_sre_shift.sdc"]
