.. ============================================================================
.. 28-release-1-6.rst
.. Release 1.6 from a clean checkout, at all four levels
.. ============================================================================

=========================================
Run 28: Release 1.6 at All Four Levels
=========================================

Run 28 signs off release 1.6 from a clean clone beside the locked limits,
with an empty build folder and an empty home folder, every command run as
``env -i PATH=... HOME=... PYTHONHASHSEED=57`` at 8 threads. It ran in
these steps.

1. ``make release THREADS=8`` on a clone of 1ee67db (10:25 to 13:20). It
   passed ``check-synth-like``, rebuilt the 2:1 layout and ran its own
   checks, signed off ``olingo_sre`` and ``olingo_sre_1g5`` with their
   figures recorded (SIGNOFF PASS, 28 checks each) and wrote the 2:1
   hand-off views and reports. It then rebuilt the square layout, ran its
   own checks and its DEF comparisons, and stopped at the square level's
   recorded sign-off run, which failed one item (section 2). The make took
   2 h 55 min 11 s, and its largest process held 9.0 GB.
2. Beside it, in the same clone: the runs with the release bars of
   ``olingo_sre`` and ``olingo_sre_1g5`` (from 11:48, once both recorded
   runs had passed), and ``make signoff-m64 THREADS=8`` (from 12:40): the
   single-macro layout, its own checks and DEF comparison, its recorded
   sign-off run (SIGNOFF PASS, 28 checks) and its hand-off views and
   reports. While three sign-off runs would have shared the machine's
   47 GB, the square level's recorded run was held stopped (12:10 to
   12:37).
3. After the square failure: e568fe1, which lists the unpaired register
   for the square level, was pulled into the clone (it changes
   ``signoff/olingo_sre_sq.toml`` alone, which no other level includes).
   ``make signoff-sq-reports`` wrote the square hand-off views and reports
   from the recorded run's parasitics, the square and single-macro runs
   with the release bars followed, and ``make report-key-endpoints
   report-key-endpoints-bad`` read all four recorded runs.

The runs with the release bars are the commands that ``make release``
runs last, with the same out folders.

1. Verdicts
===========

================  ======================================  ===============================
Level             Sign-off run (recorded)                 Release run
================  ======================================  ===============================
olingo_sre        SIGNOFF PASS, 28 checks                 SIGNOFF PASS, 29 checks
olingo_sre_1g5    SIGNOFF PASS, 28 checks                 SIGNOFF PASS, 29 checks
olingo_sre_sq     SIGNOFF FAIL, 27 checks, rtl failed     SIGNOFF PASS, 29 checks (e568fe1)
olingo_sre_m64    SIGNOFF PASS, 28 checks                 SIGNOFF PASS, 29 checks
================  ======================================  ===============================

In every run frozen, antenna, rebuilt, levels and faults were not
applicable; the release runs add the record check. The goals check of
each level passed its die aspect goal.

The final DEFs rebuilt to the digests that the Makefile holds: the 2:1
layout to ``bceef51f...`` (``check-wide-def``), the square layout to
``f6d072c2...`` (``check-square-def``) and the single-macro layout to
``8a5a1c93...`` (``check-m64-def``), and each bad case told another
layout's DEF apart. Every own check passed: the floorplan check of each
layout with its bad cases, the physical check, equivalence of each final
netlist against its RTL (EQUIVALENT) with the bad case, the shift
simulation of all 16 chains and the four-state runs of each layout, the
one-lane test and the bench bad case, the case comparison, the hand-off
checks of each layout with their bad cases, the scan enable report and its
bad case, the hold step report, the key endpoint report and the drop map
with their bad cases, and the power breakdowns.

2. The square level's rtl item
==============================

The recorded square run failed its rtl check's registers item: "32 of
14119 registers' next states differ from the RTL", all of them
``u_scorer.score[2]`` and ``score[3]``, with one register of the final
netlist (``u_scorer.log_pivot[2][12]``) and one of the RTL
(``u_scorer.log_pivot[25]``, the same bit) left without a partner; the
check's note says every difference comes through them. The same
synthesized netlist is paired in full by the 2:1 levels' rtl check, the
square run's equiv check proved the square final netlist equal to it
(6 of 6), and ``make equivalence FLOW_OUTLINE=square`` proved the square
final netlist equal to the RTL (EQUIVALENT) in step 1. Commit e568fe1
lists ``u_scorer.log_pivot`` under ``[[retimed]]`` for the square level
alone, so that what the pivots feed rests on the check's random runs; the
square run with the release bars then passed the rtl item (12,566 of 14,119 registers' next states proved, 1,553 of 44,466
compare points on 20,000 random cycles, no difference in 64 random runs).

3. Figures of the four levels
=============================

