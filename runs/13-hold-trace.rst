.. ============================================================================
.. 13-hold-trace.rst
.. Functional hold buffers of release 1.1 traced to their clock branches
.. ============================================================================

=================================================
Run 13: Functional hold buffers of release 1.1
=================================================

Release 1.1 carries 1,523 functional hold buffers, against 470 in release
1.0. ``make report-hold-trace`` traced them on the released layout of run
12, as commit c54bcd4 rebuilds it (final DEF sha256 b3b94a3c), with the
scripts of commit 11a2624. The parasitics came from a sign-off run on that
DEF that made its parasitics alone, in 7 minutes 29 seconds. The make
targets ran with ``-o final`` and with ``FLOW_BUILD`` set to a folder whose
``orfs`` and ``final`` entries link to the released layout's build folder,
so that nothing was rebuilt or written there. No layout, flow stage,
constraint or RTL was changed. The commands were the following::

    signoff run signoff/olingo_sre.toml -j 4 --only parasitics --out build/review/signoff
    make -o final report-hold-trace FLOW_BUILD=$PWD/build/review/flow FLOW_THREADS=4 \
        FLOW_PATHS_SPEF=$PWD/build/review/signoff/parasitics

1. Method
=========

The trace takes the buffers that ``make report-hold`` classes as functional
and joins them into chains, each starting at a buffer that no other
functional buffer drives. It times the worst FF hold path through the first
buffer of each chain in the layout tool's timer, with the flow's constraints
and propagated clocks, and gives each end of that path its clock branch: the
clock gate above its clock pin, or free for the ungated tree. The hold skew
is the capture clock's late arrival less the launch clock's early one, with
the reconvergence credit, as the hold check takes them. The tree skew takes
both arrivals early, and the rest of the hold skew is the spread between
early and late delays, derate included, on the part of the two clock paths
that they do not share. A port launches at the clock arrival of its
reference register. A buffer that the clock tree stage's layout lacks was
added by the repair after global routing. All figures below are at FF on the
sign-off parasitics unless a line says otherwise.

The table below gives the hold buffers by class in both releases (``make
report-hold``, runs 09 and 11, repeated in this run).

==============  ===========  ===========
Class           Release 1.0  Release 1.1
==============  ===========  ===========
Scan shift      3,986        802
SRAM input      393          257
Port input      625          731
Functional      470          1,523
==============  ===========  ===========

2. Chains by clock branch
=========================

The table below gives the chains and buffers of each class, with the chains
counted again by the hold slack that they would keep without their buffers
(the slack less the padding), against the 13 ps hold margin of repair.

================  ======  =======  =============  =======  ==========  ========
Class             Chains  Buffers  Added after    Below 0  0 to 13 ps  Above
                                   global route                        13 ps
================  ======  =======  =============  =======  ==========  ========
Free to free      29      36       20             5        19          5
Free to gated     40      42       14             1        36          3
Gated to free     73      112      29             31       16          26
One gate          0       0        0              0        0           0
Two gates         832     1,003    904            4        386         442
Port to free      96      98       95             1        3           92
Port to gated     139     232      95             139      0           0
Total             1,209   1,523    1,157          181      460         568
================  ======  =======  =============  =======  ==========  ========

The medians of each class, in ps, are given in the table below.

================  =========  =========  ======  ============  =======  =====
Class             Hold skew  Tree skew  Spread  Shared cells  Padding  Slack
================  =========  =========  ======  ============  =======  =====
Free to free      +5.4       -2.4       +7.8    5             20.2     +28.4
Free to gated     +8.7       -5.3       +13.9   4             14.2     +24.3
Gated to free     +6.5       -0.2       +6.6    5             27.1     +33.0
Two gates         +24.3      +4.9       +19.4   2             18.9     +35.6
Port to free      +26.0      -2.5       +28.1   0             11.6     +34.4
Port to gated     +19.2      -9.1       +28.4   0             63.3     +44.0
================  =========  =========  ======  ============  =======  =====

The buffers (and chains) by the unit of the capturing pin are given in the
table below. The middle column holds the three classes with the free tree at
one end or both.

====================  ===========  ==============  ==========  =======
Unit                  Two gates    With free tree  From ports  Buffers
====================  ===========  ==============  ==========  =======
gen_lane[0].u_lane    137 (125)    0               0           137
gen_lane[1].u_lane    147 (113)    0               0           147
u_correlator          0            39 (39)         0           39
u_egress              22 (22)      22 (22)         95 (95)     139
u_gram_acc            85 (76)      0               0           85
u_ingress             34 (31)      5 (3)           232 (139)   271
u_ldl                 16 (16)      0               0           16
u_obuf                409 (321)    37 (30)         0           446
u_ramp                74 (51)      0               0           74
u_reset               0            0               3 (1)       3
u_scorer              54 (52)      0               0           54
u_tracker             25 (25)      87 (48)         0           112
Total                 1,003 (832)  190 (142)       330 (235)   1,523
====================  ===========  ==============  ==========  =======

