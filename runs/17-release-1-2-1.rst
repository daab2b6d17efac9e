.. ============================================================================
.. 17-release-1-2-1.rst
.. Release 1.2.1, the metal-only change laid out again
.. ============================================================================

=====================================================
Run 17: Release 1.2.1, a Repeatable Metal-Only Change
=====================================================

Release 1.2's stage of the metal-only change did not repeat between
processes, so a rebuild of its commit could lay out another change. Run 17
mends that at its cause, lays the same change out again with the fewest top
masks that the spares allowed, names the one cell that sign-off's frozen
check counts as removed, and releases the result as 1.2.1. The function, the
RTL, the patch, the model and the cases are release 1.2's.

1. Repeatability
================

``flow/eco_assign.py`` built the edges of its cost from a Python set of net
names. Python salts its string hash in each process, so the edges came in
another order, the floating-point sums of the cost changed in their last
bits, and the annealing accepted other moves. The inverter chosen for an
AO22 that is split into an AOI22 and an inverter, and the centroids of the
ports in an AO22's or a new register's fan-in, were also taken from sets.
Every one of these is now taken in name order (b2fba4e). The other scripts
of the stage were read for the same fault: ``eco_diff.py``,
``eco_patch_sdc.py``, ``eco_rename.py`` and ``eco_shapes.py`` iterate only
lists, dicts filled in file order, or sorted sets, and ``eco_reference.py``
now checks its names in sorted order too. The layout sessions iterate the
database's own lists and Tcl dicts, which keep their insertion order, and
every session runs at the pinned thread count of ``FLOW_THREADS``.

``make eco-repeat`` runs the difference, the patch constraints, the
mapping, the assignment, the reference netlist, the renaming of the spare
flops and the shape counts again, in two processes under the string hash
seeds 1 and 6, and compares their 13 outputs with each other and with the
stage's own, byte for byte. It runs within ``make signoff`` and ``make ci``.
On the assignment script of release 1.2 (f32dd2a) it failed as it must::

    eco_assign: after annealing, cost 50423, latest register input +67.3 ps ...
    eco_assign: after annealing, cost 48905, latest register input +67.3 ps ...
    eco-repeat: FAIL plan.tcl differs between hash seeds 1 6
    eco-repeat: FAIL spares.tsv differs between hash seeds 1 6
    eco-repeat: FAIL assign.txt differs between hash seeds 1 6
    eco-repeat: FAIL net.v differs between hash seeds 1 6
    eco-repeat: FAIL the stage does not repeat

Since 9059972 the target passes ``--macros``, which that script refuses, so
it stops at that step (``eco-repeat: a step failed under hash seed 1``). A
copy of it that only accepts and ignores ``--macros`` gave the same two
costs and the same failures at d726f23.

Under the seeds 1 and 2 that script happened to give one assignment, and so
did 3, 4, 5 and 7, while 6 and 8 gave costs of 48,905 and 49,052; the
target's seeds are therefore 1 and 6. With the ordered script the two
processes agree with each other and with the stage under 1 and 6, and
under 1 and 2 and under 6 and 8 before the assignment read the macro
outlines.

The whole stage then ran from empty build folders under two more hash
seeds: in the release run (section 5, ``PYTHONHASHSEED=11``) and in the CI
run on a clean clone (``PYTHONHASHSEED=22``). Both final DEFs have the
SHA-256 of the working tree's, whose stage ran under Python's random seed:
``b8081de7...``. Before the route was changed, the ordered
assignment gave release 1.2's layout again (``2865a28b...``), and an
intermediate layout (17d below) came out byte for byte equal in the working
tree and in a clean clone under seed 11.

2. The removed cell
===================

Sign-off's frozen check reports ``cells_removed=1`` while its items pass
and the COMPONENTS of the two DEFs are equal. Its folder holds the dumps that
it compares: the instance lists of both layouts are equal (176,699 each), and
so are the instance sets of the two netlists that it writes. What differs
is one instance's connections. In release 1.1 the tie-low cell
``u_scorer.rpt_data[14]$_DFF_P__65`` (``TIELOx1_ASAP7_75t_L``) drives net
``net65`` into the D pin of ``u_scorer.rpt_data[14]``, report bit 14, which
was constant. The change moves that D pin to the clip logic, and net65,
which feeds nothing more, is removed with its wire. The cell keeps its
place, and the netlist lists it with no connection::

    start.v:  TIELOx1_ASAP7_75t_L \u_scorer.rpt_data[14]$_DFF_P__65  (.L(net65));
    final.v:  TIELOx1_ASAP7_75t_L \u_scorer.rpt_data[14]$_DFF_P__65  ();

