.. ============================================================================
.. 20-make-signoff-1-3.rst
.. make signoff of release 1.3 at both grades
.. ============================================================================

===================================================
Run 20: ``make signoff`` of Release 1.3, Two Grades
===================================================

Run 20 is ``make signoff THREADS=8`` on the working tree that commits
ed7f643 to 6a1fc43 then committed: layout 19c with the scan enable tree in
LVT cells in place of RVT, since 19c's tree took 531.6 ps against the
500 ps target (run 19). It rebuilt the layout (final DEF SHA-256
``37ded585...``, the same as a separate build of ed7f643's inputs), ran
every own check, and signed the layout off under both levels, one after
the other, with their figures recorded in ``runs/signoff.csv``. Both gave
SIGNOFF PASS: 28 checks passed, and frozen, antenna, rebuilt, levels,
faults and record had nothing to judge. The whole target took 43 minutes.

The layout of 19c's working tree had also been signed off under both
levels before, with SIGNOFF PASS at both, but its own scan enable report
then failed the target; that run is not a release candidate.

1. Figures
==========

=====================================  ==========================  ==========================  ====================
Item                                   1.4 GHz grade (714 ps)      1.5 GHz grade (666 ps)      Run 17 (1.2.1)
=====================================  ==========================  ==========================  ====================
Setup, func, SS                        +57.7 ps                    +9.7 ps                     +26.0 ps
Setup, func, FF                        +154.9 ps                   +106.9 ps                   not recorded
Hold, func, FF                         +7.8 ps                     +7.8 ps                     +12.5 ps
Hold, func, SS                         +22.0 ps                    +22.0 ps                    not recorded
Setup, shift, SS                       +1,828.3 ps                 +1,828.3 ps                 +1,736.4 ps
Hold, shift, FF                        +7.8 ps                     +7.8 ps                     +12.5 ps
Worst port path, ingress               +107.5 ps                   +59.5 ps                    not recorded
Worst port path, matrix                +57.7 ps                    +9.7 ps                     not recorded
Worst port path, report                +65.6 ps                    +17.6 ps                    not recorded
Worst port path, rst_n                 +119.5 ps                   +71.5 ps                    not recorded
Power, workload                        152.94 mW                   163.80 mW                   149.99 mW
Power outside the SRAMs                53.04 mW (at most 58.1)     56.85 mW (at most 62.2)     50.09 mW
IR drop, worst rail                    0.63%                       0.67%                       0.55%
Port register skew, func, SS           14.3 ps                     14.3 ps                     27.1 ps
Coverage, lines and branches           99.51%, 99.32%              99.51%, 99.32%              99.51%, 99.32%
Mutants, all and control               96.7%, 95%                  96.7%, 95%                  96.7%, 95%
=====================================  ==========================  ==========================  ====================

The figures of the layout alone are the same at both grades.

=====================================  ==========================  ==========================
Item                                   Run 20                      Run 17 (1.2.1)
=====================================  ==========================  ==========================
Synthesized cells                      65,040                      64,405
Cells, layout (own check)              75,116                      not recorded
Standard-cell area                     11,654 um2                  11,368 um2
Die, starting and final utilization    300.24 x 150.12 um,         300.24 x 150.12 um,
                                       62.2% and 66.7%             61.8% and 66.0%
SLVT, LVT, RVT share                   29.9%, 25.2%, 44.8%         24.0% SLVT
Clock insertion, latest pin, SS        322.9 ps                    366.0 ps
Clock skew, own check and sign-off     44.9 ps and 38.0 ps         55.4 ps and 45.1 ps
Scan enable tree, SS                   440.0 ps, 785 cells         489.8 ps, 756 cells
Scan chains                            16 of 883 or 884 flops      16 of 850 or 851 flops
Spare cells                            720 in 48 groups, 0.96%     705 in 47 groups, 0.96%
Hold buffers                           2,896                       3,313
Functional                             1,687                       1,523
Scan shift                             422                         802
Port input                             563                         731
SRAM input                             224                         257
Router and deck DRC                    0 and 0                     0 and 0
=====================================  ==========================  ==========================

Run 17's hold buffers are those of release 1.1's layout (runs 11 and 13),
whose cells its metal-only change kept; its worst-port and FF-setup
figures were not recorded in that form. The rtl check proved 12,584 of
14,119 registers' next states and 388 of 388 outputs, and found no
difference in 64 random runs of 20,000 cycles; 1,535 of 44,468 compare
points, the lanes' Gram products among them, rest on those runs.

2. Paths at 666 ps
==================

The five worst setup endpoints of the 1.5 GHz grade at SS:

=======  ==============================================  ==============================================
Slack    Start                                           End
=======  ==============================================  ==============================================
+9.7     ``m_axis_mat_tready``                           ``u_egress.m_axis_mat_tdata[56]``
+12.4    ``u_correlator.accumulator_i[0]``               ``u_correlator.sum_i[23]``
+13.1    ``m_axis_mat_tready``                           ``u_egress.m_axis_mat_tdata[43]``
+13.7    ``u_correlator.port_sum_q[0]``                  ``u_correlator.sum_q[19]``
+13.7    ``m_axis_mat_tready``                           ``u_egress.m_axis_mat_tdata[165]``
=======  ==============================================  ==============================================

The worst output paths are +146.8 ps (``s_axis_tready``), +70.8 ps
(``m_axis_mat_tdata[162]``) and +102.7 ps (``m_axis_rpt_tdata[29]``).
The ready ports use 245 ps of the 255 ps left inside (matrix) and 272 ps
of 290 ps (report). ``make report-classes`` put 61 endpoints within 20 ps:
53 from the matrix ready, 4 in the correlator's accumulator, 3 from the
report ready and 1 in lane 0. No endpoint fails.

3. Hold buffers
===============

``make report-hold-trace`` on run 20's FF parasitics splits the 1,687
functional buffers into 871 between registers of two different gates (799
chains, median hold skew +23.9 ps, spread +18.8 ps), 271 from gated to
free registers, 77 from free to gated, 32 between free registers and 436
behind ports. Layout 19c, built with the same tree and margin but the RVT
scan enable tree, had 451 of its 873 functional buffers between two gates
(414 chains, +20.2 ps and +17.8 ps), with most of the difference in the
output buffer's capture words (486 buffers against 75) and the egress
output registers (221 from gated registers against 14). Which transfers
fall a few picoseconds under the margin changes from one layout to the
next, so the count is not a property of the rules alone; the cause that
run 13 found, the unshared spread of two gates' clock paths, remains. The
hold step of this layout, estimate less extraction within 5 ps above the
8 ps margin, was at most +5.8 ps for the placement estimate and +3.1 ps
for the global-route estimate.

4. Hand-off
===========

``make handoff-views`` wrote both grades' views from the two runs, whose
extracted parasitics were equal but for their date line. Each mode and
corner of each grade, timed from the views alone, came within 0.18 ps of
its sign-off run, and every bad case failed as it must. The power by class
and unit of each grade is in ``runs/power_release_1_3.txt`` and
``runs/power_release_1_3_1g5.txt``.
