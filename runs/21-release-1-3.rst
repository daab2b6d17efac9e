.. ============================================================================
.. 21-release-1-3.rst
.. Release 1.3 at both grades
.. ============================================================================

==================================================
Run 21: Release 1.3, Signed Off at 1.4 and 1.5 GHz
==================================================

Run 21 is ``make release THREADS=8`` on a clean clone of commit 6e0b2f6,
with an empty build folder and an empty home folder
(``PYTHONHASHSEED=55``, no other environment than the path), beside the
locked limits and the locked testbench. It rebuilt the layout from
synthesis, ran every own check, signed the layout off under ``olingo_sre``
and ``olingo_sre_1g5`` with their figures recorded, wrote and checked both
grades' hand-off views, and ran sign-off again under both levels with the
release bars. All four sign-off runs gave SIGNOFF PASS: 28 checks passed in
each recorded run and 29 in each release run (the record check among
them, within its bounds of ``runs/signoff.csv``), with frozen, antenna,
rebuilt, levels and faults not applicable, and the lock, the three goals
of each grade and every own check and bad case as required. The clone's
``runs/signoff.csv`` and ``doc/layout.png`` came out equal to the
committed ones. The whole target took 74 min 34 s, and its largest
process held 10.3 GB.

Its final DEF (SHA-256 ``37ded585...``), layout picture and every figure
are those of run 20, the ``make signoff`` of the working tree, and of the
CI run below, so the tables of run 20 hold for the release; the table
below repeats the main ones.

1. Figures
==========

=====================================  ==========================  ==========================
Item                                   1.4 GHz grade (714 ps)      1.5 GHz grade (666 ps)
=====================================  ==========================  ==========================
Setup, func, SS and FF                 +57.7 ps, +154.9 ps         +9.7 ps, +106.9 ps
Hold, func, FF and SS                  +7.8 ps, +22.0 ps           +7.8 ps, +22.0 ps
Setup, shift, SS; hold, shift, FF      +1,828.3 ps; +7.8 ps        +1,828.3 ps; +7.8 ps
Worst input port path by interface     ingress +107.5, matrix      ingress +59.5, matrix
                                       +57.7, report +65.6,        +9.7, report +17.6,
                                       rst_n +119.5 ps             rst_n +71.5 ps
Worst output port path by interface    s_axis_tready +194.8,       s_axis_tready +146.8,
                                       matrix +118.8, report       matrix +70.8, report
                                       +150.7 ps                   +102.7 ps
Power outside the SRAMs, workload      53.04 mW (at most 58.1)     56.85 mW (at most 62.2)
Power, workload                        152.94 mW                   163.80 mW
IR drop, worst rail                    0.63%                       0.67%
Port register skew, SS                 14.3 ps                     14.3 ps
Coverage, lines and branches           99.51%, 99.32%              99.51%, 99.32%
Mutants, all and control               96.7%, 95%                  96.7%, 95%
=====================================  ==========================  ==========================

The five worst setup paths at 666 ps end at ``m_axis_mat_tdata[56]``
(+9.7 ps, from ``m_axis_mat_tready``), ``u_correlator.sum_i[23]`` (+12.4
ps), ``m_axis_mat_tdata[43]`` (+13.1 ps), ``u_correlator.sum_q[19]``
(+13.7 ps) and ``m_axis_mat_tdata[165]`` (+13.7 ps). The layout's own
figures: 65,040 synthesized cells, 11,654 um2 of standard cells, a die of
300.24 x 150.12 um (45,072 um2) at 62.2% starting and 66.7% final
utilization, clock insertion 322.9 ps and skew 44.9 ps at SS (own check;
38.0 ps sign-off), SLVT 29.9% of cells, a scan enable tree of 440.0 ps
and 785 cells, and 2,896 hold buffers (1,687 functional, 422 scan shift,
563 port input, 224 SRAM input).

2. Continuous integration
=========================

``.ci/run`` on a clean clone of 6e0b2f6 with an empty home folder
(``PYTHONHASHSEED=44``) passed in 1,893 seconds: ``ci: 21 passed, 0
failed``, with the layout checks at both grades and the hand-off checks of
both grades' views, and the same final DEF.

What was not checked: the GDS of the release run was not compared byte for
byte with the working tree's, since its date records differ.
