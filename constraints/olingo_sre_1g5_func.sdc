# ==============================================================================
# olingo_sre_1g5_func.sdc
# Functional mode constraints of the 1.5 GHz grade
# ==============================================================================

# The same constraints as the 1.4 GHz grade's with clk at 666 ps: the
# uncertainty, derates, drivers, loads and port budgets in picoseconds are
# those of the 1.4 GHz grade (plan, section 13).
set sre_clk_period 666
source [file join [file dirname [info script]] olingo_sre_func.sdc]
