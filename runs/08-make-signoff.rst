.. ============================================================================
.. 08-make-signoff.rst
.. One make signoff from a clean checkout
.. ============================================================================

=============================
Run 08: Make Signoff
=============================

``make signoff THREADS=8`` ran once, as one job, on a fresh clone of commit
c550d6c with an empty build folder. It rebuilt the layout from the RTL,
ran the project's own checks, ran the whole sign-off with ``--record`` and
then wrote and checked the hand-off views. It ended in SIGNOFF PASS and
every own check passed. The whole job took 24 minutes 44 seconds, of which
the sign-off run took 20 minutes. GNU time gave 9.3 GB as the largest
resident set of any one process of the job. The sum over the processes
that sign-off runs side by side was not measured. The clone did not lie
beside the folder of the locked limits, so the lock check had nothing to
compare and ended N/A. Its line, which names the folder it looked for,
is left out below. The limits that the run read are the project's copy,
and the lock check passed on the same copy in the working tree before the
run. The verdict lines are below::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 43 s
    PASS  size         2 of 2 items passed, 50 s
    PASS  structure    7 of 7 items passed, 62 s
    PASS  grid         7 of 7 items passed, 69 s
    PASS  design       14 of 14 items passed, 79 s
    PASS  bench        13 of 13 items passed, 125 s
    PASS  crossings    4 of 4 items passed, 174 s
    PASS  parasitics   3 of 3 items passed, 258 s
    PASS  electrical   13 of 13 items passed, 260 s
    PASS  equiv        6 of 6 items passed, 263 s
    PASS  slack        36 of 36 items passed, 267 s
    PASS  macros       11 of 11 items passed, 270 s
    PASS  corners      11 of 11 items passed, 273 s
    PASS  coverage     3 of 3 items passed, 296 s
    PASS  lvs          7 of 7 items passed, 333 s
    PASS  routing      5 of 5 items passed, 612 s
    PASS  power        3 of 3 items passed, 830 s
    PASS  gatesim      20 of 20 items passed, 845 s
    PASS  exceptions   3 of 3 items passed, 974 s
    PASS  constrained  19 of 19 items passed, 974 s
    PASS  clocks       10 of 10 items passed, 975 s
    PASS  sdc          20 of 20 items passed, 975 s
    PASS  ir           2 of 2 items passed, 1025 s
    PASS  drc          3 of 3 items passed, 1138 s
    PASS  rtl          7 of 7 items passed, 1174 s
    PASS  mutants      2 of 2 items passed, 1204 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS olingo_sre: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

1. Changes since run 06
=======================

The layout now holds 55 groups of spare cells, ``scan_en`` is timed as a
live input in the shift mode, the flow no longer pads the hold of the
registered inputs by 40 ps, and the hold repair margin is 15 ps instead of
10 ps. Synthesis and the RTL are unchanged (76,008 synthesized cells in
both runs). The table below compares the main figures with run 06.

===========================  ================  ================
Figure                       Run 06, 0980ed7   Run 08, c550d6c
===========================  ================  ================
Setup slack, func, SS        +5.9 ps           +16.0 ps
Hold slack, func, SS / FF    +26.0 / +9.0 ps   +22.6 / +7.8 ps
Setup slack, shift, SS       +2,148.9 ps       +659.7 ps
Hold slack, shift, FF        +9.0 ps           +7.8 ps
Clock mean arrival, SS       298.6 ps          303.3 ps
Clock skew                   22.8 ps           30.3 ps
Port register skew, SS       8.0 ps            18.5 ps
Clock slew, TT               28.6 ps           29.2 ps
IR drop                      0.58%             0.60%
Power (workload)             164.6 mW          164.5 mW
Utilization                  66.4%             66.6%
Placed cells                 not recorded      88,542
Hold buffers                 5,605             5,474
Timed endpoints              58,568            72,302
Timing exceptions            2                 1
Router violations, DRC       0, 0              0, 0
Lines, branches covered      99.5%, 99.4%      99.5%, 99.4%
Mutants caught               93% of 30,        93% of 30,
                             90% of 20         90% of 20
cycles_per_ue                1,028             1,028
Die area (goal 46,600 um2)   46,378 um2        46,378 um2
===========================  ================  ================

The shift setup slack fell because ``scan_en`` is now timed. Its paths are
the worst of the shift mode, with 659.7 ps to spare against the 2.5 ns
budget. The endpoints that are timed grew by the scan enable pins for the
same reason, and the case analysis that held ``scan_en`` high is gone. The
hold buffer count of run 06 was read from its layout with ``make
report-hold`` after the fact.

2. Worst paths
==============

``make report-paths`` timed the final layout on sign-off's parasitics. The
five worst functional setup paths at SS are in the table below. Depth
counts cell outputs from the start register to the end pin.

======  =====  ====================================  ====================================
Slack   Depth  Start                                 End
======  =====  ====================================  ====================================
+15.0   17     ``u_ldl.pivots[3][9]``                ``u_scorer.log_pivot[3][3]``
+17.6   16     ``u_ldl.pivots[1][0]``                ``u_scorer.log_pivot[1][0]``
+18.3   10     port ``m_axis_mat_tready``            ``u_egress.m_axis_mat_tdata[0]``
+18.5   9      port ``m_axis_rpt_tready``            ``u_egress.m_axis_rpt_tdata[75]``
+18.8   16     ``u_ldl.pivots[1][11]``               ``u_scorer.log_pivot[1][1]``
======  =====  ====================================  ====================================

