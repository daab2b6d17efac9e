.. ============================================================================
.. 22-square-layouts.rst
.. The first layouts of the square derivative
.. ============================================================================

==================================================
Run 22: The First Layouts of the Square Derivative
==================================================

Run 22 lays release 1.3's synthesized netlist out in the square die of the
block specification, section 8.1, with the flow's square variant
(``FLOW_OUTLINE=square``), and judges the layouts at placement, global
route and after routing, then by a full sign-off run of layout 22a under
``olingo_sre_sq``. Every layout was built at 8 threads on the working tree
of the changes that commits 970b446 to 45c9bf1 then committed. The 2:1
layout was rebuilt after each change of a shared script and its final DEF
stayed ``37ded585...``, release 1.3's.

1. First build
==============

The first build stopped twice on the scan scripts, each time on an object
that the 2:1 layout had never produced.

- Timing-driven placement buffered ``scan_en`` with a clock inverter
  (``CKINVDCx16``), which the scan enable tree did not collect. It now
  walks through clock inverters too.
- Timing repair replaced the port buffer of ``scan_in[15]``, whose chain
  head lay 30 um north of its pin, by two inverters, so the restitch after
  the tree found no ``scan_head_15``. The restitch now removes such
  repeaters with the old links and places a new port buffer.

Layout 22a is the first complete build. Its placement is the first
attempt of the floorplan, not guided by regions, and
``doc/layout_sq_placed.png`` shows it. At placement the flow timed it at
+19.3 ps at SS with 714 ps, the scan flops, clock gates, 5% derate and
21 ps uncertainty, with ideal clocks. Global routing ended with one gcell
edge over the router's adjusted capacity by one track and none short of
real tracks (9,803 tracks over on the first routes), and detailed routing
with no violation.

2. Placement and congestion
===========================

``make report-band FLOW_OUTLINE=square`` gives the placed density by band
segment and channel segment. The table below gives its main lines for
layout 22a, with cell area over row area.

=================  ========  =========  =======  ==================================
Segment            Rows um2  Cells um2  Density  Largest units
=================  ========  =========  =======  ==================================
Band west of C0    677       188        27.8%    ingress, tracker
Mouth 0            1,549     704        45.4%    correlator, tracker, buffer
Band 0-1           2,772     1,428      51.5%    correlator, ingress, tracker
Mouth 1            1,597     505        31.6%    ingress, buffer, lanes
Band 1-2           2,772     1,002      36.1%    lanes, Gram, scorer
Mouth 2            1,597     957        59.9%    scorer, lanes, Gram
Band 2-3           2,772     1,762      63.6%    scorer, lanes, Gram
Mouth 3            1,597     636        39.8%    egress, lanes, Gram
Band east of C3    1,388     254        18.3%    egress
Channel 0, low     739       410        55.5%    buffer
Channel 0, high    1,428     696        48.7%    buffer
Channel 1, low     739       412        55.7%    lanes, buffer
Channels 2-3 low   739       304-341    41-46%   lanes, buffer
Channels 1-3 high  1,428     425-527    30-37%   buffer, lanes, ramp
=================  ========  =========  =======  ==================================

The occasion buffer put 1,738 of its 2,041 um2 in the channels and the
lanes 1,537 of their 2,846 um2, about 3,440 um2 of logic in the channels
with the ramp's 96 um2 and the rest, within the 2,500 to 4,000 um2 that
the plan assigns there. The units kept the plan's order along the band
(block specification, section 8.1). The densest segment is the band
between mouths 2 and 3, where the scorer, the Gram accumulator and the
lanes meet.

``make report-congestion FLOW_OUTLINE=square`` maps the global-route
guides, and ``22-congestion-sq.png`` beside this record is its map of
layout 22a (``build/flow_sq/congestion.png`` of run 23, which read the
same layout). The usage of the tracks, mean and 95th percentile per gcell, is
highest in the band between mouths 2 and 3 and in mouth 2 (M2 44 and
87%, M3 48 and 88%, M4 42 and 75%), where the read words of channels 2
and 3 run out to the lanes beside the scorer's logic. The channels carry
most on M3, each most beside its 256x64 (channel 1 low: M3 47 and 88%).
Mouth 1 and the band east of channel 3 are lightly used (M3 20 and 13%
mean). Over the macro row, where the buses cross on M5 to M7, M6 is used
11% on the mean and 44% at the 95th percentile, and M5 and M7 under 2%.
No region reached the router's capacity.

The phasor broadcast runs from the ramp generators (x 45 to 69 um and
channel 2) to the lanes' input registers (x 87 to 182 um and channels 1
to 3). Its registers have +397.7 ps of setup slack at SS and +24.9 ps of
hold at FF (own check), so the spread costs nothing at 714 ps. The SRAM
reads into the capture registers along the channels are not among the
worst 20 ps of endpoints.

3. Clock gate copies
====================

The square layout's tree is new, so the copies of the large clock gates by
region that the README has planned since release 1.1 were tried here as a
script, ``flow/clock_gate_copies.tcl``, run before the tree is built. It
copies each gate whose registers spread wider than a region, once per
region, with the same enable, test enable and clock, and moves the
region's registers to the copy.

