.. ============================================================================
.. 27-port-mends.rst
.. The layouts of the mended port RTL, at all four levels
.. ============================================================================

================================================
Run 27: The Layouts of the Mended Port RTL
================================================

Run 27 lays out the RTL of commit 2a42611, which mends the two port
faults of release 1.5: the freeze's copy of the matrix ready takes
``m_axis_mat_tready || !m_axis_mat_tvalid``, and ``s_axis_tready`` and
both ``tvalid`` registers clear from the first replicated reset stage.
Every layout was built in the working build folder at 8 threads and judged
on the layout tool's own extraction (flow, at the flow's 666 ps for the 2:1
and single-macro layouts and 714 ps for the square one) and by sign-off's
slack and electrical checks alone (``signoff run CONFIG --only
slack,electrical``), at each level's own period. Layouts 27a to 27e ran
on the working trees of the changes that commits 2a42611 to 81ff8f1 then
committed. Release 1.6's layouts are the 2:1 layout of 27c, the
single-macro layout of 27d and the square layout of 27e.

1. Function
===========

The locked bench of 2dd29db, with the sink_waits run and the reset-edge
requirement, failed on release 1.5's RTL as its pending rows said:
``test=reset`` with "s_axis_tready is not low during reset" and
"m_axis_mat_tvalid is not low during reset" at cycle 1,822, and
``test=sink_waits`` with 1,533 cycles per UE. On the mended RTL all twelve
runs passed (``make bench``: workload and sink_waits at 1,028 cycles per
UE), as did the one-lane test and the bench bad case. ``make function
THREADS=4`` passed lock, design, bench, coverage (99.52% of lines, 99.33%
of branches) and mutants (96.7% over all, 95% in control logic), so the
locked pending rows were dropped.

2. Layouts
==========

===  ================================  =========  ======  =================  ==============  =============
Run  Synthesis                         Level      Cells   Flow setup / hold  Sign-off setup  Sign-off hold
===  ================================  =========  ======  =================  ==============  =============
27a  release 1.5's script as it stood  2:1 (666)  67,026  -16.5 / +3.0       -9.9            +2.9
27a  the same                          m64 (666)  64,865  +8.9 / +1.4        not run         not run
27b  like release 1.5's m64 file       m64 (714)  66,832  +3.2 / +8.1        +54.6           +6.7
27c  like release 1.5's 2:1 file       2:1 (666)  64,727  +5.8 / +5.0        +7.9            +6.0
27c  the same                          sq (714)   64,727  +19.8 / +7.4       +24.7           +7.6
27c  the same                          m64 (714)  65,289  +11.2 / +5.8       +65.1, ports    +6.8
27d  27c, port buffers kept            m64 (714)  65,289  +5.7 / +7.7        +55.7           +7.6
27e  27d, spare flops restored         sq (714)   64,727  +19.2 / +7.4       +24.3           +7.2
===  ================================  =========  ======  =================  ==============  =============

Slack is in ps. The level column gives the period of the sign-off
columns; the flow columns are at the flow's 666 ps for the 2:1 and
single-macro layouts and 714 ps for the square one. Cells are synthesis's
own count (``FLOW-040``). "Ports" marks the single-macro layout of 27c,
which failed sign-off's electrical check.

27a. The mends alone moved synthesis far from release 1.5's netlist: 67,026
cells in place of 65,057, its estimate 27 ps short of 666 ps in place of
6 ps, and the operator choices of many units changed (lanes 10,875 and
10,841 cells, correlator 8,355, LDL 8,202, against release 1.5's 10,579 a
lane, 8,000 and 7,877). The 2:1 layout placed with +1.0 ps and came out of
the tree at -42.6 ps with 681 failing endpoints; routed, it missed 666 ps
by 16.5 ps on ``m_axis_mat_tready`` to ``u_egress.m_axis_mat_tdata[68]``
(flow), and sign-off read -9.9 ps at ``u_ingress.end_gain[3]`` to
``u_tracker.correction[11]``. The matrix ready's worst path ran through
nine cells, the last two an OA332 of 47.6 ps and a NAND2 before the data
pin. The layout was not kept.

27b. Synthesis can build each operator as an earlier run did
(``synthesize -like``, meant for a small change of the text). Like
release 1.5's own single-macro synthesis, only 269 of 274 operators were
built as that file tells, and the netlist grew to 66,832 cells.

27c. Like release 1.5's 2:1 synthesis, all 274 operators were built as
the file tells for both design files: 64,727 cells for the 2:1 RTL and
65,289 for the single-macro RTL, whose wrapper holds no operator. The 2:1
layout met 666 ps at sign-off with +7.9 ps, its worst path the matrix
ready's (``m_axis_mat_tready`` to ``u_egress.m_axis_mat_tdata[162]``),
against +9.7 ps in release 1.5. The single-macro layout met 714 ps with
+65.1 ps but failed sign-off's electrical check: its place-stage repair
had folded the port buffer of ``m_axis_mat_tready`` into the OR gate of
the output register's load enable (``port_buffers``). The square layout
met its slack, but the physical check failed ``spare_cells``: the same
repair had made the spare flop ``spare_044_sdfhx1_13`` an SDFHx3.

27d. ``flow/port_buffers.tcl`` now gives an input a new buffer at its pin
after each setup repair where the repair has taken it away. It renewed
``m_axis_mat_tready`` in the single-macro placement and nothing in the 2:1
and square layouts. The single-macro layout then passed the electrical
check with +55.7 ps and +7.6 ps.

27e. ``flow/place_repair.tcl`` now gives each spare flop the cell that its
name gives after the place-stage repair. It restored
``spare_044_sdfhx1_13`` in the square placement and nothing in the other
two. The square layout passed the physical check and sign-off's slack and
electrical checks with +24.3 ps and +7.2 ps.

The 2:1 layout came out of 27c, 27d and 27e with the same final DEF
(``bceef51f...``), rebuilt from synthesis twice; the single-macro DEF of
27d is ``8a5a1c93...`` and the square DEF of 27e ``f6d072c2...``. The own
checks passed on all three: the floorplan check with its bad cases, the
physical check, equivalence of each final netlist against its RTL
(EQUIVALENT), the shift simulation of all 16 chains and the four-state
runs.
