.. ============================================================================
.. 26-release-1-5.rst
.. Release 1.5 from a clean checkout, at all four levels
.. ============================================================================

=========================================
Run 26: Release 1.5 at All Four Levels
=========================================

Run 26 is ``make release THREADS=8`` on a clean clone of commit 8a32fed,
with an empty build folder and an empty home folder beside the locked
limits, run as ``env -i PATH=... HOME=... PYTHONHASHSEED=57``. It rebuilt
the three layouts from the committed files, ran every level's own checks,
signed off all four levels with their figures recorded and wrote each
layout's hand-off views, then ran the four sign-off runs with the release
bars. The whole target took 2 h 42 min 17 s, and its largest process held
10.6 GB.

1. Verdicts
===========

================  ===============================  ===============================
Level             Sign-off run (recorded)          Release run
================  ===============================  ===============================
olingo_sre        SIGNOFF PASS, 28 checks          SIGNOFF PASS, 29 checks
olingo_sre_1g5    SIGNOFF PASS, 28 checks          SIGNOFF PASS, 29 checks
olingo_sre_sq     SIGNOFF PASS, 28 checks          SIGNOFF PASS, 29 checks
olingo_sre_m64    SIGNOFF PASS, 28 checks          SIGNOFF PASS, 29 checks
================  ===============================  ===============================

In every run frozen, antenna, rebuilt, levels and faults were not
applicable; the release runs add the record check. The goals check of
each level passed its die aspect goal (2 for the 2:1 levels, 1 for the
square one).

The final DEFs rebuilt to the released ones: the 2:1 layout to
``37ded585...`` (``check-wide-def``), the square layout to
``613f1e432582567f87cd47517b68116db406e096b105d14218008be43c88fc1a``
(``check-square-def``), and both bad cases told the other layout's DEF
apart. The single-macro layout rebuilt to the DEF of run 25
(``1fc7115e...``). The clone's pictures equal the committed ones byte for
byte. Its ``runs/signoff.csv`` equals the committed one but for the new
``die_aspect`` rows of the three released levels, which sign-off reports
since the aspect goals were added; the release 1.5 documents carry them.

Every own check passed in the run: the floorplan check of each layout and
its bad cases, the physical check, equivalence of each final netlist
against its RTL with the bad case, the shift simulation of all 16 chains
and the four-state runs of each layout, the one-lane test and the bench
bad case, the case comparison, the hand-off checks of each layout with
their bad cases, the scan enable report and its bad case, the hold step
report, the key endpoint report and the drop map with their bad cases, and
the power breakdowns.

2. Figures of the four levels
=============================

Setup and hold in ps at SS and FF in both modes, from the recorded sign-off
runs of run 26.

=========================  ===============  ===============  ===============  ===============
Item                       ``olingo_sre``   ``_1g5``         ``_sq``          ``_m64``
=========================  ===============  ===============  ===============  ===============
Setup, func, SS / FF       +57.7 / +154.9   +9.7 / +106.9    +27.6 / +138.2   +66.7 / +160.5
Hold, func, FF / SS        +7.8 / +22.0     +7.8 / +22.0     +7.0 / +22.4     +6.5 / +22.6
Setup, shift, SS / FF      +1,828.3 /       as at 714 ps     +1,823.7 /       +1,810.1 /
                           +2,050.5                          +2,048.7         +2,024.4
Hold, shift, FF / SS       +7.8 / +22.0     +7.8 / +22.0     +7.0 / +22.4     +6.5 / +22.6
Worst input path, SS:      +107.5, +57.7,   +59.5, +9.7,     +120.0, +27.6,   +128.5, +66.8,
ingress, matrix, report,   +65.6, +119.5    +17.6, +71.5     +47.9, +104.7    +74.3, +85.2
reset
Worst output path, SS:     +194.8, +118.8,  +146.8, +70.8,   +187.2, +104.0,  +173.0, +113.4,
ingress, matrix, report    +150.7           +102.7           +110.0           +123.9
Worst input hold, FF:      +20.7, +11.7,    as at 714 ps     +7.0, +22.4,     +13.8, +6.5,
ingress, matrix, report    +18.6                             +20.1            +13.1
Freeze enables, setup SS   +167.0           +119.0           +112.7           +161.5
and hold FF                / +83.9          / +83.9          / +76.9          / +61.1
Phasor registers, setup    +418.3 / +18.5   +370.3 / +18.5   +399.3 / +24.6   +448.8 / +24.3
SS and hold FF
Insertion, skew (own)      322.9, 44.9      one layout       289.3, 40.7      325.6, 53.4
Latency, skew (sign-off)   280.5, 38.0      280.5, 38.0      251.5, 35.3      273.4, 45.4
Port registers, func SS    14.3             14.3             19.8             18.9
SLVT share (own)           29.9%            one layout       25.5%            27.6%
Synthesized cells          65,040           65,040           65,040           65,353
Cell area, placed cells    11,654 um2,      one layout       11,519 um2,      11,591 um2,
                           75,116                            72,783           73,820
Die, start, final          45,072 um2,      one layout       45,267 um2,      45,072 um2,
utilization                62.2%, 66.7%                      61.8%, 65.9%     62.3%, 66.5%
Static IR drop             0.63%            0.67%            0.44%            0.70%
Power outside the SRAMs    53.04 of         56.85 of         51.79 of         52.49 of
                           152.94 mW        163.80 mW        151.70 mW        187.59 mW
Hold buffers: scan, SRAM   422, 224,        one layout       345, 177,        353, 325,
input, port, functional    563, 1,687                        439, 1,527       700, 1,156
Scan enable tree, SS       440.0 ps         one layout       472.5 ps         454.5 ps
Global-route overflow      0 edges short    one layout       0 edges short    0 edges short
=========================  ===============  ===============  ===============  ===============

The five worst setup paths of the single-macro derivative at SS are those
of run 25, section 5 (+66.7 ps, ``u_ingress.end_gain[1]`` to
``u_tracker.correction[13]``, then four within 0.8 ps of it, three of
them from ``m_axis_mat_tready``). Every figure of the 2:1 and square
levels equals run 20's and run 23's, and every figure of the single-macro
level equals run 25's, since the rebuilt layouts are the same.

3. Hand-off views
=================

The release commit's hand-off views are those that the run wrote in the
clone: ``build/handoff`` (2:1 layout, both grades), ``build/handoff_sq``
and ``build/handoff_m64``, each with GDS, abstract LEF, netlist, SS and FF
SPEF, SS and FF Liberty models and the SDC of each mode and corner. Each
was timed alone within 1 ps of its sign-off run in every mode and corner.