The instances that connect to nothing rise from 102,919 to 102,920, and
the frozen check counts that cell as removed from the logic. The hand-off
netlist lists the cell like the fill and decap cells, the hand-off LEF
shows no internal cell, and the GDS holds it in place. An integrator's LVS
sees the cell in both the layout and the netlist, with its output pin
floating in both, so it matches, and no net is left with an input but no
driver. Sign-off's lvs check passed (section 5). The cell stays in the
netlist.

3. Masks
========

Release 1.2 destroyed the wire of every touched net and routed it again on
any layer, and the router moved other nets to make way: M6 changed on 108
nets, V6 and M7 on 45, and 9 untouched nets had other wiring, one of them a
clock leaf net. ``runs/eco_shapes.tsv`` now gives shapes by layer for touched
and untouched nets apart, and whether each mask changes. A net is touched
when the change gives it other pins, makes it or removes it.

Each attempt below routed the same plan, was judged at global route by the
guides of the touched nets and by the shape counts, and was timed on the
router's extraction at SS before any sign-off run. Runs 17a to 17e are
layouts of the working tree.

=====  ==============================================  ========  =========  ======  =======  ============
Run    Change of the route                             Guides    Untouched  M6      V6 / M7  Setup at SS
                                                       above M5  changed    nets    nets     (router)
=====  ==============================================  ========  =========  ======  =======  ============
16     wires destroyed, every layer                    107       9          108     45 / 45  +16.0 (s/o)
17a    wires kept, touched nets without wire above M5  18        5          9       3 / 3    not timed
       held to M2-M5 (``set_net_routing``)
17b    as 17a, and every other net's wiring fixed      18        0          3       1 / 1    -244.5
17c    as 17b, and the router's top layer M5           18        0          19 (*)  9 / 9    not timed
17d    as 17b, timing driven, and a probe route frees  59        0          40      22 / 22  +15.6
       nets on paths within 15 ps or over 280 ps slew                                        (+20.0 s/o)
17e    as 17d, and the assignment prices connections   21        0          7       5 / 5    +14.1
       by their length around the SRAM columns                                               (+26.0 s/o)
=====  ==============================================  ========  =========  ======  =======  ============

The guides column counts touched nets whose global route reaches above M5;
the mask columns count every net, touched or not, whose shapes on that
layer differ from release 1.1's. Setup is the design's worst path at SS on
the router's extraction, and (s/o) sign-off's slack check on the same
layout.

(*) In 17c the 19 touched nets that already had wire above M5 were routed
anew and lost it, so their M6, V6 and M7 shapes were removed rather than
kept.

Layout 17a kept the touched nets' wires, and the router added or cut their
branches; no check_wiring fault remained. A range below a net's existing
wire has the router route it anew, so nets with wire above M5 keep every
layer. Five untouched nets still moved. In 17b every net that the change
does not touch has its wiring fixed for the route, and none moved since.
Three touched nets still joined their new branches through M6 and M7, but
setup at SS fell to -244.5 ps: held to M5, the connections from the
ingress in the west column to spare groups 014, 020, 026 and 032 east of
bank a0 ran around the SRAM column (``u_ingress._2594_`` grew from 63 to
160 um). M4, the one horizontal layer up to M5, is blocked over the
macros. In 17c the router's own top layer of M5 routed the nets with upper
wire anew, which removes their top shapes instead, and was dropped.

Layout 17d routes by slack, and a probe route first holds every low touched
net to M5 and lists those on paths with less than 15 ps of setup slack at SS
(53 nets), and those whose slew passes 280 ps (13 nets). The final route
gives those 57 nets every layer. Sign-off's slack check passed at +20.0 ps
and its electrical check, which had found ten pins up to 0.375 ns of slew
with only the late nets freed, passed too. M6 still changed on 40 nets. 34 of
them were nets that the probe freed, most of them from the ingress across
bank a0.