No SRAM lies on any of them. Three are the logarithm of a pivot in the
rank scorer, 16 or 17 cells deep with no buffer, and two are the ready
pins, whose 257 loads take three or four buffers. The worst hold path at
FF is a direct scan link from ``u_obuf.capture_word[2][56]`` to the scan
input of ``gen_lane[1].u_lane.input_sample[28]``, at +7.8 ps with no cell
between them. In the shift mode the worst setup path at SS is ``scan_en``
to the scan enable of the occasion buffer's clock gate, 22 cells deep, at
+659.7 ps. Its worst hold path is ``scan_en`` to a spare flop, at +22.6 ps
at FF.

The tree that repair built for ``scan_en`` is a chain of small buffers and
inverters, 1.56 ns to the farthest clock gate at SS. It meets its budget,
but a planned tree of larger buffers would take a fraction of that. For
more setup margin, the scorer's logarithm would be the first to pipeline
or restructure, and the ready fan-out would come next, for example by a
second registered copy of each ready for the skid buffer. Neither was
tried, because the RTL is frozen and the slack is positive.

3. Hold buffers
===============

``make report-hold`` sorts the hold buffers of the final layout by the
path that they delay. The table below gives both layouts.

============  =================  =================
Class         Run 06 layout      Run 08 layout
============  =================  =================
Scan shift    3,372              3,986
SRAM input    316                393
Port input    1,367              625
Functional    550                470
Total         5,605 (6.4%)       5,474 (6.2%)
============  =================  =================

The port class came from a setting. The flow padded the hold of every
registered input by 40 ps, because its reference register had once been
seen 35 ps from sign-off's. Run 06 showed the padded inputs 49 ps clear at
FF and the two unpadded ready pins 13 and 19 ps clear, so the flow and
sign-off agree, and the padding went. That removed 742 port buffers. The
other classes gained 611, most of them on scan links, from the larger
repair margin and the chain links of the 55 spare flops. The margin covers
the step from estimated to extracted wires, 7 ps on the worst link. The
scan class is the largest and rests on real paths. Chains that follow the
clock tree's leaf clusters instead of horizontal bands might need fewer,
which was not tried and is left for a later power recovery, as is the
SRAM inputs' 50 ps hold.

4. Spare cells
==============

The flow placed 55 groups of 15 cells (825 cells) on a 19.33 um grid after
global placement, for 82,042 cells at that stage. The physical check found
every group complete, every gate input on its tie net and every gate and
tie cell dont_touch, and the spares make up 0.93% of the 88,469 cells of
the final layout. Their 55 flops are on the scan chains, which now hold
13,614 flops. Sign-off's structure, equivalence and rtl checks passed with
them, and needed no entry.

5. Freeze and phasor paths
==========================

The physical check timed the freeze replicas and the phasor registers on
the final layout with the layout tool's extraction. Every path is single
cycle. The table below gives the worst slack of each group.

=======================  =========  =========  =========  =========
Endpoints                Setup, SS  Hold, SS   Setup, FF  Hold, FF
=======================  =========  =========  =========  =========
Freeze clock enables     +142.3 ps  +228.3 ps  +389.3 ps  +119.1 ps
Freeze registers         +248.4 ps  +111.3 ps  +468.4 ps  +51.9 ps
Phasor registers         +410.7 ps  +60.8 ps   +559.3 ps  +20.0 ps
=======================  =========  =========  =========  =========

6. Own checks
=============

Every own check of ``make signoff`` passed: the floorplan check, the
physical check at the placed layout and at SS and FF (insertion 349.9 ps
at the latest SRAM clock pin, skew 38.0 ps over every sink), equivalence
(equivalent, 22 s), the scan trace and shift through all 16 chains, the
four-state reset simulation of the RTL and the final netlist, the one-lane
test, the bench's lost-beat case, the picture, and the hand-off views. The
hand-off check timed each mode and corner from the views alone and came
within 0.33 ps of sign-off, as the table below shows in ps, and failed on
the SDCs without the matrix ready's input delay. The LEF pin check passed
on 685 pins and failed on each of its three damaged LEFs.

=====  ======  =============  ================  ============  ===============
Mode   Corner  Setup, alone   Setup, sign-off   Hold, alone   Hold, sign-off
=====  ======  =============  ================  ============  ===============
func   SS      15.921         15.950            22.557        22.551
func   FF      139.544        139.562           7.820         7.823
shift  SS      659.730        659.715           22.557        22.551
shift  FF      1575.274       1575.606          7.820         7.823
=====  ======  =============  ================  ============  ===============

The notes of the sign-off run still say what it left out. Paths through the
SRAMs and their power and drop are estimates, because the macros have a
typical view only. The rtl check rests 1,384 of 42,901 compare points in
the lanes' Gram products on 20,000 random cycles. ASAP7 has no antenna
rules, and its LVS traces metal to the cells' pins without extracting
devices. The DRC deck ran on 100 of the die's 496 windows.
