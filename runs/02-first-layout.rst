.. ============================================================================
.. 02-first-layout.rst
.. First placement, clock tree and route
.. ============================================================================

=============================
Run 02: First Layout
=============================

The first run of the layout flow, from the netlist of run 01 to GDS with
``make final``, on the floorplan, power grid, scan and clock-tree scripts of
commit 0b9895e. It took about 2.5 minutes and at most 2.1 GB.

The die came out at 304.56 x 152.28 um (core 302.40 x 150.12 um), 61.2%
utilization at synthesis and 65.2% after placement. The macro field is
198.70 um wide with 16.2 um channels, the west column 31.86 um and the east
region about 72 um. Scan stitching built 16 chains of 847 to 848 flops.

The flow's own timing reports gave the figures below (SS with 5% derate and
21 ps setup uncertainty, and FF for hold).

==============  ===========  ==========  ==========  ==========
Stage           Setup WNS    Setup TNS   Hold WNS    Router DRC
==============  ===========  ==========  ==========  ==========
Placement       +19.1 ps     0           n/a         n/a
Clock tree      -1.6 ps      -1.6 ps     +15.5 ps    n/a
Route (SS)      +1.3 ps      0           +15.6 ps    0
Route (FF)      +127.5 ps    0           +5.8 ps     0
==============  ===========  ==========  ==========  ==========

The clock tree gave 322 to 341 ps of insertion delay and 19 ps of skew, with
3,854 hold buffers. The phasor paths had +431 ps of slack after placement
and the freeze paths +406 ps, so neither needs an RTL change.

One earlier placement, with hold padding also on the two egress readies,
reached -20.6 ps on the ready paths. The readies were taken out of the
padding before this run. The flow's vectorless IR estimate read 3.08% on VDD,
against 3% (sign-off measured 0.58% with the workload activity in run 04).
