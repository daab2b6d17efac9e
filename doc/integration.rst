.. ============================================================================
.. integration.rst
.. Olingo-SRE integration notes
.. ============================================================================

===================================
Olingo-SRE Integration Notes
===================================

1. Macro
========

``olingo_sre`` is delivered as a flat hard macro of 300.24 x 150.12 um with
its GDS, abstract LEF, SS and FF Liberty timing models, gate-level netlist,
SPEF and the SDC of each mode and corner. ``make handoff`` writes these
views into ``build/handoff``, and ``make handoff-pins`` checks that the
LEF's 685 pins match the layout in name, layer, edge and shape. The layout
holds 47 groups of spare cells (``spare_*``) for metal-only changes.
Release 1.2 uses 119 of them to add report bit 14 (clip), which is set when
a sample component that the UE stored was saturated by the 12-bit rounding
(interface description, section 6.2). Its LEF, pins and outline are those of
release 1.1, and the bit leaves on the existing pin ``m_axis_rpt_tdata[14]``,
which release 1.1 held at zero. The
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
rst_n              357 ps           from the SoC reset and test controller
scan_en            2.5 ns           shift mode, held at 0 in functional mode
Scan data          2.5 ns           shift mode only, 5 ns clock
=================  ===============  ==========================================

The two egress ready pins drive the load enables of their stream's output
register inside the block. A sink may hold ready low until it sees tvalid.
The block's clock insertion delay is given in the Liberty models and in
run 11 (317.5 ps mean arrival at SS), so the SoC tree can balance the macro
against its own registers.

3.1 Port timing of the models
-----------------------------

The SS and FF Liberty models time each port from the ``clk`` pin of the
macro, while the budgets above count from the mean clock arrival at the
block's registers. Each model figure is therefore moved by that arrival,
taken as the midpoint of the model's ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs. The column "From mean" gives the setup or hold
time of an input, or the clock-to-output delay of an output, counted from
the mean arrival. For setup its limit is the time left inside the block,
which is 714 ps less the outside delay and the 21 ps setup uncertainty. For
hold the limit is the 8 ps hold uncertainty, against an outside minimum
delay of 0. Each row gives the worst pin of its group, rise and fall
included.

The models are read at 20 ps of clock and data slew at SS and 10 ps at FF,
which is about what the SDC's driving cell gives at ``clk`` in sign-off. The
outputs are read at the SDC's loads, 4 fF on ``s_axis_tready`` and 10 fF on
the egress outputs. Slews and loads that fall between the index points of a
table are interpolated linearly.

The last column is the worst slack that sign-off gave on the same paths,
over the endpoints whose worst path starts at one of the inputs or ends at
one of the outputs. It differs from the margin by up to 28 ps, because
sign-off times the ports from the derated early or late clock arrival of one
reference register, where the table takes the midpoint. The input margins
from the models are thus the more optimistic ones.

The figures come from release 1.2.1's layout, signed off in run 17 on
commit 9059972, and the hand-off views written from that run. No port path
passes through an SRAM, so no figure rests on the macros' typical-only views. The tables
are generated by ``make interface-table``, which reads ``build/handoff`` and
the sign-off run in ``build/signoff/olingo_sre``.

The port timing at SS, in ps, is given in the table below.

=========  ===============================  ================  =====  =========  ======  ======  ========
Interface  Pins                             Check             Model  From mean  Limit   Margin  Sign-off
=========  ===============================  ================  =====  =========  ======  ======  ========
Ingress    s_axis_tdata, tvalid, tlast      setup             -33.6  273.3      <= 408  +134.7  108.5
Ingress    s_axis_tdata, tvalid, tlast      hold              191.8  -115.1     <= -8   +107.1  77.5
Ingress    s_axis_tready                    clock to out      553.1  246.1      <= 408  +161.9  153.5
Ingress    s_axis_tready                    min clock to out  517.7  210.8      >= 8    +202.8  206.0
Matrix     m_axis_mat_tready                setup             -66.2  240.7      <= 303  +62.3   30.4
Matrix     m_axis_mat_tready                hold              236.3  -70.6      <= -8   +62.6   37.2
Matrix     m_axis_mat_tdata, tvalid, tlast  clock to out      521.2  214.3      <= 303  +88.7   79.2
Matrix     m_axis_mat_tdata, tvalid, tlast  min clock to out  425.0  118.1      >= 8    +110.1  124.9
Report     m_axis_rpt_tready                setup             -24.6  282.3      <= 338  +55.7   28.9
Report     m_axis_rpt_tready                hold              225.3  -81.6      <= -8   +73.6   45.0
Report     m_axis_rpt_tdata, tvalid         clock to out      538.0  231.1      <= 338  +106.9  101.8
Report     m_axis_rpt_tdata, tvalid         min clock to out  443.7  136.8      >= 8    +128.8  138.0
=========  ===============================  ================  =====  =========  ======  ======  ========

The port timing at FF, in ps, is given in the table below.

