.. ============================================================================
.. integration.rst
.. Olingo-SRE integration notes
.. ============================================================================

===================================
Olingo-SRE Integration Notes
===================================

1. Macro
========

``olingo_sre`` is delivered as a flat hard macro with its GDS, abstract LEF,
SS and FF Liberty timing models, gate-level netlist, SPEF and the SDC of
each mode. ``make handoff`` writes these views into ``build/handoff``. The
SoC carries four instances, each serving the sounding of two 100 MHz
carriers. The macro is placed in N or MX only, so that its west edge faces
the channel estimator and its east edge the cluster that holds the downlink
weight engine and the scheduler interface.

2. Pins
=======

The pins lie on the edges listed below. Signal pins on the west and east
edges are on M4, and the three corner pins on the south edge are on M5, all
on routing tracks.

=========================================  ============  ==========================
Pins                                       Edge          Peer
=========================================  ============  ==========================
``s_axis_*``, ``scan_in[15:0]``            west          channel estimator, test
``m_axis_mat_*``                           east          downlink weight engine
``m_axis_rpt_*``, ``scan_out[15:0]``       east          scheduler interface, test
``clk``, ``rst_n``, ``scan_en``            southwest     SoC clock spine, reset, test
VDD, VSS                                   M7 straps     SoC power grid
=========================================  ============  ==========================

3. Timing
=========

The block is timed against the budgets below, counted from the mean clock
arrival at its registers. The SoC must deliver its inputs and take its
outputs within the outside share.

=================  ===============  ==========================================
Interface          Outside delay    Note
=================  ===============  ==========================================
Ingress            285 ps           from the abutting channel estimator
Matrix egress      390 ps           across the cluster
Report egress      355 ps           to the scheduler interface
rst_n, scan_en     357 ps           from the SoC reset and test controller
Scan data          2.5 ns           shift mode only, 5 ns clock
=================  ===============  ==========================================

The two egress ready pins drive the load enables of their stream's output
register inside the block. A sink may hold ready low until it sees tvalid.
The block's clock insertion delay is given in the Liberty models and in
run 04 (298 ps at SS), so the SoC tree can balance the macro against its
own registers.

4. Reset and test
=================

``rst_n`` is synchronous and must be held low for at least 8 cycles of a
running clock. After it rises, the block clears its filter state memory and
raises ``s_axis_tready`` within 300 cycles. In shift mode ``scan_en`` is
held high and the clock runs at up to 200 MHz. The 16 chains invert the
shifted data once per flop, and their lengths (847 or 848 flops) follow the
stitching of the last layout run.

5. Power
========

The supply pins are the M7 straps of VDD and VSS. The static drop within
the block stays within 3% of the supply with 2.5 mW in each 256x128 and
1.5 mW in each 256x64 macro. The drop of the SoC grid above the block adds
to it, so the SoC must allow for the block's share when it budgets its own.