Slack in ps at SS and FF in the functional mode, from the recorded
sign-off runs; the square figures are those of its recorded run, which
its release run compared with ``runs/signoff.csv`` and passed.

=========================  ===============  ===============  ===============  ===============
Item                       ``olingo_sre``   ``_1g5``         ``_sq``          ``_m64``
=========================  ===============  ===============  ===============  ===============
Setup, func, SS / FF       +55.9 / +148.7   +7.9 / +100.7    +24.3 / +144.8   +55.7 / +158.1
Hold, func, FF / SS        +6.0 / +20.3     +6.0 / +20.3     +7.2 / +23.5     +7.6 / +19.7
Setup, shift, SS / FF      +1,833.4 /       as at 714 ps     +1,827.2 /       +1,875.9 /
                           +2,060.7                          +2,064.2         +2,092.8
Worst input path, SS:      +136.2, +55.9,   +88.2, +7.9,     +100.9, +29.3,   +106.0, +67.6,
ingress, matrix, report,   +69.4, +127.4    +21.4, +79.4     +38.3, +99.7     +82.9, +70.3
reset
Worst output path, SS:     +187.1, +108.7,  +139.1, +60.7,   +175.3, +91.5,   +204.9, +122.9,
ingress, matrix, report    +129.6           +81.6            +95.2            +136.1
Worst input hold, FF:      +6.9, +15.2,     as at 714 ps     +17.5, +11.7,    +12.1, +17.0,
ingress, matrix, report    +10.1                             +18.6            +11.1
Freeze enables, setup SS   +158.8           +110.8           +125.7           +152.2
and hold FF                / +65.5          / +65.5          / +62.5          / +66.7
Phasor registers, setup    +405.9 / +14.2   +357.9 / +14.2   +422.0 / +21.0   +377.2 / +19.2
SS and hold FF
Insertion, skew (own)      323.3, 43.2      one layout       304.0, 42.1      320.2, 50.2
Latency, skew (sign-off)   287.4, 34.5      287.4, 34.5      265.9, 39.9      279.1, 33.6
Port registers, func SS    10.0             10.0             10.7             17.2
SLVT share (own)           25.5%            one layout       18.8%            30.1%
Synthesized cells          64,710           64,710           64,710           65,264
Cell area, placed cells    11,532 um2,      one layout       11,350 um2,      11,645 um2,
                           73,729                            71,949           74,305
Die, start, final          45,072 um2,      one layout       45,267 um2,      45,072 um2,
utilization                62.1%, 66.4%                      61.7%, 65.5%     62.2%, 66.7%
Static IR drop             0.60%            0.64%            0.51%            0.56%
Power outside the SRAMs    52.81 of         56.60 of         49.84 of         53.43 of
                           152.70 mW        163.55 mW        149.74 mW        188.52 mW
Hold buffers: scan, SRAM   373, 199,        one layout       302, 338,        326, 272,
input, port, functional    862, 1,136                        593, 1,056       1,064, 1,243
Scan enable tree, SS       450.1 ps         one layout       465.8 ps         415.7 ps
rtl check, points on       1,523 of         1,523 of         1,553 of         1,537 of
random cycles              44,469           44,469           44,466 (release  44,555
                                                             run)
=========================  ===============  ===============  ===============  ===============

The worst setup paths at SS are the matrix ready into its output
registers in the 2:1 layout (``m_axis_mat_tready`` to
``u_egress.m_axis_mat_tdata[162]``), the correlator's products in the
square layout (``u_ingress.fill_word[113]`` to
``u_correlator.product_qi[4][14]``) and a scan input into an ingress slot
register in the single-macro layout (``scan_in[15]`` to
``u_ingress.slot_1_beat[219]``, timed in the functional mode with
``scan_en`` at 0). The worst hold paths at FF are
``u_scorer.log_pivot[1][0]`` to ``log_pivot[0][12]`` (2:1),
``u_correlator.history[3][44]`` to ``history[3][43]`` (square) and
``u_ingress.fill_word[103]`` to ``fill_word[104]`` (single-macro). The
layout tool's own timing on sign-off's parasitics (``make report-paths``)
read +56.3 / +5.3 ps, +24.1 / +7.2 ps and +55.2 / +7.6 ps for the three
layouts.

4. Hand-off views
=================

The release's hand-off views are those that the run wrote in the clone:
``build/handoff`` (2:1 layout, both grades), ``build/handoff_sq`` and
``build/handoff_m64``, each with GDS, abstract LEF, netlist, SS and FF
SPEF, SS and FF Liberty models and the SDC of each mode and corner. Each
was timed alone within 0.21 ps of its sign-off run in every mode and
corner. The clone's pictures were copied into ``doc/`` and its
``runs/signoff.csv`` into ``runs/``, and the power breakdowns of the four
recorded runs into ``runs/power_release_1_6*.txt``.
