.. ============================================================================
.. integration.rst
.. Olingo-SRE integration notes
.. ============================================================================

===================================
Olingo-SRE Integration Notes
===================================

1. Macro
========

``olingo_sre`` is delivered as a flat hard macro of 300.24 x 150.12 um in
two speed grades from one layout: 1.4 GHz (714 ps at SS) and 1.5 GHz
(666 ps at SS). The views are its GDS, abstract LEF, gate-level netlist and
SPEF, and for each grade SS and FF Liberty timing models and the SDC of
each mode and corner (``olingo_sre_SS.lib`` and ``olingo_sre_1g5_SS.lib``,
for example). ``make handoff`` writes these views into ``build/handoff``,
and ``make handoff-pins`` checks that the LEF's 685 pins match the layout
in name, layer, edge and shape. The two grades differ only in the clock
period of their timing models and constraints; the port budgets in
picoseconds are the same. The layout holds 47 groups of spare cells
(``spare_*``) for metal-only changes, none of them in use. Report bit 14
(clip) is set when a sample component that the UE stored was saturated by
the 12-bit rounding (interface description, section 6.2). The SoC carries
four instances, each serving the sounding of two 100 MHz carriers. The
macro is placed in N or MX only, so that its west edge faces the channel
estimator and its east edge the cluster that holds the downlink weight
engine and the scheduler interface. Section 6 describes the square
derivative, a second layout of the same block, and section 7 the
single-macro derivative, whose SRAMs are all 256x64.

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
arrival at its registers, at both grades. The SoC must deliver its inputs
and take its outputs within the outside share.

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
run 28 (287.4 ps mean arrival at SS), so the SoC tree can balance the macro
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
which is the grade's period (714 or 666 ps) less the outside delay and the
21 ps setup uncertainty. For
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

The figures come from release 1.6's 2:1 layout, signed off at both grades
in run 28, and the hand-off views written from those runs. No port path passes
through an SRAM, so no figure rests on the macros' typical-only views. The
tables are generated by ``make interface-table``, which reads
``build/handoff`` and the sign-off runs in ``build/signoff/olingo_sre`` and
``build/signoff/olingo_sre_1g5``. The models of the two grades have the
same arcs; only the limits, which count from each grade's period, differ.

The port timing of the 1.4 GHz grade at SS, in ps, is given in the table
below.

=========  ===============================  ================  =====  =========  ======  ======  ========
Interface  Pins                             Check             Model  From mean  Limit   Margin  Sign-off
=========  ===============================  ================  =====  =========  ======  ======  ========
Ingress    s_axis_tdata, tvalid, tlast      setup             -19.7  261.2      <= 408  +146.8  136.2
Ingress    s_axis_tdata, tvalid, tlast      hold              228.0  -52.9      <= -8   +44.9   33.1
Ingress    s_axis_tready                    clock to out      494.2  213.3      <= 408  +194.7  187.1
Ingress    s_axis_tready                    min clock to out  467.8  186.9      >= 8    +178.9  178.8
Matrix     m_axis_mat_tready                setup             -63.2  217.7      <= 303  +85.3   55.9
Matrix     m_axis_mat_tready                hold              216.2  -64.6      <= -8   +56.6   39.6
Matrix     m_axis_mat_tdata, tvalid, tlast  clock to out      466.9  186.0      <= 303  +117.0  108.7
Matrix     m_axis_mat_tdata, tvalid, tlast  min clock to out  381.8  101.0      >= 8    +93.0   95.5
Report     m_axis_rpt_tready                setup             -43.2  237.7      <= 338  +100.3  69.4
Report     m_axis_rpt_tready                hold              223.9  -56.9      <= -8   +48.9   32.9
Report     m_axis_rpt_tdata, tvalid         clock to out      476.0  195.2      <= 338  +142.8  129.6
Report     m_axis_rpt_tdata, tvalid         min clock to out  388.2  107.3      >= 8    +99.3   103.3
=========  ===============================  ================  =====  =========  ======  ======  ========

The port timing of the 1.4 GHz grade at FF, in ps, is given in the table
below.

