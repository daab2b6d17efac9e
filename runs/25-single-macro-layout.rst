.. ============================================================================
.. 25-single-macro-layout.rst
.. The single-macro derivative's first layout and sign-off run
.. ============================================================================

==================================================
Run 25: The Single-Macro Derivative's First Layout
==================================================

Run 25 is the first build of the single-macro derivative of the Olingo-SRE
Architecture Plan, section 15: release 1.3's RTL with the bank wrapper of
two 256x64 macros (``rtl/m64/sre_sram_256x128.sv``), synthesized and laid
out by the flow's single-macro variant (``FLOW_MEMORIES=m64``) in
``build/flow_m64`` at 8 threads, and signed off under ``olingo_sre_m64``.
It ran on the working tree of the changes that commits 07554cb to cab0c80
then committed; the later commits of the same session (9819119 to the
drop map) change the make targets, CI and reports, not the layout's
inputs. Layout 25a is that build; run 25 is its sign-off run,
``signoff run signoff/olingo_sre_m64.toml -j 8`` without ``--record``
(24 min 47 s).

Sign-off passed every check it ran (28) and failed only ``record``,
because ``runs/signoff.csv`` had no row of the new level yet; frozen,
antenna, rebuilt, levels and faults were not applicable. Run 25b,
``make signoff-m64 THREADS=8`` at commit 378c033 (24 min 26 s), kept the
same layout by the flow's stamps, ran the level's own checks again
(floorplan with its bad cases, physical, equivalence, shift and four-state
simulations) and gave SIGNOFF PASS with the same figures, recording the
level's row in ``runs/signoff.csv``; it then wrote and checked the
hand-off views in ``build/handoff_m64`` and the reports below.

1. Function
===========

``make function-m64`` (lock, design, bench, coverage, mutants on the
derivative's RTL and design file) passed in 3 min 13 s: the 11 bench runs
of the design file, among them the two random backpressure runs on both
egress streams, with 1,028 cycles per UE, coverage at 99.51% of lines and
99.32% of branches, and mutants at 96.7% over all and 95% in control
logic. As in the released levels, the mutant draw left two survivors
(``rtl/sre_ramp.sv:135`` and ``rtl/sre_ldl.sv:98``) and set two aside by
rule. The bench is locked, so no test was added for them.

The four-state runs (``make xprop``) passed on the RTL and on the final
netlist: no control output unknown after reset in the tests reset_start,
phases and reset, with the bench's scoreboards matched. The shift
simulation (``make scan-sim``) traced 16 chains holding all 14,134 scan
flops and shifted 1,784 cycles at 5.0 ns through every chain with
``scan_en`` high.

2. Synthesis
============

The derivative is synthesized by release 1.3's script and settings from
its own design file. Synthesis gave 65,378 cells and 27,115.1 um2 (its
own count, with macros at their Liberty area), against 65,057 and
27,056.3 um2 for the released design file in the same session; sign-off
counts 65,353 synthesized cells against run 20's 65,040. The table gives
the cells by unit (``flow/unit_report.tcl`` on each synthesized netlist).

=================  ============  ============  =======
Unit               Released RTL  Single-macro  Change
=================  ============  ============  =======
(top)              1,212         1,126         -86
Lanes (two)        21,158        21,452        +294
Correlator         8,000         8,090         +90
Gram accumulator   5,891         5,960         +69
Egress             3,496         3,517         +21
Occasion buffer    8,467         8,466         -1
LDL                7,877         7,843         -34
Scorer             1,832         1,793         -39
Tracker            2,100         2,117         +17
Other units        5,022         5,012         -10
Total              65,055        65,376        +321
=================  ============  ============  =======

The wrapper adds no logic of its own: both macros take the wrapper's
address, write enable and chip enable (``read | write``, as in the
released wrapper), and the occasion buffer, which holds the eight
wrappers, came out with one cell fewer and the same area. The 321 further cells lie in
units that the wrapper does not touch, chiefly the lanes; they are
synthesis's timing-driven choices, which moved with the changed netlist
(its estimate of the latest path moved within lane 1, from -215 ps to
-118 ps by ideal clocks before repair). The threshold mix at synthesis
was 20.4% LVT, 53.7% RVT and 25.9% SLVT (released: 20.9%, 54.1%, 25.0%).
Sign-off's equivalence check passed 6 of 6 items, and the flow's proof of
the final netlist against the derivative's own RTL (``make equivalence``)
ended EQUIVALENT.

3. Floorplan and placement
==========================

The die script gave the 2:1 die of release 1.3: cells 9,915.8 um2 and
macros 17,556.0 um2 give 548 rows, 300.24 x 150.12 um (45,072 um2) at
62.3% starting utilization. The macro plan put each stack's three 256x64
at 107.04, 64.56 and 22.08 um (bits 191:128, 127:64 and 63:0), 0.48 um
apart and 126.96 um tall, flush north, with the released field order,
orientations and 16.20 um channels; the south strip is 21.00 um (21.48 um
in the 2:1 layout). The floorplan check passed on the level's DEF (25
macros, all 3,475 SRAM pin centres on M4 tracks, every macro at its
planned place) and failed on each bad case: the 2:1 final DEF
(``macro_count``: 17 macros, 8 of them 256x128; the plan stops on it),
the two upper macros of B1 swapped (``macro_plan`` and the north flush)
and A2's middle macro 0.024 um high (``sram_pin_tracks``, 139 pins).

