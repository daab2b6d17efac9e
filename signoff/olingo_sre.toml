# ==============================================================================
# olingo_sre.toml
# Sign-off configuration of the olingo_sre block
# ==============================================================================

include = "signoff/olingo_sre.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/flow/synth/olingo_sre.v"
def   = "build/flow/final/olingo_sre.def"
gds   = "build/flow/final/olingo_sre.gds"

# ------------------------------------------------------------------------------
# Macros, with the project's own simulation models
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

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
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"