=========  ===============================  ================  =====  =========  ======  ======  ========
Interface  Pins                             Check             Model  From mean  Limit   Margin  Sign-off
=========  ===============================  ================  =====  =========  ======  ======  ========
Ingress    s_axis_tdata, tvalid, tlast      setup             -48.7  144.6      <= 408  +263.4  250.5
Ingress    s_axis_tdata, tvalid, tlast      hold              165.2  -28.0      <= -8   +20.0   6.9
Ingress    s_axis_tready                    clock to out      299.6  106.4      <= 408  +301.6  295.8
Ingress    s_axis_tready                    min clock to out  288.6  95.4       >= 8    +87.4   90.7
Matrix     m_axis_mat_tready                setup             -53.4  139.9      <= 303  +163.1  148.7
Matrix     m_axis_mat_tready                hold              155.8  -37.5      <= -8   +29.5   15.2
Matrix     m_axis_mat_tdata, tvalid, tlast  clock to out      293.4  100.2      <= 303  +202.8  193.9
Matrix     m_axis_mat_tdata, tvalid, tlast  min clock to out  244.8  51.6       >= 8    +43.6   48.2
Report     m_axis_rpt_tready                setup             -50.7  142.6      <= 338  +195.4  180.3
Report     m_axis_rpt_tready                hold              161.6  -31.7      <= -8   +23.7   10.1
Report     m_axis_rpt_tdata, tvalid         clock to out      291.2  97.9       <= 338  +240.1  228.7
Report     m_axis_rpt_tdata, tvalid         min clock to out  248.0  54.7       >= 8    +46.7   52.4
=========  ===============================  ================  =====  =========  ======  ======  ========

The port timing of the 1.5 GHz grade (``olingo_sre_1g5_SS.lib``) at SS, in
ps, is given in the table below.

=========  ===============================  ================  =====  =========  ======  ======  ========
Interface  Pins                             Check             Model  From mean  Limit   Margin  Sign-off
=========  ===============================  ================  =====  =========  ======  ======  ========
Ingress    s_axis_tdata, tvalid, tlast      setup             -19.7  261.2      <= 360  +98.8   88.2
Ingress    s_axis_tdata, tvalid, tlast      hold              228.0  -52.9      <= -8   +44.9   33.1
Ingress    s_axis_tready                    clock to out      494.2  213.3      <= 360  +146.7  139.1
Ingress    s_axis_tready                    min clock to out  467.8  186.9      >= 8    +178.9  178.8
Matrix     m_axis_mat_tready                setup             -63.2  217.7      <= 255  +37.3   7.9
Matrix     m_axis_mat_tready                hold              216.2  -64.6      <= -8   +56.6   39.6
Matrix     m_axis_mat_tdata, tvalid, tlast  clock to out      466.9  186.0      <= 255  +69.0   60.7
Matrix     m_axis_mat_tdata, tvalid, tlast  min clock to out  381.8  101.0      >= 8    +93.0   95.5
Report     m_axis_rpt_tready                setup             -43.2  237.7      <= 290  +52.3   21.4
Report     m_axis_rpt_tready                hold              223.9  -56.9      <= -8   +48.9   32.9
Report     m_axis_rpt_tdata, tvalid         clock to out      476.0  195.2      <= 290  +94.8   81.6
Report     m_axis_rpt_tdata, tvalid         min clock to out  388.2  107.3      >= 8    +99.3   103.3
=========  ===============================  ================  =====  =========  ======  ======  ========

The port timing of the 1.5 GHz grade at FF, in ps, is given in the table
below.

=========  ===============================  ================  =====  =========  ======  ======  ========
Interface  Pins                             Check             Model  From mean  Limit   Margin  Sign-off
=========  ===============================  ================  =====  =========  ======  ======  ========
Ingress    s_axis_tdata, tvalid, tlast      setup             -48.7  144.6      <= 360  +215.4  202.5
Ingress    s_axis_tdata, tvalid, tlast      hold              165.2  -28.0      <= -8   +20.0   6.9
Ingress    s_axis_tready                    clock to out      299.6  106.4      <= 360  +253.6  247.8
Ingress    s_axis_tready                    min clock to out  288.6  95.4       >= 8    +87.4   90.7
Matrix     m_axis_mat_tready                setup             -53.4  139.9      <= 255  +115.1  100.7
Matrix     m_axis_mat_tready                hold              155.8  -37.5      <= -8   +29.5   15.2
Matrix     m_axis_mat_tdata, tvalid, tlast  clock to out      293.4  100.2      <= 255  +154.8  145.9
Matrix     m_axis_mat_tdata, tvalid, tlast  min clock to out  244.8  51.6       >= 8    +43.6   48.2
Report     m_axis_rpt_tready                setup             -50.7  142.6      <= 290  +147.4  132.3
Report     m_axis_rpt_tready                hold              161.6  -31.7      <= -8   +23.7   10.1
Report     m_axis_rpt_tdata, tvalid         clock to out      291.2  97.9       <= 290  +192.1  180.7
Report     m_axis_rpt_tdata, tvalid         min clock to out  248.0  54.7       >= 8    +46.7   52.4
=========  ===============================  ================  =====  =========  ======  ======  ========

