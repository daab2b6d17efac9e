.. ============================================================================
.. 24-release-1-4.rst
.. Release 1.4 at three levels
.. ============================================================================

===============================================
Run 24: Release 1.4, Signed Off at Three Levels
===============================================

Run 24 is ``make release THREADS=8`` on a clean clone of commit a4242f3,
with an empty build folder and an empty home folder (``PYTHONHASHSEED=55``,
no other environment than the path), beside the locked limits and the
locked testbench. It rebuilt both layouts from synthesis, ran every own
check, signed the 2:1 layout off under ``olingo_sre`` and
``olingo_sre_1g5`` and the square layout under ``olingo_sre_sq`` with
their figures recorded, wrote and checked the hand-off views of both
layouts, and ran sign-off again under all three levels with the release
bars. All six sign-off runs gave SIGNOFF PASS: 28 checks passed in each
recorded run and 29 in each release run (the record check
among them, within its bounds of ``runs/signoff.csv``), with frozen,
antenna, rebuilt, levels and faults not applicable, and the lock, the
goals of each level and every own check and bad case as required. The
whole target took 111 min 29 s, and its largest process held 10.8 GB.

The 2:1 final DEF came out as release 1.3's (SHA-256 ``37ded585...``,
``make check-wide-def``) and the square final DEF as run 23's
(``613f1e43...``). The clone's ``runs/signoff.csv`` came out equal to the
committed one. Its three pictures hold the same pixels as the committed
ones; their PNG files differ in metadata chunks (``pHYs`` and the text
chunk's encoding), because the clone drew them with the ``klayout`` module
of the plain ``python3``. Commits after a4242f3 change documents, but for
5c87352, which merges repeated code of the floorplan scripts (the port
lists, the test of macros at their planned places and the outline reader)
and changes no layout: both layouts rebuilt from it to the same final
DEFs, and the floorplan checks passed with every bad case failing.
The hand-off views of release 1.4 are those that ``make handoff`` writes
from a4242f3: ``build/handoff`` for the 2:1 layout at both grades and
``build/handoff_sq`` for the square layout.

1. Figures of the levels
========================

The table below gives each level's figures from the recorded sign-off
runs of run 24. Slacks are at SS for setup and at FF for hold unless the
row names the corner.

=====================================  =====================  =====================  =====================
Item                                   ``olingo_sre``         ``olingo_sre_1g5``     ``olingo_sre_sq``
=====================================  =====================  =====================  =====================
Period                                 714 ps                 666 ps                 714 ps
Setup, func, SS and FF                 +57.7, +154.9 ps       +9.7, +106.9 ps        +27.6, +138.2 ps
Hold, func, FF and SS                  +7.8, +22.0 ps         +7.8, +22.0 ps         +7.0, +22.4 ps
Setup, shift, SS and FF                +1,828.3, +2,050.5     as at 714 ps           +1,823.7, +2,048.7
Hold, shift, FF and SS                 +7.8, +22.0 ps         as at 714 ps           +7.0, +22.4 ps
Worst input port path, ingress         +107.5 ps              +59.5 ps               +120.0 ps
Worst input port path, matrix ready    +57.7 ps               +9.7 ps                +27.6 ps
Worst input port path, report ready    +65.6 ps               +17.6 ps               +47.9 ps
Worst output port path, s_axis_tready  +194.8 ps              +146.8 ps              +187.2 ps
Worst output port path, matrix         +118.8 ps              +70.8 ps               +104.0 ps
Worst output port path, report         +150.7 ps              +102.7 ps              +110.0 ps
Clock latency, skew (sign-off)         280.5, 38.0 ps         one layout             251.5, 35.3 ps
Insertion, skew, SS (own check)        322.9, 44.9 ps         one layout             289.3, 40.7 ps
Port register skew, func, SS           14.3 ps                14.3 ps                19.8 ps
SLVT share (own check)                 29.9%                  one layout             25.5%
Synthesized cells, cell area           65,040, 11,654 um2     one layout             65,040, 11,519 um2
Die, starting utilization              300.24 x 150.12 um,    one layout             212.76 x 212.76 um,
                                       45,072 um2, 62.2%                             45,267 um2, 61.8%
Static IR drop, worst rail             0.63%                  0.67%                  0.44%
Power outside the SRAMs                53.04 mW of 152.94     56.84 mW of 163.80     51.79 mW of 151.70
Scan enable tree, SS                   440.0 ps, 785 cells    one layout             472.5 ps, 785 cells
Global route, edges short of tracks    0 (1 over adjusted)    one layout             0 (1 over adjusted)
Router and deck DRC                    0 and 0                0 and 0                0 and 0
=====================================  =====================  =====================  =====================

The port paths are the worst sign-off slack over the endpoints whose
worst path starts at the interface's inputs or ends at its outputs, as
``make interface-table`` reads them. The hold buffers by class are given
below (``make report-hold``).

=================  ===============  ===============
Class              2:1 layout       Square layout
=================  ===============  ===============
Functional         1,687            1,527
Scan shift         422              345
Port input         563              439
SRAM input         224              177
All                2,896            2,488
=================  ===============  ===============

The five worst setup endpoints of the square layout at SS are outputs of
the matrix egress from ``m_axis_mat_tready``: ``m_axis_mat_tdata[16]``
and ``[17]`` (+27.6 ps), ``[129]`` (+27.8 ps), ``[151]`` (+28.5 ps) and
``[3]`` (+29.4 ps).

2. Geometry
===========

The geometry of both layouts is given below, in die coordinates.

=====================  =============================  =============================
Item                   2:1 layout                     Square layout
=====================  =============================  =============================
Die, core              300.24 x 150.12 um,            212.76 x 212.76 um,
                       298.08 x 147.96 um             210.60 x 210.60 um
Macro field            198.70 um wide, flush north,   210.58 um wide, flush north,
                       after a 31.86 um west column   A0 on the west core edge
Channels               16.20 um                       19.19 um, mouths at x 17.8,
                                                      70.4, 123.1 and 175.7 um
Logic beside field     south band 21.48 um, east      band 210.60 x 83.04 um
                       region 67.52 um
State memory           beside A0's stack, N,          under A0's stack, MY, at
                       flush north                    (1.08, 42.72) um
=====================  =============================  =============================

3. Continuous integration
=========================

``.ci/run`` on a clean clone of commit 3137381, whose code, scripts and
constraints are those of a4242f3, with an empty home folder, passed its 22
targets in 2,151 s, with 7.3 GB in its largest process. It built both
layouts to GDS and ran the layout checks of all three levels. The same
run on a clean clone of 5c87352, after the floorplan scripts' refactor,
passed its 22 targets in 2,182 s, with 7.3 GB in its largest process.