The gate pairs with the most buffers between them are given in the table
below, each gate by its instance less ``.u_cell``.

========================================  ======================================  =======  ======  =========
Launch gate                               Capture gate                            Buffers  Chains  Hold skew
========================================  ======================================  =======  ======  =========
``u_obuf.gen_capture[2].u_capture_gate``  ``u_obuf.u_clock_gate``                 222      147     +23.8
``u_obuf.gen_capture[1].u_capture_gate``  ``u_obuf.u_clock_gate``                 90       87      +13.0
``u_tracker.u_record_gate``               ``u_obuf.gen_record[1].u_record_gate``  78       68      +27.9
``u_ramp.u_subband_gate``                 ``gen_lane[1].u_lane.u_clock_gate``     77       59      +25.8
``u_obuf.u_ue_record_gate``               ``u_ramp.u_slope_gate``                 72       49      +27.0
``u_obuf.u_clock_gate``                   ``gen_lane[0].u_lane.u_clock_gate``     71       67      +23.9
``u_obuf.u_clock_gate``                   ``gen_lane[1].u_lane.u_clock_gate``     70       54      +25.1
``u_ramp.u_subband_gate``                 ``gen_lane[0].u_lane.u_clock_gate``     66       58      +28.9
========================================  ======================================  =======  ======  =========

Some lines of the report follow. Levels count the tree cells from the clock
port, the gate included::

    Clock: 1711 free registers and SRAMs, early arrival at FF 184.4 ps mean, 165.8 to 196.3 ps
    Clock: 11912 gated registers behind 93 gates, early arrival at FF 182.3 ps mean, 166.7 to 191.0 ps
    SAMPLE gated->gated other: hold15438, 3 buffers, 1 endpoints from 1 starts, slack +39.1 ps,
        hold skew +34.6 ps, tree skew +16.0 ps, 3 cells shared, padding 38.4 ps
        launch  u_obuf.lane_sample[0][0][12]$_DFF_P_/QN, u_obuf.u_clock_gate.u_cell, level 7,
                leaf clkbuf_leaf_8_u_obuf__05677_, 171.6 ps
        capture gen_lane[0].u_lane.input_sample[12]$_DFF_P_/D, gen_lane[0].u_lane.u_clock_gate.u_cell,
                level 7, leaf clkbuf_leaf_11_gen_lane_0__u_lane__00503_, 187.7 ps
    Hold trace: 1523 functional buffers in 1209 timed chains, 0 in 0 untimed chains

The same script was run by hand on the layout after global routing
(``5_1_grt.odb``), in one layout session each, with ``set spef {}``, ``set
estimate global_routing`` or ``set estimate placement``, ``set earlier`` to
the list that the make target wrote and ``set margin 13``. For the chains
between two gates the global-route estimate gave a median hold skew of
+29.0 ps (tree skew +7.3 ps) and the placement estimate +23.3 ps (+3.5 ps).
Without their buffers 377 and 575 of the 832 chains would stay above the
margin under the two estimates.

3. Cause
========

The gated branches are not late or early against the free tree. The gated
registers as a whole are clocked 2.1 ps ahead of the free ones, and the 154
buffers between gated and free registers see a median tree skew of -5.3 ps
and -0.2 ps.

Two thirds of the buffers (1,003 in 832 chains) pad short transfers between
registers of two different gates, and none pad a transfer within one gate.
Most of them run from the output buffer's capture words into its held and
sample registers, from those samples and the ramp's phasor into the lanes'
input registers, and between the records of the tracker, the output buffer
and the ramp. Each gate hangs from a leaf of the top tree, at level 4 to 8
(75 of the 93 at level 6 or 7), and the tree builder balances a subtree of
two or three levels below it over the whole of its group. The clock paths of
two such registers therefore share only the root buffer and one or two
branch buffers, and run apart for 80 to 100 ps at FF. The spread between
early and late delays on that unshared part costs 19.4 ps (median) that the
reconvergence credit does not give back, and the tree's own skew adds
4.9 ps. Registers of the free tree share five cells and see 7.8 ps. For the
sample chain of section 2, a session that read the final layout, the flow's
constraints and the sign-off FF parasitics and then set the derate to 1.0
cut the spread from 18.6 ps to 7.0 ps, so the 5% derate of the constraints
makes up about two thirds of it. With the 8 ps hold uncertainty and the
13 ps repair margin, a transfer between two gates needs about 50 ps of data
delay, which a flop's clock-to-output (35 ps) and one gate do not give.
Release 1.0 had 6,917 registers behind 10 gates, so fewer of its transfers
could run between two gates.