====  ==============================================  ==========================================
No.   Change                                          Aimed at
====  ==============================================  ==========================================
22a   none: one gate a group, as in release 1.3       baseline of the square layout
22b   gates copied by region of at most 40 um         functional hold buffers between two gates
      (125 copies of 41 gates)
22c   the same at 60 um (62 copies of 35 gates)       the insertion that 22b added
22d   22c, with each SRAM clock buffer driven from    22c's skew, from SRAM clock pins clocked
      its leaf's own branch                           about 10 ps ahead of the registers
====  ==============================================  ==========================================

Hold buffers are ``make report-hold``'s, insertion and skew the own
check's at SS over registers, gates and SRAM clock pins, and slack the
layout tool's own extraction after routing (flow), since only 22a was
signed off.

========================  =========  =========  =========  =========
Item                      22a        22b        22c        22d
========================  =========  =========  =========  =========
Setup, SS, flow           +16.8 ps   +17.6 ps   +21.2 ps   +22.7 ps
Hold, FF, flow            +1.2 ps    +5.4 ps    +5.4 ps    -4.6 ps
Hold buffers              2,488      1,475      1,572      2,035
Functional                1,527      619        472        660
Scan shift                345        229        380        373
Port input                439        458        527        489
SRAM input                177        169        193        513
Latest clock pin, SS      289.3 ps   300.4 ps   290.4 ps   306.2 ps
Clock skew, SS            40.7 ps    48.2 ps    51.7 ps    60.7 ps
SLVT share                25.5%      25.0%      23.1%      20.8%
========================  =========  =========  =========  =========

The copies cut the functional hold buffers to a third (22c) or less, as
run 13 expected, and took the flow's FF hold slack from +1.2 ps to
+5.4 ps. They also cost skew: in 22c the latest register is clocked as in
22a, but the earliest SRAM clock pin (``u_bank_b3_low``) 9.9 ps earlier,
and 22b's copies, hung on the top tree as 125 more sinks, clocked the
latest register 11.1 ps later. 22d hung the SRAM clock buffers lower, and
the SRAMs then came up to 16 ps after the latest register, with 513 SRAM
input hold buffers against 193 in 22c and a hold miss. The copies were meant to be kept only if they cost neither
setup, skew nor insertion, so none was kept: ``CLOCK_GATE_COPIES`` stays
0, and the square layout is 22a. The script stays for a later tree whose
SRAM clock pins are balanced against the copies.

4. Sign-off of layout 22a
=========================

Run 22 proper is ``signoff run signoff/olingo_sre_sq.toml -j 8`` on layout
22a (final DEF SHA-256 ``613f1e43...``), without ``--record``. Every check
passed but ``record``, which failed because ``runs/signoff.csv`` had no
row for the new level yet, as expected of a first run: 28 checks passed,
with frozen, antenna, rebuilt, levels and faults not applicable. Run 23
repeats it with the row recorded. The table below compares the square
layout with release 1.3's 2:1 layout at 714 ps (run 20).

=================================  =======================  =======================
Item                               Run 20, 2:1 at 714 ps    Run 22, square (22a)
=================================  =======================  =======================
Setup, func, SS and FF             +57.7 ps, +154.9 ps      +27.6 ps, +138.2 ps
Hold, func, FF and SS              +7.8 ps, +22.0 ps        +7.0 ps, +22.4 ps
Setup, shift, SS                   +1,828.3 ps              +1,823.7 ps
Clock latency, skew (sign-off)     280.5 ps, 38.0 ps        251.5 ps, 35.3 ps
Insertion, skew, SS (own check)    322.9 ps, 44.9 ps        289.3 ps, 40.7 ps
Port register skew, func, SS       14.3 ps                  19.8 ps
SLVT share (own check)             29.9%                    25.5%
Standard-cell area                 11,654 um2               11,519 um2
Die                                300.24 x 150.12 um       212.76 x 212.76 um
Die area, starting utilization     45,072 um2, 62.2%        45,267 um2, 61.8%
Final utilization                  66.7%                    65.9%
IR drop, worst rail                0.63%                    0.44%
Power outside the SRAMs            53.04 mW                 51.79 mW
Power, workload                    152.94 mW                151.70 mW
Hold buffers, all                  2,896                    2,488
Router and deck DRC                0, 0                     0, 0
=================================  =======================  =======================

Run 20's hold buffers are counted on its 666 ps layout, and its setup
slack at 714 ps is that layout's; the square layout was built for 714 ps
and has 30 ps less. Its insertion is 33.6 ps shorter, as the plan
expected from the shorter distances to the farthest registers and SRAM
clock pins. The port registers spread 19.8 ps from the mean arrival
against 30 ps, more than in the 2:1 layout; the cause was not traced.

Not run here: the hand-off views, the scan shift and four-state
simulations, equivalence and the reports of ``make signoff-sq``, which run
23 adds.