The clock and pin figures of the models are given in the table below. They
are the same for both grades.

====================================  ==========================  ==========================
Item                                  SS                          FF
====================================  ==========================  ==========================
Insertion delay, min_clock_tree_path  252.5 ps                    171.0 ps
Insertion delay, max_clock_tree_path  309.2 ps                    215.4 ps
Mean arrival taken (midpoint)         280.9 ps                    193.2 ps
Mean arrival in sign-off              287.4 ps                    193.6 ps
Largest input capacitance             10.43 fF (s_axis_tdata[2])  10.46 fF (s_axis_tdata[2])
Inputs without setup arc              s_axis_tdata (31), scan_en  s_axis_tdata (31), scan_en
====================================  ==========================  ==========================

The 31 bits of ``s_axis_tdata`` without a setup arc are bit 18 and bits
16k to 16k + 2 for k from 6 to 15. They drive no cell in the layout. The
functional constraints hold ``scan_en`` at 0, so it has no arc either. The
largest input load is that of ``s_axis_tdata[2]``, 10.4 fF, of which
10.1 fF is wire (``make report-input-loads``, run 28); where its wire runs
was not traced. Every bit feeds the same two slot registers, so no bit has
more fan-out than another. Section 6 gives the largest load of each
interface for both layouts.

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
every pin within 450.1 ps at SS (run 28). The 16 chains invert the shifted
data once per flop, and their lengths (883 or 884 flops, the 47 spare flops
included) follow the stitching of the last layout run.

A reset of the block alone ends the matrix packet in flight without tlast,
and the block takes the first ingress beat after the reset as a header. The
channel estimator must therefore start a new packet after the reset, and
each sink must drop a packet that the reset cut, for example by taking
``rst_n`` too. The block clears ``s_axis_tready`` and both ``tvalid``
outputs one edge before the logic behind them, so no beat moves at a port
from the edge at which the internal reset acts (Olingo-SRE Interface
Specification, section 9).

5. Power
========

The supply pins are the M7 straps of VDD and VSS. The static drop within
the block stays within 3% of the supply with 2.5 mW in each 256x128 and
1.5 mW in each 256x64 macro at 1.4 GHz, and with 2.68 and 1.61 mW at
1.5 GHz (0.60% and 0.64% in run 28). The drop of the SoC grid above the block adds
to it, so the SoC must allow for the block's share when it budgets its own.

6. Square derivative
====================

``olingo_sre`` is also delivered in a square outline of 212.76 x 212.76 um
(45,267 um2), for an SoC whose slot is as tall as it is wide, at the
1.4 GHz grade only. It is a second layout of the same netlist, with the
same function, ports, port order, pin edges, modes and budgets, signed off
as the level ``olingo_sre_sq`` (run 28). ``make handoff FLOW_OUTLINE=square``
writes its views into ``build/handoff_sq``: GDS, abstract LEF, netlist,
SPEF, SS and FF Liberty models and the SDC of each mode and corner, under
the same file names as the 2:1 views.

The two outlines share the cell name ``olingo_sre``, because the locked
testbench and the gate-level runs bind that name. They serve different
SoCs, and one chip that holds both needs a renamed copy of one of them, in
its GDS top cell, LEF macro, Liberty cell and netlist module alike.

The pins lie on the same edges and in the same order as in the 2:1
outline, within the band below the macro row, as the table below gives.

=========================================  ============  ==============================
Pins                                       Edge          Span
=========================================  ============  ==============================
``s_axis_*``, ``scan_in[15:0]``            west          y 1.1 to 41.6 um, below the
                                                         state memory