At placement (flow constraints, which hold the 666 ps period of the 2:1
layout, with scan flops, clock gates, 5% derate and the uncertainty in),
the worst setup slack at SS was +18.8 ps. The placed density by channel
segment (``make report-band``) is given below against the 2:1 layout
of run 20 (rebuilt in this session), with the derivative's channels split
beside the three macros of each stack.

==============  ==================  ===================
Segment         2:1 (low, high)     Single-macro (low,
                                    middle, high)
==============  ==================  ===================
Channel 0       68.6%, 65.4%        68.8%, 64.8%, 61.5%
Channel 1       46.5%, 32.0%        24.6%, 44.8%, 11.2%
Channel 2       52.2%, 43.6%        49.7%, 44.2%, 40.8%
Channel 3       51.0%, 47.9%        61.1%, 46.8%, 43.7%
West column     57.8%               56.3%
East region     48.6%               49.5%
==============  ==================  ===================

Channel 0, beside the state memory and A0, stays the densest, with the
occasion buffer's bank multiplexers; the added address and enable pins of
the middle macros did not raise it. ``doc/layout_m64_placed.png`` is the
placed picture of this first attempt.

4. Global route and routing
===========================

Global routing ended with 2 tracks over on 2 gcell edges and no edge short of
tracks (the first routes: 13,550 tracks on 11,476 edges, against 20,051 on
14,178 in the 2:1 layout). The congestion map (``make report-congestion``)
gave the channels M3 usage of 23% to 42% mean and 69% to 88% at the 95th
percentile, the same as the 2:1 layout's busiest, and the detailed router
ended with 0 violations, so the three read groups and three control groups
of every stack were reached. The hold buffers at SRAM inputs rose from 224
to 325, for the 80 added address and enable inputs; the bank write data
and the read data keep their pin counts.

5. Figures
==========

The table gives the derivative's figures against run 20, the 2:1 layout
signed off at 714 ps. Sign-off figures are run 25's; "own" figures are the
project's checks on layout 25a.