Layout 17e mends that at the assignment. The cost takes each connection's
length around every SRAM column in its way, with macros closer than 2 um
taken as one block, so cones stay in the west column or take the row under
the field. The change then uses 122 spares in 26 groups (3 more buffers for
long nets), the probe finds no late path and frees 3 nets for slew, and
sign-off's setup at SS is +26.0 ps, on the same path as release 1.1.

The masks that change are still every metal and via mask from M1 to M7. The
nets that need M6 or M7 in the final layout are these seven.

====================  ====  ========  ========  ==============  ==========================================
Net                   Pins  M6 added  M7 added  Pins x, y (um)  Why above M5
====================  ====  ========  ========  ==============  ==========================================
``net3916``           15    8.4 um    0         4-24, 12-80     M7 trunk of release 1.1, new branch on M6
``net948``            19    10.6 um   22.4 um   5-17, 57-134    M7 trunk of release 1.1, new branch on M6
``u_ingress._0039_``  6     0         0         6-15, 12-19     V5 via onto its M6 wire, M6 shape split
``u_tracker._0485_``  6     0.1 um    0         13-51, 12-83    V5 vias onto its M6 wire
``u_ingress._0220_``  5     48.7 um   23.9 um   7-58, 102-132   probe, 292.8 ps of slew held low, across
                                                                bank a0
``u_ingress._0419_``  5     6.7 um    85.4 um   6-13, 12-109    probe, 314.4 ps of slew held low, 97 um
                                                                up the west column
``u_ingress._0433_``  5     50.9 um   28.7 um   6-59, 118-147   probe, 311.0 ps of slew held low, across
                                                                bank a0
====================  ====  ========  ========  ==============  ==========================================

The first four already had wire on M6 or M7 in release 1.1 and gained a
load; the router joined the new branch to that wire, and a range below it
would have routed the whole net anew. The last three are cut-point nets
behind small cells of release 1.1 whose added wire held to M5 passed the
probe's slew bound. Two of them still run from the ingress to spare
groups in the channel east of bank a0. Keeping M6, V6 and M7 would need the
assignment to give those cones spares in the west column and the row under
the field only, or a spare buffer at each such cut point, and joins that
avoid the upper wire of the first four; none was tried.

4. Closure
==========

Every bar of release 1.2 was measured again on layout 17e, in the release
run of section 5. The table compares it with run 16. Timing is sign-off's
unless a row says otherwise, and the new paths of the layout tool are those
that ``make report-eco`` printed in the same run.

=================================  =========================  =========================
Figure                             Run 16, release 1.2        Run 17, release 1.2.1
=================================  =========================  =========================
Spares in use                      119 in 23 groups           122 in 26 groups
Nets touched, new                  239, 105                   245, 108
Untouched nets rerouted            9                          0
Nets changing M6 / V6 / M7         108 / 45 / 45              7 / 5 / 5
Masks that change                  M1 to M7, V1 to V6         M1 to M7, V1 to V6
Setup slack, func, SS / FF         +16.0 / +140.0 ps          +26.0 / +138.6 ps
Hold slack, func, SS / FF          +21.5 / +12.5 ps           +22.1 / +12.5 ps
Setup slack, shift, SS             +1,736.9 ps                +1,736.4 ps
Worst new path, setup at SS        +16.0 ps, into             +27.1 ps, into
                                   ``head_clip[2]``           ``spare_025_sdfhx1_13``
New paths, layout tool's timer     +3.1 ps setup at SS        +14.1 ps setup at SS,
                                                              +58.6 ps hold (shift, SS)
``m_axis_rpt_tdata[14]``, SS       +100.3 ps                  +125.2 ps (355 ps budget)
Clock insertion, SS (own check)    366.0 ps                   366.0 ps
Clock skew, sign-off / own check   45.1 / 55.5 ps             45.1 / 55.4 ps
Port register skew, SS             27.1 ps                    27.1 ps (24.3 ps func)
Power, outside the macros          150.0 mW, 50.06 mW         150.0 mW, 50.09 mW
IR drop                            0.55%                      0.55%
Frozen: added, removed, resized,   0, 1, 0, 0, 248            0, 1, 0, 0, 245
moved, nets rerouted
Hold buffers (scan links)          3,313 (802)                3,313 (802)
Scan enable tree                   489.7 ps, 756 cells        489.8 ps, 756 cells
=================================  =========================  =========================