Most of this padding came late and is more than sign-off needs. 904 of the
1,003 buffers were added by the repair after global routing, whose estimate
put the hold skew of these paths 4.7 ps above the extraction. Each buffer
adds 11 to 16 ps, so a path a few picoseconds below the margin gets that
much at once, and the median chain ends at +35.6 ps. Counted by the slack
less the padding, 442 of the 832 chains would keep the 13 ps margin at
sign-off without their buffers, 386 would fall between 0 and 13 ps and 4 would
miss hold. The global-route estimate on the layout after that repair still
puts 377 of them above the margin, so the estimate alone does not explain
the repair's choice.

The 330 buffers on paths from ports belong to the port budgets, not to the
gating. The ingress data into the two slot registers take 232 of them, four
to a path, and every one of those paths would miss hold without them,
because the inputs' minimum delay is 0 at a reference register near the mean
arrival. The report ready port takes 95 into the egress output registers.
``make report-hold`` counts as port input only the chains that the port's
own buffer drives, so these paths are counted as functional.

4. Planned fix
==============

For the next base-layer release the following changes are planned, in this
order.

1. The large gates are copied by region, so that each copy hangs near the
   leaves of the tree beside the registers that it clocks. The layout tool's
   tree builder offers such copies, which the equivalence check must then
   prove. Registers of two gates that trade data side by side would then
   share the tree down to their leaf level, as free registers do, and the
   unshared spread would fall toward the free tree's 7.8 ps. The gates to
   copy first are those of the output buffer (``u_obuf.u_clock_gate`` and
   its capture and record gates), the two lanes' gates and the ramp's
   subband and slope gates, which meet the eight largest gate pairs of
   section 2. The layout must show the hold buffers and setup slack between
   gates before and after, and the equivalence check, the scan enable tree
   (every copy's scan enable pin on it) and the power of the gates must be
   checked again. The setup margin of 10 ps, which covers the same skew, is
   then derived anew.
2. The hold margin of the repair after global routing is derived from
   the step of its own estimate to the extraction, as the block
   specification, section 11, does for the placement estimate.

A balance of the gated branches against the free tree, or a latency target
on gated branches, would not remove these buffers, because the tree skew
between branches is small and the padding follows the unshared spread.

5. Report checks
================

The hold step and the scan enable report gave the figures of run 11 on these
parasitics: a largest step of 7.5 ps at the 557 endpoints within 5 ps above
the margin, and 489.7 ps, 756 cells and 13,699 pins for the scan enable
tree. The committed scripts of both had passed a bad input. The hold step
passed a copy of the estimate less one of its 42,894 endpoints, and the scan
enable report gave 489.7 ps with a pin and with a leaf buffer cut off the
tree and with a leaf net missing from the parasitics. Both were fixed, and
their bad cases, ``make report-hold-step-bad`` (in ``make ci``) and ``make
report-scan-enable-bad`` (in ``make signoff``), failed on every fault, as
they must::

    FAIL missing.slacks lacks 1 of the 42894 endpoints in estimate.slacks, such as u_ingress.slot_0_beat[137]$_DFF_P_/SE
    Error: repeater.tcl, 5 scan enable report: 20 scan enable pins are off the scan_en tree, such as u_ingress.slot_0_beat\[19\]$_DFF_P_/SE
    Error: parasitics.tcl, 5 scan enable report: 1 nets of the scan_en tree have no parasitics, such as the net of scan_enable_buffer_0_0/Y

6. Not checked
==============

The layout of release 1.0 was not traced, so its 470 buffers are not
classed in the same way. The trace times hold at FF alone. The slack
without the buffers is the slack less the padding, which leaves out the
load that the first buffer takes off its driver. Why the repair after
global routing padded chains that its own estimate puts above the margin
was not traced. No layout with copied gates was built, so the gain of the
planned fix is not measured. The sign-off run made its parasitics alone.
The final DEF was not compared byte for byte with that of run 12, and the
match rests on the equal figures of ``make report-hold``,
``report-hold-step`` and ``report-scan-enable``. ``make ci`` and ``make
signoff`` were not run with the new targets in them.
