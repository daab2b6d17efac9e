.. ============================================================================
.. 19-layouts-1g5.rst
.. The first layouts built for 666 ps
.. ============================================================================

===========================================
Run 19: The First Layouts Built for 666 ps
===========================================

Run 19 lays the block out from synthesis to GDS for the 1.5 GHz grade,
after the classes of run 18, and judges each layout by sign-off's slack,
electrical and (for 19a and 19c) clocks checks at 666 ps, and by the
project's own physical check. Every layout was built at 8 threads.

1. Attempts
===========

Each attempt is aimed at a cause that the paths or the clock report
showed.

====  ======================================  ==============================================
No.   Change                                  Aimed at
====  ======================================  ==============================================
19a   RTL: clip bit written in, correlator    Run 18's classes: the correlator's product and
      product stage; synthesis and layout     sum in one cycle (RTL); the lanes, ready ports
      to the 666 ps SDC                       and the rest by synthesis and repair at 666 ps
19b   Hold margin 8 ps in place of 13 ps      Hold buffers that cost setup: the global-route
                                              estimate steps at most 7.3 ps to sign-off
19c   Clock tree and SRAM clock buffers       19b's own check: latest register 382.3 ps
      SLVT in place of LVT                    against 380 ps, skew 65.3 ps against 60 ps
19x   19a with the tree builder allowed to    The functional hold buffers between two gates
      copy clock gates                        (run 13's planned fix, step 1)
19y   19b with the tree's skew bound 30 ps    The same insertion and skew miss as 19c
====  ======================================  ==============================================

19a was built on b29945e, and 19x on b29945e with the tree builder's
option to copy gates. 19b and 19y were built on b29945e with the 8 ps
margin that 65d9727 then committed (19y with its skew bound too), and 19c
on 65d9727 (final DEF ``9b93daf3...``). Its own checks and the full
sign-off run of its working tree passed but for the scan enable tree,
which took 531.6 ps against 500 ps; run 20 mends that.
19x gave a layout equal to 19a's at every stage report (the same tree,
latency 339.3 to 366.3 ps, and the same timing after routing): the tree
builder made no copy of any clock gate, so step 1 of run 13's plan could
not be made with it. 19y was stopped after the tree: its registers were
clocked 373.6 to 390.9 ps after the pin, later than 19a's.

2. Figures
==========

Setup and hold are sign-off's at 666 ps (func, SS setup, FF hold). Hold
buffers are ``make report-hold``'s. Insertion and skew are the own check's
(``make check-physical``) at SS, over registers, clock gates and SRAM
clock pins.

========================  =============  ===========  ===========  ===========
Item                      Run 17 (1.2.1  19a          19b          19c
                          at 666 ps)
========================  =============  ===========  ===========  ===========
Setup, func, SS           -22.0 ps       +10.6 ps     +17.0 ps     +12.0 ps
Failing endpoints         375            0            0            0
Hold, FF                  n/a            +8.7 ps      +3.5 ps      +8.0 ps
Hold buffers              3,313          3,324        2,691        2,146
Functional                1,523          1,423        1,175        873
Scan shift                802            941          478          375
Port input                731            682          793          604
SRAM input                257            278          245          294
Latest clock pin, SS      366.0 ps       not run      382.3 ps     337.5 ps
Clock skew, SS            55.4 ps        not run      65.3 ps      56.4 ps
SLVT share                24.0%          not run      28.7%        29.5%
Sign-off checks run       slack, clocks  slack,       slack,       slack,
                                         electrical,  electrical   electrical,
                                         clocks                    clocks
========================  =============  ===========  ===========  ===========

Run 17's column is release 1.2.1's layout: run 18's timing at 666 ps, and
run 17's own figures (at 714 ps) for the rest. Its hold buffers were
counted on release 1.1's layout (runs 11 and 13), whose cells the
metal-only change kept.

The functional hold buffers fall from 1,423 to 873 over the three
layouts. The margin takes the buffers that the global-route estimate put
a few picoseconds under 13 ps; the SLVT tree shortens every clock path by
about 45 ps, and the unshared part of two registers' clock paths behind
two different gates with it, so the 5% derate on that part leaves less
to pad (run 13, section 3). The SRAM input buffers do not fall, since
their 12 ps hold uncertainty in the layout constraints stays.

3. Hold margin
==============

``make report-hold-step`` (with the global-route session added in
df6ce94) timed every FF hold endpoint of 19a three ways: the placement
estimate on which the repair after the tree works, the global-route
estimate on which the repair after global routing works (on
``5_1_grt.odb``), and sign-off's extraction. The table gives the steps,
estimate less extraction, at the endpoints that each estimate put within
5 ps above the 13 ps margin of 19a.

================================  =========  ======  ======  =======
Estimate and endpoints            Count      Median  99%     Largest
================================  =========  ======  ======  =======
Global route, data inputs         228        -3.3    +3.2    +7.3
Global route, scan inputs         900        +0.3    +2.0    +4.6
Placement, data inputs            69         +5.9    +7.8    +7.8
Placement, scan inputs            915        +0.4    +2.1    +3.3
================================  =========  ======  ======  =======

The last hold repair works on the global-route estimate, so its largest
step at a register, 7.3 ps, sets the margin: 8 ps. On 19b, built with it,
the global-route step within 5 ps above 8 ps was at most +2.8 ps (521
endpoints) and the placement step at most +9.4 ps (396 endpoints); what
the repair after the tree leaves short on its estimate, the repair after
global routing takes up on the better one.

4. Classes at 666 ps (19c)
==========================

``flow/endpoint_classes.tcl`` on 19c's own sign-off parasitics, sorted by
``flow/endpoint_classes.py --near 20``: no endpoint fails, and 81 pass with
less than 20 ps.

=====================================  =====  ======  =====  =========  ====
Class (start unit to end unit)         Count  Worst   Depth  Cell (ps)  Wire
                                              (ps)                      (ps)
=====================================  =====  ======  =====  =========  ====
port m_axis_mat_tready to u_egress     56     +12.0   7-10   149-161    7-20
u_ingress to u_correlator (products)   6      +13.5   15-18  496-513    3-4
u_ingress to u_tracker (gain)          7      +15.0   15-17  522-528    3-4
gen_lane[1] inside                     4      +16.6   14-20  483-542    4-36
gen_lane[0] inside                     4      +16.8   15-18  518-534    5-7
port m_axis_rpt_tready to u_egress     3      +18.4   8      186-187    8-10
u_tracker inside                       1      +19.5   16     533        2
=====================================  =====  ======  =====  =========  ====

The lanes' rotation and Gram products, the LDL, the scorer and the Gram
accumulator closed without an RTL change: synthesized for 666 ps, their
worst paths pass with 16.6 ps or more. The correlator's products now take
a whole cycle alone (13.5 ps left), since synthesis gives the freed time
to area.

5. Ready ports (review cases 8 and 9)
=====================================

=====================  ===========  =====================================  ======  ====
Ready                  Left inside  Worst endpoint                         Slack   Used
=====================  ===========  =====================================  ======  ====
``m_axis_rpt_tready``  290 ps       ``u_egress.m_axis_rpt_tdata[13]``      +18.4   272
``m_axis_mat_tready``  255 ps       ``u_egress.m_axis_mat_tdata[41]``      +12.0   243
=====================  ===========  =====================================  ======  ====

Each ready still drives only the final selects of its output registers
(``sre_egress``), with seven to ten cells of buffer tree and select. The
output registers are clocked at 285.2 ps (matrix, latest 299.0 ps) and
285.3 ps (report, latest 291.2 ps), against a mean of 286.6 ps.
