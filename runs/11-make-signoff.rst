.. ============================================================================
.. 11-make-signoff.rst
.. Make signoff of the clock-gated design
.. ============================================================================

======================================
Run 11: Make Signoff with Clock Gating
======================================

``make signoff THREADS=8`` ran once, as one job, in the working tree of
commit d06e1ba. Synthesis was kept, since its inputs equalled those of
layout 10e, and every stage from the floorplan on was rebuilt because a
comment in the layout settings had changed. The job took 23 minutes
13 seconds, and GNU time gave 8.6 GB as the largest resident set of any one
process. It ended in SIGNOFF PASS, with the lock compared, and every own
check passed. The verdict lines are below::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  placement    4 of 4 items passed, 39 s
    PASS  size         2 of 2 items passed, 45 s
    PASS  structure    7 of 7 items passed, 55 s
    PASS  grid         7 of 7 items passed, 58 s
    PASS  design       14 of 14 items passed, 70 s
    PASS  crossings    4 of 4 items passed, 194 s
    PASS  equiv        6 of 6 items passed, 202 s
    PASS  bench        13 of 13 items passed, 214 s
    PASS  macros       11 of 11 items passed, 238 s
    PASS  parasitics   3 of 3 items passed, 241 s
    PASS  electrical   13 of 13 items passed, 242 s
    PASS  slack        36 of 36 items passed, 251 s
    PASS  corners      11 of 11 items passed, 258 s
    PASS  coverage     3 of 3 items passed, 258 s
    PASS  lvs          7 of 7 items passed, 327 s
    PASS  power        3 of 3 items passed, 589 s
    PASS  ir           2 of 2 items passed, 800 s
    PASS  exceptions   3 of 3 items passed, 801 s
    PASS  constrained  19 of 19 items passed, 802 s
    PASS  clocks       10 of 10 items passed, 802 s
    PASS  sdc          20 of 20 items passed, 802 s
    PASS  routing      5 of 5 items passed, 819 s
    PASS  gatesim      20 of 20 items passed, 869 s
    PASS  rtl          7 of 7 items passed, 1079 s
    PASS  drc          3 of 3 items passed, 1118 s
    PASS  mutants      2 of 2 items passed, 1162 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS olingo_sre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goal on the power outside the macros was added to the configuration
after this run started, so its goals check judged the two earlier goals
only. The release run judges all three.

1. Changes since release 1.0
============================

The RTL gates the clock of every register group of eight or more bits that
shares an enable (block specification, section 6.1), the chains are
restitched by clock leaf after the tree, ``scan_en`` has a planned buffer
tree, the SRAM clock buffers hang one level higher, and the repair margins
are 13 ps for hold and 10 ps for setup (sections 10 and 11). The table
below compares the main figures with run 09, whose layout is that of run 08.

