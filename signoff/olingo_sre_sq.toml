# ==============================================================================
# olingo_sre_sq.toml
# Sign-off configuration of the square derivative
# ==============================================================================

include = ["signoff/olingo_sre_sq.limits.toml", "signoff/olingo_sre_macros.toml", "signoff/olingo_sre_common.toml"]
design  = "design.json"
patience = 3

# The square layout from its own copy of the synthesized netlist to GDS,
# built for 1.4 GHz in a flow variant of its own
[files]
synth = "build/flow_sq/synth/olingo_sre.v"
def   = "build/flow_sq/final/olingo_sre.def"
gds   = "build/flow_sq/final/olingo_sre.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/olingo_sre_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/olingo_sre_shift.sdc"]
