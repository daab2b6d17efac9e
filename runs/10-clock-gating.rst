.. ============================================================================
.. 10-clock-gating.rst
.. Layouts of the clock gating, scan order and scan enable work
.. ============================================================================

===================================================
Run 10: Clock Gating, Scan Order and Scan Enable
===================================================

Five layouts, 10a to 10e, were built with ``make final`` in the working tree
between commits 22b82a7 and d06e1ba, each judged by the project's own
checks and, for 10a and 10b, by a partial sign-off run (``--only
slack,clocks,electrical,power``). Run 11 rebuilt layout 10e from the
committed files, with the same figures at every stage, since the commits
that followed changed no input of the flow but a comment.

1. Cause
========

``make power-breakdown`` on the sign-off run of release 1.0 (run 08, whose
layout run 09 repeated) gave 64.6 mW outside the macros. Registers took
28.3 mW, the clock tree 12.0 mW, repair buffers 7.2 mW, hold buffers
1.7 mW and the other logic 15.4 mW (``power_release_1_0.txt``). Synthesis's
register record showed 8,593 of the 13,559 registers holding their value
through a recirculating multiplexer, clocked at every edge. The scan links
carried 3,986 hold buffers, and half of the 13,111 links joined flops of
different clock leaves, of which 2,733 were buffered (3,532 buffers),
against 316 of the 6,975 links within one leaf. Of the 6,574 buffers that
repair had named, 1,013 formed the chain on ``scan_en``.

2. Layouts
==========

10a. The release RTL with the chains restitched by leaf after the tree, a
first planned scan enable tree and a hold margin of 10 ps. The scan links
needed 456 hold buffers. Sign-off gave +2.6 ps setup and +1.7 ps hold, and
``report-hold-step`` showed steps from the estimate to the extraction of up
to 9.3 ps at scan inputs, 12.7 ps at data inputs and 16.4 ps at SRAM inputs
(block specification, section 11), so the margin of 10 ps was too small.
The scan enable tree, with leaves of 24 pins and five levels below its
trunk, took 548.9 ps at SS, 102 ps of it in the leaves and 235 ps in the
levels above them. The power check did not run, since a net
and a buffer of the tree shared the name ``scan_enable_root``, which the
gate-level reader refused.

10b. The clock-gated RTL (95 gates), a hold margin of 13 ps with 4 ps more at
the SRAM inputs, and a scan enable tree with leaves of 20 pins and one
level fewer.
Sign-off gave +8.9 ps setup, +8.1 ps hold and 49.5 mW outside the macros.
The physical check failed twice: the latest clock pin was an SRAM's at
381.6 ps, against 380 ps, and repair had resized three spare flops.

10c. Each SRAM clock buffer one tree level higher, spare flops dont_touch
after the tree, and a ``BUFx24`` at the top of the scan enable tree, whose
``BUFx16f`` had driven 86 fF with a 101 ps slew. The latest pin fell to
371.9 ps. The routed design missed setup by 7.7 ps in the
flow's own timing, from ``u_gram_acc.group_matrix`` to
``u_gram_acc.band_matrix``, with 51 ps of skew between their gated
branches after the reconvergence credit.

10d. A setup margin of 10 ps. The miss moved to the matrix ready pin: -0.9 ps
from ``m_axis_mat_tready`` to the enable of the output register's clock
gate, whose clock pin was reached at 181 ps against a mean register arrival
of 365 ps.

10e. The egress output registers keep their multiplexers (block
specification, section 6.1). Routed, the flow's timing gave +21.2 ps setup
at SS and +9.0 ps hold at FF.

The table below gives the figures of each layout.

=====  ==============  ==============  ==========================  =============  ==============
Run    Setup SS (ps)   Hold FF (ps)    Hold buffers                Scan enable    Latest clock
                                       (scan, SRAM, port, other)   at SS (ps)     pin, SS (ps)
=====  ==============  ==============  ==========================  =============  ==============
09     +16.0           +7.8            3,986, 393, 625, 470        1,560          349.9
10a    +2.6            +1.7            456, 278, 1,203, 592        548.9          not run
10b    +8.9            +8.1            723, 505, 729, 1,066        492.9          381.6
10c    -7.7 (flow)     +8.8 (flow)     674, 172, 686, 1,418        not run        371.9
10d    -0.9 (flow)     +8.8 (flow)     not run                     not run        not run
10e    +26.0 (run 11)  +12.5 (run 11)  802, 257, 731, 1,523        489.7          365.9
=====  ==============  ==============  ==========================  =============  ==============

Figures marked "flow" are the router's own timing of the routed design,
not sign-off's. The "other" hold buffers grew from 470 to about 1,500 with
clock gating, because paths between gated branches see the skew between
them. They were not traced further.
