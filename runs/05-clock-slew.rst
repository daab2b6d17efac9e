.. ============================================================================
.. 05-clock-slew.rst
.. Clock slew fix at the SRAM clock pins
.. ============================================================================

=============================
Run 05: Clock Slew
=============================

Run 04 failed sign-off's clock check on three flop clock pins of the egress
skid buffer::

    FAIL  clocks  fail slew/func/TT: 85.042 ps (at most 60),
                  u_egress.skid_beat[1][32]$_DFFE_PP_/CLK; 3 of 13559 pins over

The cause was the way the SRAM clock pins joined the tree. After the tree
was built, each SRAM clock pin (25 fF) was hung straight onto the leaf net of
the nearest flop. Leaf ``clknet_leaf_118_clk`` (a BUFx24 with 150 um of
wire) then carried the clocks of ``u_bank_a3_high`` and ``u_bank_b3_high``
with 42 flops. The far flops reached 85 ps, and the two SRAM pins, which the
check does not count, 135 and 126 ps.

Each SRAM now gets its own BUFx12 beside its clock pin, driven from the
branch net that feeds the nearest leaf buffer, so the SRAMs sit at the same
tree depth as the flops (commit 9895f43). The layout was rebuilt with
``make final`` and checked with
``signoff run signoff/olingo_sre.toml --only clocks,slack,electrical``,
which passed all 59 items. The table below compares the two layouts.

==========================  ===============  ===============
Figure                      Run 04           Run 05
==========================  ===============  ===============
Clock slew, TT              85.0 ps          28.6 ps
SRAM clock slew, TT         up to 135 ps     20.7 ps
Setup, func, SS / TT / FF   +4.7 / +94.1     +5.9 / +106.5
                            / +138.0 ps      / +145.1 ps
Hold, func, SS / TT / FF    +15.0 / +10.1    +26.0 / +14.5
                            / +4.3 ps        / +9.0 ps
Insertion, skew, port skew  298, 35.2,       299, 22.8,
                            11.5 ps          8.0 ps
==========================  ===============  ===============

The project's own physical check (``make check-physical``) on the same
layout read 336.8 ps of insertion delay at SS on the latest pin with 5% late
derate and 25.2 ps of skew over every register and SRAM clock pin, 17.7%
SLVT cells, 66.4% final utilization, and the worst freeze-enable and phasor
slack below. DRC, IR and power were not rerun on this layout until run 06.

===============================  ==========  ==========  ==========  ==========
Endpoints                        Setup SS    Hold SS     Setup FF    Hold FF
===============================  ==========  ==========  ==========  ==========
Freeze clock-gate enables (7)    +203.8 ps   +233.3 ps   +422.4 ps   +122.0 ps
Freeze-driven registers (102)    +225.4 ps   +136.8 ps   +461.9 ps   +54.9 ps
Phasor registers (144)           +408.0 ps   +66.8 ps    +566.9 ps   +21.0 ps
===============================  ==========  ==========  ==========  ==========
