.. ============================================================================
.. 18-baseline-1g5.rst
.. Release 1.2.1's layout timed at 666 ps
.. ============================================================================

====================================================
Run 18: Release 1.2.1's Layout at the 1.5 GHz Grade
====================================================

Run 18 times release 1.2.1's layout (the final DEF of run 17, SHA-256
``b8081de7...``) at 666 ps on sign-off's own parasitics, before any work
for the 1.5 GHz grade. It is the sign-off run ``signoff run
signoff/olingo_sre_1g5.toml --only slack,clocks`` on the working tree of
commit ab01e47, whose grade configuration then named release 1.2.1's
layout and the design file with ``clk`` at 0.666 ns. Its slacks are
sign-off's, and the shape of each failing path (units, depth, cell and
wire delay, ports and SRAMs) comes from ``flow/endpoint_classes.tcl``,
which times the same layout on the same SS parasitics with the grade's
functional SDC. ``make report-classes`` runs both and
``flow/endpoint_classes.py`` sorts the result; on a shape file without one
failing endpoint and on a cut-off sign-off table it failed, as it must.

Its own timing of register-to-register paths agrees with sign-off's within
0.1 ps. At the ready ports it reads up to 14 ps lower, because the port
delays count from the mean clock arrival that each session picks, so the
slacks below are sign-off's and only the shapes are its own.

1. Figures
==========

The clocks group was stopped after the slack group had reported; no other
check ran.

==============================  ==========================================
Item                            Run 18
==============================  ==========================================
Setup WNS, func, SS             -22.0 ps (``u_ingress.fill_word[114]`` to
                                ``u_correlator.term_q[4][7]``)
Setup TNS, func, SS             -2,590.8 ps
Failing endpoints               375 of 28,992 timed (29,396 with slack)
Hold, shift and FF              every other item of the slack group passed
==============================  ==========================================

2. Endpoints by slack bin
=========================

==============  =========
Slack (ps)      Endpoints
==============  =========
-5 to 0         159
-10 to -5       119
-15 to -10      65
-20 to -15      28
-25 to -20      4
below -25       0
==============  =========

3. Failing endpoints by class
=============================

Depth counts cells from the start register's clock pin or the port to the
end point. Cell and wire delay are the data path's; wire is the delay
between a driver's output and the loads' inputs. Every class is cell
delay: wire is 0 to 8% of the path.

=====================================  =====  ======  =====  =========  ====  =====
Class (start unit to end unit)         Count  Worst   Depth  Cell (ps)  Wire  Wire
                                              (ps)                      (ps)  share
=====================================  =====  ======  =====  =========  ====  =====
u_ingress to u_correlator (a)          73     -22.0   13-21  512-575    3-9   1%
u_ingress to a spare flop (b)          2      -20.9   8-9    460-470    23    5%
gen_lane[0] inside (c)                 103    -19.6   14-22  522-575    2-12  1%
port m_axis_rpt_tready to u_egress     39     -19.1   7-9    193-224    4-12  4%
port m_axis_mat_tready to u_egress     57     -17.6   6-11   157-198    6-22  8%
gen_lane[1] inside (c)                 59     -15.1   13-21  513-575    3-13  1%
u_ldl inside (d)                       12     -11.5   13-19  494-549    2-5   1%
u_ldl to u_scorer (e)                  4      -10.5   16-18  494-537    3-4   1%
u_ingress to u_tracker (f)             7      -8.7    16-21  520-533    3-4   1%
u_scorer inside                        3      -7.2    17-20  533-542    2     0%
u_gram_acc inside                      4      -6.7    20-21  523-531    4     1%
gen_lane[0] to u_gram_acc              3      -6.6    18-19  512-518    9     2%
u_correlator inside (g)                5      -5.8    11-18  485-546    3-7   1%
u_tracker inside                       3      -1.9    14-17  515-536    3-4   1%
u_ramp inside                          1      -0.4    19     508        2     0%
=====================================  =====  ======  =====  =========  ====  =====

(a) The fill word into the terms: two 8 x 8 products and a sum. (b) Release
1.2's clip register, on a spare flop. (c) The 12 x 12 rotation products
and the 8-bit Gram products. (d) The pivot products. (e) The pivot
logarithm. (f) The gain into the drift correction. (g) The terms into the
port sum.

No failing path touches an SRAM. Inside the two lanes the endpoints split
into the rotation products (``input_sample`` into ``i_cos``, ``q_sin``,
``q_cos`` and ``i_sin``, worst -19.6 ps) and the Gram products
(``aligned_i`` and ``aligned_q`` into ``gram_products``, worst -16.2 ps).

4. The ready ports
==================

Left inside is the period less the port budget and the 21 ps setup
uncertainty (Olingo-SRE Architecture Plan, section 13; case G10 of the
design review). Used is left inside less the slack.

=====================  ===========  =====================================  ======  ====
Ready                  Left inside  Worst endpoint                         Slack   Used
=====================  ===========  =====================================  ======  ====
``m_axis_rpt_tready``  290 ps       ``u_egress.m_axis_rpt_tdata[8]``       -19.1   309
``m_axis_mat_tready``  255 ps       ``u_egress.m_axis_mat_tdata[64]``      -17.6   273
=====================  ===========  =====================================  ======  ====

Both ready pins already drive only the final selects of their output
registers (``sre_egress``): every other input of those registers' next
state comes from registers. The paths are seven to nine cells of buffer
tree and select, and the output registers' clock arrives 1.6 to 5.4 ps
after the mean (report 319.2 ps, matrix 323.0 ps, against 317.6 ps).

5. What follows
===============

Every class lies within 22 ps of the worst, so every class needs work
(Olingo-SRE Architecture Plan, section 13). The correlator's terms and the lanes' products are
long arithmetic of 13 to 22 cells; the ready paths are a fan-out tree of
seven to nine cells to 129 and 258 registers; the rest are 16 to 21 cells
that miss by 12 ps or less.
