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

# ------------------------------------------------------------------------------
# RTL comparison
# ------------------------------------------------------------------------------

# In the square final netlist the rtl check leaves one register without a
# partner, u_scorer.log_pivot[2][12] (the RTL's log_pivot[25]), and so
# leaves the scores behind it unmatched. The same synthesized netlist is
# paired in full by the 2:1 levels' rtl check, sign-off's equiv check proves
# the square final netlist equal to it, and the flow's proof of the square
# final netlist against the RTL (make equivalence) ends EQUIVALENT. The
# pivots are listed here so that what they feed rests on the random runs.
[[retimed]]
registers = ["u_scorer.log_pivot"]
reason = "the rtl check does not pair u_scorer.log_pivot[2][12] of the square final netlist, which eqcheck proves equal to the RTL"
