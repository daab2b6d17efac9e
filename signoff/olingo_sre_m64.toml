# ==============================================================================
# olingo_sre_m64.toml
# Sign-off configuration of the single-macro derivative
# ==============================================================================

# The derivative's RTL is release 1.3's with the bank wrapper of two 256x64
# macros, so that every SRAM of the block is a 256x64. It has its own
# design file, macro list, synthesis and layout, in a flow variant of its
# own, and shares only scan and structure with the released levels.

include = ["signoff/olingo_sre_m64.limits.toml", "signoff/olingo_sre_common.toml"]
design  = "design_m64.json"
patience = 3

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# The derivative's layout from its own synthesized netlist to GDS, built for
# 1.4 GHz in the 2:1 outline
[files]
synth = "build/flow_m64/synth/olingo_sre.v"
def   = "build/flow_m64/final/olingo_sre.def"
gds   = "build/flow_m64/final/olingo_sre.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/olingo_sre_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/olingo_sre_shift.sdc"]