``m_axis_rpt_*``, ``m_axis_mat_*``,        east          y 1.1 to 84.1 um
``scan_out[15:0]``
``clk``, ``rst_n``, ``scan_en``            southwest     x 3 to 5 um on the south edge
VDD, VSS                                   M7 straps     SoC power grid
=========================================  ============  ==============================

The port timing of the square layout's models at SS, in ps, is given in
the table below, read as in section 3.1 (run 28).

=========  ===============================  ================  =====  =========  ======  ======  ========
Interface  Pins                             Check             Model  From mean  Limit   Margin  Sign-off
=========  ===============================  ================  =====  =========  ======  ======  ========
Ingress    s_axis_tdata, tvalid, tlast      setup             18.6   276.7      <= 408  +131.3  100.9
Ingress    s_axis_tdata, tvalid, tlast      hold              174.5  -83.6      <= -8   +75.6   65.2
Ingress    s_axis_tready                    clock to out      456.9  198.8      <= 408  +209.2  175.3
Ingress    s_axis_tready                    min clock to out  432.1  174.0      >= 8    +166.0  185.1
Matrix     m_axis_mat_tready                setup             -12.8  245.2      <= 303  +57.8   29.3
Matrix     m_axis_mat_tready                hold              195.6  -62.4      <= -8   +54.4   38.5
Matrix     m_axis_mat_tdata, tvalid, tlast  clock to out      461.6  203.6      <= 303  +99.4   91.5
Matrix     m_axis_mat_tdata, tvalid, tlast  min clock to out  352.1  94.1       >= 8    +86.1   118.6
Report     m_axis_rpt_tready                setup             18.4   276.5      <= 338  +61.5   38.3
Report     m_axis_rpt_tready                hold              184.2  -73.8      <= -8   +65.8   45.8
Report     m_axis_rpt_tdata, tvalid         clock to out      487.7  229.7      <= 338  +108.3  95.2
Report     m_axis_rpt_tdata, tvalid         min clock to out  373.5  115.5      >= 8    +107.5  129.5
=========  ===============================  ================  =====  =========  ======  ======  ========

At FF the matrix ready's hold margin is the smallest, +24.2 ps from the
models and +11.7 ps in sign-off. The square layout's clock insertion is
shorter than the 2:1 layout's: 232.6 to 283.6 ps at SS in the models
(258.1 ps taken as the mean) and 265.9 ps mean arrival in sign-off, against
287.4 ps.

The largest input load of each interface, on sign-off's SS parasitics, is
given below for both layouts (``make report-input-loads``).

=============  ===============================  ===============================
Interface      2:1 layout (run 28)              Square layout (run 28)
=============  ===============================  ===============================
Ingress        10.43 fF, ``s_axis_tdata[2]``    10.30 fF, ``s_axis_tdata[78]``
Matrix         2.53 fF, ``m_axis_mat_tready``   3.12 fF, ``m_axis_mat_tready``
Report         3.08 fF, ``m_axis_rpt_tready``   1.29 fF, ``m_axis_rpt_tready``
Scan data      0.72 fF, ``scan_in[6]``          0.84 fF, ``scan_in[3]``
Other          6.95 fF, ``scan_en``             6.79 fF, ``scan_en``
=============  ===============================  ===============================

The causes of the largest input loads, on ``s_axis_tdata[2]`` and
``s_axis_tdata[78]``, were not traced.

The static drop within the square layout is 0.51% with the same SRAM
power as the 1.4 GHz grade of the 2:1 layout, and ``scan_en`` reaches every
scan enable pin within 465.8 ps at SS (run 28).

7. Single-macro derivative
==========================

``olingo_sre`` is also delivered for an SoC whose memory set holds one SRAM
type, the 256x64: every SRAM of this build is a ``fakeram_256x64``, 25 in
all. It has the released block's function, ports, port order, pin edges,
modes, budgets and 2:1 outline (300.24 x 150.12 um), at the 1.4 GHz grade
only, and is signed off as the level ``olingo_sre_m64`` (run 28). Its RTL
is the released RTL with one file replaced, the bank wrapper
(``rtl/m64/sre_sram_256x128.sv``). ``make handoff FLOW_MEMORIES=m64
DESIGN_JSON=design_m64.json`` writes its views into ``build/handoff_m64``:
GDS, abstract LEF, netlist, SPEF, SS and FF Liberty models and the SDC of
each mode and corner, under the same file names as the 2:1 views. Its
views were timed alone within 0.11 ps of sign-off in each mode and corner
(run 28).