The worst setup path at SS is release 1.1's own (``u_ingress.fill_word[114]``
to ``u_correlator.term_q[4][7]``), and the worst new path, from
``u_ingress.slot_1_beat[244]`` into the spare flop of a head clip group, has
+27.1 ps. The scan chains are release 1.1's: the shift simulation passed
through all 16 chains (13,606 flops, 1,718 cycles at 5.0 ns), and the
four-state reset simulation passed on the RTL and the netlist. ``make
equivalence`` proved the new synthesis against the patched RTL and the
changed netlist against the new synthesis (both EQUIVALENT), and
``equivalence-bad`` ended NOT-EQUIVALENT, as it must. ``make
handoff-compare`` found the hand-off LEF equal to release 1.1's (5,574
lines) and two arcs from ``clk`` at ``m_axis_rpt_tdata[14]`` in each
Liberty view, and its bad case failed on the moved pin and the missing
arc. The hand-off views timed alone came within 0.17 ps of sign-off in
each mode and corner.

The assignment's delay model reads late: its latest register input is
149.0 ps past the required time, where sign-off gives +27.1 ps. It was not
refitted, since the probe route found no late path and sign-off judges the
layout.

5. Release run
==============

``make release THREADS=8`` ran once on a fresh clone of commit 9059972 with
an empty build folder, an empty home folder and ``PYTHONHASHSEED=11``,
beside the folder of the locked limits and the locked testbench. It
rebuilt release 1.1's layout (final DEF SHA-256 ``b3b94a3c...``), applied
the change (final DEF SHA-256 ``b8081de7...``, equal to the working tree's),
ran ``make eco-repeat`` (13 outputs equal under hash seeds 1 and 6 and to
the stage's), made the whole ``make signoff`` job and then the sign-off run
with ``--release``. The job took 51 minutes 38 seconds, and GNU time gave
12.0 GB as the largest resident set of one process. The verdicts::

    SIGNOFF PASS olingo_sre: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS olingo_sre: 30 passed; not applicable: antenna, rebuilt, levels, faults

In both runs the lock check (none of the 56 locked files, the testbench
and its pending list among them, missing or changed) and the frozen check
passed, the latter with 0 changes to ports, base
layers, pins, pin order and outline. The goals check judged all three:
1,028 cycles per UE, 45,072 um2 of die and 50.09 mW outside the macros
against at most 58.1 mW. The release run's record check found every figure
equal to ``runs/signoff.csv``, which the first run wrote. Coverage and
mutants are at release 1.2's figures: lines 99.51%, branches 99.32% (436 of
439), mutants 96.7% and 95% with the same survivors. The drc deck ran 258
rules with no violation, and lvs found no short, open or missing label.

The CI run, ``.ci/run`` on a clean clone of 3ac3cd3 with an empty home
folder and ``PYTHONHASHSEED=22``, passed in 1,605 seconds (``ci: 24
passed, 0 failed``, ``make eco-repeat`` among them), and its final DEF of
the change had the same SHA-256. Commits e27387f and d726f23 then
made the change's timing set-up and command lines shared, with the same
rebuilt layout, and ``.ci/run`` on a clean clone of af7a703 (empty home,
``PYTHONHASHSEED=33``) passed in 1,545 seconds with the same final DEF.

What was not checked: the layout sessions of the stage (places, arrivals,
probe and route) are repeated only by the three whole builds above, not by
``make eco-repeat``. The GDS of the release run was not compared with the
working tree's, since its date records differ.

The picture of the change, ``doc/eco.png`` at 9059972, reads "122 of 658
spare cells" and "244 nets routed again", where this record says 705
spare cells and 245 nets. The picture counts the spare gates and flops
alone, leaving out the 47 tie-low cells (705 less 47 is 658), and the nets
that the changed layout holds with other wiring than release 1.1's,
leaving out ``net65``, which the change removed (244 and 1 make the 245
touched nets). The picture and its script stay at 9059972; release 1.3 is
a full layout, and its repository no longer builds the change.
