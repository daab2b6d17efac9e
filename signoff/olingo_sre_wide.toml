# ==============================================================================
# olingo_sre_wide.toml
# Files of the 2:1 layout, judged at both speed grades
# ==============================================================================

# One layout from synthesis to GDS, built for the 1.5 GHz grade
[files]
synth = "build/flow/synth/olingo_sre.v"
def   = "build/flow/final/olingo_sre.def"
gds   = "build/flow/final/olingo_sre.gds"