=====================================  ==========================  =============================  =============================
Item                                   Limit                       Run 20 (2:1, 714 ps)           Run 25 (single-macro)
=====================================  ==========================  =============================  =============================
Setup, func, SS and FF                 714 ps, 21 ps unc., 5%      +57.7 ps, +154.9 ps            +66.7 ps, +160.5 ps
Hold, func, FF and SS                  8 ps uncertainty            +7.8 ps, +22.0 ps              +6.5 ps, +22.6 ps
Setup, shift, SS; hold, shift, FF      5.0 ns, scan_en live        +1,828.3 ps; +7.8 ps           +1,810.1 ps; +6.5 ps
Worst input path: ingress, matrix,     285, 390, 355, 357 ps       +107.5, +57.7, +65.6,          +128.5, +66.8, +74.3,
report, reset                                                      +119.5 ps                      +85.2 ps
Worst output path: ingress, matrix,    285, 390, 355 ps            see run 20                     +173.0, +113.4, +123.9 ps
report
Freeze enables, phasor registers       single cycle                +167.0 / +418.3 ps setup,      +161.5 / +448.8 ps setup,
(sign-off, func)                                                   +83.9 / +18.5 ps hold          +61.1 / +24.3 ps hold
Clock insertion, skew, SS (own)        380 ps, 60 ps               322.9 ps, 44.9 ps              325.6 ps, 53.4 ps
SRAM clock pins, SS (own)              in the skew                 278.1 to 315.5 ps              272.2 to 313.7 ps
Clock latency, skew (sign-off)         none                        280.5 ps, 38.0 ps              273.4 ps, 45.4 ps
Port registers from the mean, func SS  within 30 ps                14.3 ps                        18.9 ps
SLVT share (own check)                 at most 32%                 29.9%                          27.6%
Scan enable tree, SS                   at most 500 ps              440.0 ps, 785 cells            454.5 ps, 785 cells
Static IR drop, worst rail             3%                          0.63%                          0.70%
SRAM power, power outside the SRAMs    58.1 mW outside             99.89 mW; 53.04 of 152.94 mW   135.09 mW; 52.49 of 187.59 mW
Die, utilization                       46,600 um2, 2:1, 62%        45,072 um2, 62.2%, 66.7%       45,072 um2, 62.3%, 66.5%
Synthesized cells, cell area           about 82,000 cells          65,040, 11,654 um2             65,353, 11,591 um2
Placed cells                           none                        75,116                         73,820
Hold buffers: scan, SRAM input, port,  scan at most 1,993          422, 224, 563, 1,687           353, 325, 700, 1,156
functional (total)                                                 (2,896)                        (2,534)
Spare cells                            about 1%                    720 in 48 groups, 0.96%        705 in 47 groups, 0.96%
Router and deck DRC                    none                        0 and 0                        0 and 0
Global-route overflow                  none                        0 edges short                  0 edges short
Hand-off views                         timed alone as at sign-off  within 0.18 ps                 within 0.07 ps
=====================================  ==========================  =============================  =============================

The 2:1 figures of the port and freeze and phasor rows are read from the
SS and FF endpoint tables of release 1.4's sign-off run of the 2:1 layout,
which is run 20's layout (final DEF ``37ded585...``); the freeze and
phasor figures are ``make report-key-endpoints``. The five worst setup endpoints at SS in sign-off:

===========  ==========================================  ==========================================
Slack (ps)   Endpoint                                    Start
===========  ==========================================  ==========================================
+66.7        ``u_tracker.correction[13]`` D              ``u_ingress.end_gain[1]``
+66.8        ``u_egress.m_axis_mat_tdata[133]`` D        ``m_axis_mat_tready``
+67.1        ``u_egress.m_axis_mat_tdata[196]`` D        ``m_axis_mat_tready``
+67.4        ``u_egress.m_axis_mat_tdata[213]`` D        ``m_axis_mat_tready``
+67.5        ``gen_lane[1].u_lane.i_sin[1][20]`` D       ``gen_lane[1].u_lane.input_sample[26]``
===========  ==========================================  ==========================================

The SRAM clock pins, hung on the register tree as in release 1.3, spread
over 41.5 ps at SS (37.4 ps in the 2:1 layout): the state memory is the
earliest sink at 272.2 ps, and the widest skew, 53.4 ps, runs from it to
the egress freeze register. That is within the 60 ps limit with 6.6 ps to
spare, the least margin of the derivative's own figures besides hold.

6. Static drop over the field
=============================

Sign-off's drop analysis takes each macro's Liberty power plus 1.5 mW:
135.09 mW for the 25 macros (the plan's estimate was 134.9 mW), against
99.89 mW for the 17 of the 2:1 layout. ``make report-drop`` reads its
per-pin voltages by region (``runs/25-drop-m64.png`` is the map, white at
no drop to red at 4.88 mV, macros outlined):

================  =======  ==================  ==================
Region            Pins     VDD worst, mean     VSS worst, mean
================  =======  ==================  ==================
SRAM supply pins  25       2.00, 1.85 mV       1.95, 1.84 mV
Macro field       49,827   4.69, 0.57 mV       4.88, 0.60 mV
South strip       18,780   1.36, 0.16 mV       1.30, 0.17 mV
West column       30,240   2.05, 0.55 mV       1.94, 0.60 mV
East region       72,044   2.49, 0.36 mV       2.42, 0.41 mV
================  =======  ==================  ==================

The worst drop, 4.88 mV (0.70%) on VSS, lies in channel 2 beside the
lanes' cells at (150.5, 48.1) um, not at a macro: the macros' own pins
read at most 2.00 mV. The 2:1 layout's worst, read the same way from
release 1.4's sign-off run, is 4.40 mV (0.63%) in the same field. The
drop stays far within 3%, as the plan expected (about 0.8%).
