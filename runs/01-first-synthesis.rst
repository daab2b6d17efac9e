.. ============================================================================
.. 01-first-synthesis.rst
.. First full-size synthesis and cell count
.. ============================================================================

=============================
Run 01: First Synthesis
=============================

The first synthesis of the whole design at full size, with ``LANES`` = 2,
at 714 ps on the SS libraries with LVT first, registers kept for sign-off's
register matching, and every flop mapped to a type with a scan twin. It was
run with ``make synth`` on the RTL of commit e2999ce.

The table below gives the cells of each unit.

=====================  ======  =========
Unit                   Cells   Area um2
=====================  ======  =========
gen_lane[0].u_lane     10,536  1,393.5
gen_lane[1].u_lane     10,441  1,384.2
u_obuf (16 SRAMs)      14,294  19,106.3
u_ldl (log2 inside)    9,014   1,201.6
u_gram_acc             8,037   1,170.1
u_correlator           7,056   954.8
u_egress               5,144   876.8
u_ingress              4,085   627.4
u_tracker (1 SRAM)     2,195   1,005.6
u_scorer               1,847   258.3
u_ramp                 1,364   187.8
u_reset                36      7.3
top level              1,974   110.2
total                  76,023  28,283.8
=====================  ======  =========

The count is 7% below the planned 82,000 cells. ``LANES`` = 2 is the top of
its range, so the parameter cannot bring the count nearer, and nothing was
added to reach a size. Synthesis estimated the clock missed by 7 ps with its
layout estimate, and the placed design then met it (run 02).

The Vt shares at synthesis were 16.4% LVT, 58.2% RVT and 25.4% SLVT, within
the 32% SLVT limit.