The three builds share the cell name ``olingo_sre``, because the locked
testbench and the gate-level runs bind that name. They serve different
SoCs, and one chip that holds two of them needs a renamed copy of one, in
its GDS top cell, LEF macro, Liberty cell and netlist module alike.

The macros are listed below. Each bank's three macros share its address,
chip enable, write enable and clock; the memory test and repair scheme of
the SoC sees 25 macros of one type.

================================================  ===============  ===========================
Instances                                         Bits of a bank   Place
================================================  ===============  ===========================
``u_obuf.u_bank_{a,b}{0..3}_high.u_macro_hi``     191:128          top of each stack
``u_obuf.u_bank_{a,b}{0..3}_high.u_macro_lo``     127:64           middle of each stack
``u_obuf.u_bank_{a,b}{0..3}_low.u_macro``         63:0             bottom of each stack
``u_tracker.u_state_ram.u_macro``                 filter state     west of A0, flush north
================================================  ===============  ===========================

The pins lie on the same edges, layers and spans as the 2:1 layout's
(section 2): ingress and ``scan_in`` on the west edge, both egress streams
and ``scan_out`` on the east edge, over the core's height, and ``clk``,
``rst_n`` and ``scan_en`` at the southwest corner. The port timing of its
models at SS, in ps, is given in the table below, read as in section 3.1
(run 28).

=========  ===============================  ================  =====  =========  ======  ======  ========
Interface  Pins                             Check             Model  From mean  Limit   Margin  Sign-off
=========  ===============================  ================  =====  =========  ======  ======  ========
Ingress    s_axis_tdata, tvalid, tlast      setup             6.7    281.1      <= 408  +126.9  106.0
Ingress    s_axis_tdata, tvalid, tlast      hold              200.3  -74.1      <= -8   +66.1   43.6
Ingress    s_axis_tready                    clock to out      466.1  191.7      <= 408  +216.3  204.9
Ingress    s_axis_tready                    min clock to out  447.5  173.1      >= 8    +165.1  169.6
Matrix     m_axis_mat_tready                setup             -64.8  209.6      <= 303  +93.4   67.6
Matrix     m_axis_mat_tready                hold              208.3  -66.1      <= -8   +58.1   37.9
Matrix     m_axis_mat_tdata, tvalid, tlast  clock to out      445.5  171.1      <= 303  +131.9  122.9
Matrix     m_axis_mat_tdata, tvalid, tlast  min clock to out  367.8  93.5       >= 8    +85.5   90.9
Report     m_axis_rpt_tready                setup             -47.7  226.7      <= 338  +111.3  82.9
Report     m_axis_rpt_tready                hold              214.5  -59.9      <= -8   +51.9   33.7
Report     m_axis_rpt_tdata, tvalid         clock to out      471.5  197.1      <= 338  +140.9  136.1
Report     m_axis_rpt_tdata, tvalid         min clock to out  382.6  108.2      >= 8    +100.2  111.3
=========  ===============================  ================  =====  =========  ======  ======  ========

At FF the report ready's hold margin is the smallest, +27.8 ps from the
models and +11.1 ps in sign-off. The clock's mean arrival in sign-off is
279.1 ps at SS and 184.9 ps at FF.

The largest input load of each interface, on sign-off's SS parasitics
(``make report-input-loads``, run 28), is 4.39 fF on ``s_axis_tdata[54]``
for the ingress, 2.43 fF on ``m_axis_mat_tready``, 3.25 fF on
``m_axis_rpt_tready``, 0.72 fF on ``scan_in[6]`` and 3.11 fF on ``clk``.

Sign-off's static drop analysis takes 135.10 mW of SRAM power for the 25
macros (each macro's Liberty power and 1.5 mW), against 99.89 mW in the 2:1
layout, and the drop within the block is 0.56%, at a clock leaf buffer in
the macro field at (150.8, 28.1) um; the SRAMs' own supply pins see at most
0.29% (``make report-drop``, run 28). ``scan_en`` reaches every scan enable
pin within 415.7 ps at SS.

