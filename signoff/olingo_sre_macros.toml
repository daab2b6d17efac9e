# ==============================================================================
# olingo_sre_macros.toml
# Macros of the released memory set, with the project's own simulation models
# ==============================================================================

# Each bank of the released block holds a 256x128 and a 256x64 macro, and the
# tracker a 256x64. Only the levels of the released RTL include this file;
# the single-macro derivative names its one macro itself.

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]