==================================  ==================  ==================
Figure                              Run 09, 2885af2     Run 11, d06e1ba
==================================  ==================  ==================
Setup slack, func, SS / FF          +16.0 / +139.6 ps   +26.0 / +138.5 ps
Hold slack, func, SS / FF           +22.6 / +7.8 ps     +21.7 / +12.5 ps
Setup slack, shift, SS              +659.7 ps           +1,740.7 ps
Scan enable, pin to farthest, SS    1.56 ns, 22 deep    489.7 ps, 8 deep
Scan enable tree cells              1,032               756
Clock mean arrival, SS              303.3 ps            317.5 ps
Latest clock pin, SS (own check)    349.9 ps            365.9 ps
Clock skew, sign-off / own check    30.3 / 38.0 ps      45.1 / 55.4 ps
Port register skew, SS              18.5 ps             27.2 ps
Clock slew, TT                      29.2 ps             32.4 ps
IR drop                             0.60%               0.55%
Power (workload)                    164.5 mW            149.9 mW
Power outside the macros            64.6 mW             50.0 mW
Synthesized cells                   76,008              64,327
Placed cells                        88,542              73,763
Registers behind a clock gate       6,917 (51%)         11,912 (88%)
Clock gates                         10                  93
Hold buffers                        5,474               3,313
Repair buffers (repair's names)     6,701               4,244
Die area (goal 46,600 um2)          46,378 um2          45,072 um2
Utilization                         66.6%               66.0%
SLVT share (at most 32%)            17.5%               24.0%
Lines, branches covered             99.50%, 99.38%      99.50%, 99.31%
Mutants caught                      93% of 30,          97% of 30,
                                    90% of 20           95% of 20
cycles_per_ue                       1,028               1,028
==================================  ==================  ==================

The registers behind a gate are counted from synthesis's register record.
Release 1.0 had 8,593 registers with a recirculating multiplexer, and
release 1.1 has 849, of which 256 are the parser's restart flags and 385 the
egress output registers. Branch coverage fell by 0.07 points, because the
gated registers lost the enable branches of their multiplexers: the same
three branches stay uncovered (a ``default`` in the LDL and in the tracker,
and the positive clamp of the scorer), of 437 branches against 485. The
bench is locked, so no test was added, and the item is listed as weak.

2. Power by class
=================

``make power-breakdown`` on the sign-off run gave the table below
(``power_release_1_1.txt`` holds it with the table by unit). The macro
class holds the 33.5 mW that the requirements add for the 17 macros.

=================  ===================  ===================
Class              Run 09, mW (cells)   Run 11, mW (cells)
=================  ===================  ===================
Macros             99.90 (17)           99.90 (17)
Clock gates        0.03 (10)            0.10 (93)
Clock tree         11.95 (537)          7.65 (764)
Scan enable tree   0.00 (1,032)         0.00 (756)
Registers          28.32 (13,614)       18.27 (13,606)
Hold buffers       1.69 (5,467)         1.08 (3,313)
Repair buffers     7.19 (6,295)         6.57 (4,861)
Other logic        15.37 (61,587)       16.31 (50,370)
Outside macros     64.56                49.97
=================  ===================  ===================

The registers lost 10.1 mW and the clock tree 4.3 mW. The clock tree has
more buffers, below the 93 gates, but most of them toggle only while their
gate is open. The other logic gained 0.9 mW although it lost the
multiplexers. Its SLVT share rose from 17.5% to 24.0%, which was not traced
further.

3. Worst paths
==============

``make report-paths`` timed the final layout on sign-off's parasitics. The
five worst functional setup paths at SS are in the table below.

======  =====  ====================================  ====================================
Slack   Depth  Start                                 End
======  =====  ====================================  ====================================
+25.1   8      port ``m_axis_rpt_tready``            ``u_egress.m_axis_rpt_tdata[57]``
+25.8   16     ``u_ingress.fill_word[114]``          ``u_correlator.term_q[4][7]``
+26.1   8      port ``m_axis_rpt_tready``            ``u_egress.m_axis_rpt_tdata[8]``
+26.2   8      port ``m_axis_rpt_tready``            ``u_egress.m_axis_rpt_tdata[7]``
+26.7   9      port ``m_axis_rpt_tready``            ``u_egress.m_axis_rpt_tdata[6]``
======  =====  ====================================  ====================================

The report ready pin and its 128 multiplexer selects now lead, and the
scorer's logarithm, the worst in release 1.0, is no longer among the five.
The worst hold path at FF is a direct scan link, at +12.5 ps. In the shift
mode the worst setup path is ``scan_en`` to a clock gate of the ramp
generator, 8 cells deep, at +1,733.7 ps, and the worst ``scan_en`` hold is
+156.9 ps at FF.

4. Hold and repair buffers
==========================

``make report-hold`` gave 802 buffers on scan links, 257 at SRAM inputs,
731 at port inputs and 1,523 on other paths, 3,313 in all (4.5% of the
cells), against 3,986, 393, 625 and 470 in run 09. ``make report-hold-step``
found the step from the estimate to the extraction at most 7.5 ps at the 557
endpoints within 5 ps above the 13 ps margin, and the least extracted slack
8.5 ps, at an SRAM address pin, against the layout SDC's 12 ps there.

The buffers that repair named (``rebuffer``, ``split`` and ``load_slew``)
were traced back to the net that they serve. In run 09 there were 6,701,
1,013 of them on ``scan_en``. Of the rest, 3,008 served 686 nets of 24 or
more loads, most of them the enables of recirculating multiplexers and the
wide selects of the data paths, 1,135 served 444 nets that span more than
80 um, mostly across the macro field, and 1,545 served short nets for
timing. In run 11 the planned tree replaced the ``scan_en`` chain, and
clock gating removed most enable fan-outs: 2,046 buffers serve 616 nets of
24 or more loads, 958 serve 376 long nets and 1,240 serve 1,055 short
ones, 4,244 in all. The largest remaining fan-outs are the LDL's source
select (959 loads, 40 buffers) and the occasion buffer's load strobe (780
loads over 297 um, 35 buffers). Both are data-path selects, and the long
nets carry the occasion buffer's controls to all eight bank columns of the
field. Neither the floorplan nor the placement can shorten them, so they
were left.

5. Freeze and phasor paths
==========================

The physical check timed the freeze replicas and the phasor registers on
the final layout. Every path is single cycle, with no exception. The freeze
now feeds 53 gate enables, joined with the groups' own enables.

=======================  =========  =========  =========  =========
Endpoints                Setup, SS  Hold, SS   Setup, FF  Hold, FF
=======================  =========  =========  =========  =========
Freeze clock enables     +195.9 ps  +134.5 ps  +438.4 ps  +60.1 ps
Freeze registers         +233.8 ps  +171.9 ps  +472.5 ps  +76.3 ps
Phasor registers         +378.9 ps  +103.6 ps  +558.3 ps  +30.4 ps
=======================  =========  =========  =========  =========

6. Own checks and hand-off
==========================

The floorplan check (die 300.24 x 150.12 um, 16 chains of 850 to 851
flops, 13,699 pins on the ``scan_en`` tree), the physical check (insertion
365.9 ps at a register, skew 55.4 ps over every sink, SRAMs 310.5 to
346.4 ps, 47 spare groups of 15 cells), equivalence (equivalent, 21 s), the
scan trace and shift through all 16 chains, the four-state reset
simulation of the RTL and the final netlist, the one-lane test, the bench's
lost-beat case and the picture all passed. The hand-off check timed each
mode and corner from the views alone and came within 0.12 ps of sign-off,
and its bad case and the three bad LEFs failed as they must.

Not checked: the clock skew between gated branches was judged only by the
limits, not traced per gate, and the growth of the functional hold buffers
from 470 to 1,523 was not traced to its paths.