=========  ===============================  ================  =====  =========  ======  ======  ========
Interface  Pins                             Check             Model  From mean  Limit   Margin  Sign-off
=========  ===============================  ================  =====  =========  ======  ======  ========
Ingress    s_axis_tdata, tvalid, tlast      setup             -42.4  146.7      <= 408  +261.3  241.3
Ingress    s_axis_tdata, tvalid, tlast      hold              144.3  -44.8      <= -8   +36.8   23.9
Ingress    s_axis_tready                    clock to out      314.2  125.1      <= 408  +282.9  283.2
Ingress    s_axis_tready                    min clock to out  301.9  112.9      >= 8    +104.9  102.8
Matrix     m_axis_mat_tready                setup             -46.3  142.8      <= 303  +160.2  138.6
Matrix     m_axis_mat_tready                hold              152.9  -36.1      <= -8   +28.1   17.6
Matrix     m_axis_mat_tdata, tvalid, tlast  clock to out      304.8  115.7      <= 303  +187.3  186.5
Matrix     m_axis_mat_tdata, tvalid, tlast  min clock to out  255.6  66.5       >= 8    +58.5   60.8
Report     m_axis_rpt_tready                setup             -38.3  150.8      <= 338  +187.2  168.0
Report     m_axis_rpt_tready                hold              146.4  -42.7      <= -8   +34.7   22.7
Report     m_axis_rpt_tdata, tvalid         clock to out      305.6  116.5      <= 338  +221.5  222.4
Report     m_axis_rpt_tdata, tvalid         min clock to out  265.2  76.1       >= 8    +68.1   68.9
=========  ===============================  ================  =====  =========  ======  ======  ========

The clock and pin figures of both models are given in the table below.

====================================  ==========================  ==========================
Item                                  SS                          FF
====================================  ==========================  ==========================
Insertion delay, min_clock_tree_path  276.3 ps                    169.4 ps
Insertion delay, max_clock_tree_path  337.6 ps                    208.7 ps
Mean arrival taken (midpoint)         306.9 ps                    189.1 ps
Mean arrival in sign-off              317.6 ps                    197.2 ps
Largest input capacitance             5.59 fF (clk)               6.05 fF (clk)
Inputs without setup arc              s_axis_tdata (31), scan_en  s_axis_tdata (31), scan_en
====================================  ==========================  ==========================

The 31 bits of ``s_axis_tdata`` without a setup arc are bit 18 and bits
16k to 16k + 2 for k from 6 to 15. They drive no cell in the layout. The
functional constraints hold ``scan_en`` at 0, so it has no arc either. The
largest input load at SS is that of ``s_axis_tdata[75]``, 5.7 fF. In
release 1.1 it was that of ``clk``, 5.6 fF; why that port's load grew with
the change of release 1.2 was not traced. In release 1.0 it was 17.4 fF on
``s_axis_tdata[12]``, a header bit that several units decoded.

3.2 Hand-off constraints
------------------------

The hand-off folder holds one SDC for each mode and corner, such as
``olingo_sre_func_SS.sdc`` and ``olingo_sre_shift_FF.sdc``. Each is written
from the constraints as the timer holds them after the mode's own SDC has
been read on the final layout with that corner loaded, so it needs no script
of the project and names only ports, library cells and one register clock
pin of the hand-off netlist. It contains the clock and its uncertainty, the
mode's case analysis, the derates under on-chip variation, the driving cell,
the output loads and the port delays, in ps and fF. The clock must be
propagated, which the file sets.

The port delays count from the clock arrival at the register given by
``-reference_pin``, which is the register nearest the mean clock arrival at
that corner that sign-off counted from. Registers at the same mean arrival
differ in their late arrival by up to 1.4 ps, so the file takes sign-off's
register rather than one of its own choosing, and the two agree by
construction.

The SPEF files of the hand-off are the parasitics that sign-off extracted,
and the Liberty models are written from them too. ASAP7 has one set of RC
rules, so the SS and FF files are the same. The layout tool's own extraction
gives about 9% more capacitance, and with it the FF hold slack came out
1.1 ps below the sign-off figure.

``make handoff-check`` reads the hand-off netlist, the corner's cell and SRAM
Liberty, the hand-off SPEF and the SDC of the mode and corner in a fresh
session for each. ``check_setup`` must be clean, and the worst setup and
hold slacks must lie within 1 ps of those of the sign-off run that read the
same layout and mode constraints. ``make handoff-check-bad`` drops the input
delays of ``m_axis_mat_tready`` from copies of the functional SDCs, and the
check must fail on them.

4. Reset and test
=================

``rst_n`` is synchronous and must be held low for at least 8 cycles of a
running clock. After it rises, the block clears its filter state memory and
raises ``s_axis_tready`` within 300 cycles. In shift mode ``scan_en`` is
high while the chains shift at up to 200 MHz, and it falls for capture. It
must reach every scan enable pin within one 5 ns shift cycle, against its
2.5 ns outside budget. Inside the block a planned buffer tree takes it to
every pin within 490 ps at SS (run 11). The 16 chains invert the shifted data once per flop,
and their lengths (850 or 851 flops, the 47 spare flops included) follow
the stitching of the last layout run.

5. Power
========

The supply pins are the M7 straps of VDD and VSS. The static drop within
the block stays within 3% of the supply with 2.5 mW in each 256x128 and
1.5 mW in each 256x64 macro. The drop of the SoC grid above the block adds
to it, so the SoC must allow for the block's share when it budgets its own.
