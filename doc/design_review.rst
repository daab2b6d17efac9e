.. ============================================================================
.. design_review.rst
.. Plan review findings and their fixes
.. ============================================================================

==========================
Olingo-SRE Design Review
==========================

1. Findings
===========

The architecture plan was reviewed before design work, from the
requirements and the plan alone. Each finding below was shown with a
worked case, and the plan was fixed before the RTL was written. The table
gives the failing case, its severity, the fix and the test or run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The read of UE n still needs its occasion 0 bank when the fill of
       UE n+2 starts writing it, so a single-port bank would lose about seven
       beats per UE or stall the fill to about 1,034 cycles per UE.
     - Serious
     - The occasion 0 bank is read 12 words ahead into a 12-word queue, and
       the tracker latency is bounded at 40 cycles.
     - SRAM wrapper assertion (no read with a write), and bench run workload
       (cycles_per_ue at most 1,028, s_axis_tready assertion).
   * - 2
     - A freeze between an SRAM read and its capture drops the word, because
       the macro drives unknown data once ce_in is low.
     - Serious
     - Capture registers on the free-running clock, loaded by a delayed read
       flag. The freeze stops only read issue and the stages after capture.
     - Bench run phases (ready drops in every phase of the read slot and at a
       release), bit-exact.
   * - 3
     - A UE sent twice in a row read its filter state before the first copy
       wrote it back, and a clear after a UE was overwritten by that UE's
       write-back.
     - Serious
     - State is read once occasion 0's angle is ready, and reads,
       write-backs and clears are served in stream order.
     - Bench run repeat (same UE twice, clears, gain change).
   * - 4
     - A legal sink that waits for tvalid before raising tready froze the
       block for good after reset.
     - Serious
     - The freeze rises only for a matrix beat that a low ready held back
       at the last edge and that the output register still holds, or for a
       full four-entry report queue; the registered copy of the ready takes
       ``m_axis_mat_tready || !m_axis_mat_tvalid``.
     - Bench runs backpressure (seed 2 sinks wait for tvalid), report_stall
       and sink_waits (both sinks raise tready with tvalid, at most 1,028
       cycles per UE).
   * - 5
     - The kit's SRAM model ORs each write into the old word, so a correct
       design fails in simulation from the third UE.
     - Serious for verification
     - The project's own macro models overwrite on write and drive unknown
       data when ce_in is low. Sign-off names them as the macros' models.
     - Bench run workload, bit-exact on every UE.
   * - 6
     - Four bank pairs, a west column and an east region took 327 um against
       316 um, and the tracker's SRAM did not fit under the field.
     - Serious
     - Channels of at least 14 um, the tracker SRAM flush north in the west
       column, ramp generators in the east region, widths from synthesized
       areas.
     - Floorplan check in CI (17 legal macros in N or MY, taps in every
       channel).
   * - 7
     - A hand-built clock trunk to an east tap put free and gated sinks 62
       to 85 ps apart against a 60 ps limit.
     - Serious
     - The tree builder builds the whole tree from the clock pin, with clock
       wires estimated on M5, balanced through the clock gates.
     - Clock latency and skew report over every sink at SS and FF.

2. Second review
================

A second reading of the plan and the requirements gave the cases below.
They are covered in the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 8
     - A matrix stall of more than about 16 cycles lets a word-by-word
       release rule write the occasion 0 bank while the old UE still reads
       it. With one lane it happens without a stall.
     - Serious
     - Bank-wise release. A bank is filled only after the last read of its
       previous UE has been issued, and s_axis_tready falls until then.
     - SRAM wrapper assertion in every run, and bench runs backpressure and the
       one-lane project test.
   * - 9
     - The output register, moved on by a one-cycle-old copy of tready,
       loses one beat and repeats another when tready toggles.
     - Serious
     - The tready pin moves the output register and skid buffer directly,
       within the port budget. The registered copy drives only the freeze.
     - Bench runs backpressure and phases, bit-exact with AXI rule checks.
   * - 10
     - Header-only packets start UEs and occasions faster than the buffer
       and the tracker take them, so one UE's output is lost.
     - Serious
     - s_axis_tready falls until a bank is free and the tracker has taken
       the previous occasion. The specification states this bounded wait.
     - Bench run malformed (header-only UEs back to back, a UE of four
       header-only occasions).
   * - 11
     - A burst of clear commands after a UE is lost, and a clear between a
       UE's occasions is undone by that UE's write-back.
     - Serious
     - One restart flag per UE, set by a clear at once and sampled and reset
       by that UE's next occasion 0 header. Clears need no queue.
     - Bench run repeat (30 clears in a burst, a clear between occasions 1
       and 2).

3. Implementation review
========================

A reading of the landed implementation, against the requirements and the
project's own rules, gave cases 12 to 15. Nothing was run for the reading
itself. Each case was fixed at its cause and is covered by run 08, the one
``make signoff`` from a clean checkout.

A review of release 1.0, from its sign-off figures, its per-instance power
and its layout, gave cases 16 to 20. Each is covered by run 11, the ``make
signoff`` of the clock-gated design, and by run 12, the release run of 1.1,
which repeated its layout and figures.

Cases 21 to 25 are those of the clip status bit of release 1.2 (report bit
14), which the patch ``eco/clip.patch`` adds to the RTL, cases 26, 27 and
30 to 34 those of its metal-only change, cases 35 to 39 those of release
1.2.1, which lays out the same change again, and cases 28 and 29 those of
the review of release 1.1. Cases 21 to 25 are each covered by bench run
``test=clip``, whose case generator also fails unless the model's clip bit
of every UE equals the one that the case was built for; the others name
their run in the table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - Both modes held ``scan_en`` by case analysis, so the net from
       ``scan_en`` to the scan enable pins of 13,559 flops and the clock
       gates was timed only by the layout's own multicycle. A slow or
       unbuffered tree, which must settle within one 5 ns shift cycle before
       capture, would have passed every sign-off check.
     - Serious
     - The shift SDC times ``scan_en`` as a live input. Its budget is the
       2.5 ns of the scan ports, whose entry of the limits matches it in the
       shift mode.
     - Run 08: sign-off slack and sdc checks in the shift mode, worst
       ``scan_en`` path +659.7 ps setup at SS and +22.6 ps hold at FF.
   * - 13
     - The run records gave the worst slack but not the paths, so a reader
       could not tell what limits the setup margin.
     - Moderate
     - ``make report-paths`` lists the five worst setup paths at SS, the
       worst hold path at FF and the worst shift and ``scan_en`` paths, on
       sign-off's parasitics, and ``make signoff`` runs it.
     - Run 08, section 2 of its record.
   * - 14
     - Hold buffers were not accounted for. Run 02 inserted 3,854, and the
       layout of run 06 held 5,605, 6.4% of its cells.
     - Moderate
     - ``make report-hold`` sorts them by class. The 40 ps padding of the
       registered inputs came from a setting and was removed, which took
       742 port buffers out. The other classes rest on real paths.
     - Run 08, section 3 of its record (5,474 hold buffers).
   * - 15
     - The README called the block signed off, while the project's rule
       asks for one ``make signoff`` from a clean checkout that gives
       SIGNOFF PASS, and that run had not been made.
     - Serious
     - The README said that the run was still to be made until run 08, and
       its status and targets now name run 08 and its commit.
     - Run 08 (SIGNOFF PASS, every own check passing).
   * - 16
     - Only the ten freeze gates stopped a clock. 8,593 of 13,559 registers
       held their value through a recirculating multiplexer and took the
       clock at every edge, and registers drew 28.3 mW of the 64.6 mW
       outside the macros at the workload.
     - Serious
     - Every group of eight or more registers that shares an enable has a
       clock gate of its own, test-enabled by ``scan_en``, with the freeze
       joined into its enable (93 gates). Groups with a synchronous reset
       see the clock during reset. The egress output registers keep their
       multiplexers, since their ready pins cannot reach a gate enable in
       their budget.
     - Run 11: 50.0 mW outside the macros (goal at most 58.1 mW), 11,912
       registers behind a gate, freeze and phasor paths single cycle at SS
       and FF, four-state reset simulation and sign-off's gate simulation
       passing.
   * - 17
     - The scan chains were stitched by location before the clock tree, so
       half of the links joined flops of different clock leaves. 3,986 of
       the 5,474 hold buffers (6.2% of the cells) delayed scan links.
     - Moderate
     - The chains are restitched after the tree from whole leaves, with a
       cost on each step to a later clock, and the hold margin is derived
       from the measured step from the estimate to the extraction.
     - Run 11: 802 scan hold buffers (at most 1,993), 13,023 of 13,590
       links within a leaf, scan shift through all 16 chains.
   * - 18
     - The ``scan_en`` tree was what repair made of it: 22 small cells deep,
       1.56 ns from the pin to the farthest clock gate at SS.
     - Moderate
     - A planned tree from the southwest pin, with a trunk of repeaters and
       four levels of grouped buffers, dont_touch.
     - Run 11: 489.7 ps to the farthest pin at SS (at most 500 ps), 756
       cells with the port buffer.
   * - 19
     - The README named release 1.0 by a tag that a clone of the main
       branch does not carry.
     - Minor
     - Releases are named by commit, and the README says how release 1.0
       is rebuilt from commit 2885af2.
     - README, section 2.
   * - 20
     - 6,574 buffers named by repair (6.2 mW) were not accounted for.
     - Moderate
     - Traced to the nets that they serve: 1,013 formed the ``scan_en``
       chain, now the planned tree, and most of the large fan-outs were the
       enables of recirculating multiplexers, which clock gating removed.
       The rest serve data-path selects and the occasion buffer's controls
       across the macro field, which the floorplan cannot shorten.
     - Run 11, section 4 of its record: 4,244 such buffers.
   * - 21
     - A flag taken from the saturated 12-bit value would also be set by the
       components 32,744 to 32,759, which round to exactly 2,047. No negative
       component saturates, since -32,768 rounds to -2,048.
     - Serious
     - The flag is the rounded value compared with 2,047, which holds for
       the components 32,760 to 32,767 alone (block specification,
       section 2.1).
     - Bench run ``test=clip``: 32,759, 32,760 and -32,768 in the I and the
       Q half, each in a UE of its own, and a sweep of 32 UEs with one
       clipped component each, over the 16 positions of both port slots.
   * - 22
     - Both port slots round every beat, so a flag taken from the rounding
       alone would count headers, configuration beats and beats that are
       dropped.
     - Serious
     - Only a sample beat that is written to the occasion buffer sets the
       flag.
     - Bench run ``test=clip``: clips only in occasion headers, in gain,
       offsets, clear and unknown packets inside a UE, in three beats after
       the 256th, in a dropped out-of-sequence packet and in a packet with no
       UE open, each reported without clip.
   * - 23
     - A clip in the 256th beat of occasion 3 must reach the report of its
       own UE, although the UE closes at that beat, and must not reach the
       next UE, which can start at the next beat.
     - Serious
     - The head's clip flags reach the UE's flag one cycle after the write,
       and the end field also loads in the cycle after an occasion ends. A
       UE start clears the UE's flag but not the value that the end field
       takes in that cycle.
     - Bench run ``test=clip``: a clip in the 256th beat of occasion 3 and
       one in the first stored beat, each followed at once by a UE without
       clip.
   * - 24
     - A UE that closes early, by sequence, after a short packet or at a
       header-only occasion 3, ends its missing occasions without sample
       beats, and must report the flag of what it stored.
     - Moderate
     - The close steps write no sample beat, so the flag keeps its value to
       the end fields.
     - Bench run ``test=clip``: sequence closes with a stored clip and with a
       clip only in the dropped packet, short packets with and without a
       clip in their last stored beat, and a clip closed by a header-only
       occasion 3.
   * - 25
     - The flag travels in the UE record through the tracker, the occasion
       buffer, the Gram accumulator and the scorer, whose record registers
       hold under the freeze.
     - Serious
     - The record registers carry one more bit, under the same clock gates
       and freeze as the rest of the record.
     - Bench run ``test=clip``, under random backpressure on both streams.
       The bench counts the cycles in which a matrix beat is held against a
       low registered ready, and fails the run if none falls in a UE with
       clip.
   * - 26
     - A 16-input OR of the rounding's saturation terms behind the slot
       registers, built from spare gates of drive one spread over 115 um,
       misses setup at SS by 649 ps.
     - Serious
     - The head's clip flags are registered in four groups of four
       components, and the spare assignment follows the start layout's
       arrivals (run 14, attempts 1 to 3e).
     - Run 14, ``make report-eco``: new paths +31.3 ps at SS.
   * - 27
     - The change gave each new register's output a net of its own, which
       took the spare flops off the scan links that they drove (14 undriven
       scan inputs).
     - Serious
     - The change joins the spare flop's existing output net, so the chains
       keep their order.
     - Run 14, sign-off's structure and constrained checks of the changed
       layout (``make layout-checks``).
   * - 28
     - The hold step check passed a slack file that lacked an endpoint, and
       the scan enable report passed a scan flop off the tree and a tree net
       without parasitics.
     - Moderate
     - Both fail on these inputs now.
     - ``make report-hold-step-bad`` (in CI) and ``make
       report-scan-enable-bad`` (in ``make signoff``), run 13.
   * - 29
     - Release 1.1 has 1,523 functional hold buffers against 470, never
       traced.
     - Minor
     - Traced in run 13: 1,003 sit on short paths between registers of two
       different clock gates, where the derate of the unshared clock paths
       needs the margin. The gates are to be copied by region in the next
       base-layer release, and the second repair's margin derived from its
       own step.
     - Run 13, ``make report-hold-trace``.
   * - 30
     - The QN of a spare flop, a cell of drive one, drove its far load
       115 um away and its own scan link: slew at SS 0.377 ns on 4 pins,
       against 0.32 ns (run 14), and 0.429 ns on 5 pins in a later draft,
       where no spare buffer lay within 20 um.
     - Serious
     - A net behind a spare gate or flop with more than 90 um of half
       perimeter takes the free spare buffer nearest its driver, within
       30 um, and its far loads move behind it.
     - Run 15, sign-off's electrical check of the changed layout; run 16,
       the release run.
   * - 31
     - Sign-off's equivalence check compared the changed layout with a
       whole new synthesis of the patched RTL, which builds some unchanged
       arithmetic otherwise: 197 correlator and lane registers were left
       undecided, and 10 with the operators built as in release 1.1.
     - Serious
     - The synthesized netlist of release 1.2 is release 1.1's with the
       cones of the changed and new registers copied in from the new
       synthesis (``make eco-reference``).
     - Run 15, sign-off's equiv check, 6 of 6 items in 101 s; run 16.
   * - 32
     - The equivalence tool's one proof of the changed netlist against the
       patched RTL ended inconclusive (exit 2), so the own check of the
       change proved nothing.
     - Moderate
     - Two proofs: the new synthesis against the patched RTL, with its
       stages as hints, and the changed netlist against the new synthesis,
       with each spare flop named after its register from the spare table.
     - ``make equivalence`` and ``make equivalence-bad`` in CI and in the
       release run (run 16).
   * - 33
     - Mapped for area, the patch used AO22 and AOI22 cells, of which each
       spare group has one and the west column, beside the ingress, only
       five; the cones ran out to spares 45 um east and back, and a new
       register's input missed setup at SS by 20.8 ps at sign-off. The
       assignment's delay model took 30 ps a gate and a fixed required
       time, and read that path 77 ps late, others 200 ps late that met.
     - Serious
     - The patch is mapped for the cut points' arrivals (more NAND2, OAI22
       and inverters), each register input's required time comes from its
       flop's clock arrival in the start layout, and spare delays are
       fitted by cell type to the paths of run 14's layout.
     - Run 15, sign-off's slack check of the changed layout; run 16.
   * - 34
     - Nothing checked that the hand-off LEF of a metal-only change equals
       release 1.1's, or that the Liberty views time the new output
       register of ``m_axis_rpt_tdata[14]``.
     - Moderate
     - ``make handoff-compare`` holds the LEF to one written from the start
       layout and looks for the arc in both views, and
       ``make handoff-compare-bad`` shows it fail on a moved pin and a
       missing arc.
     - CI and the release run (run 16).
   * - 35
     - The spare assignment did not repeat between processes. Its cost's
       edges, the inverter chosen for a split AO22 and the centroids of
       fan-in ports came from Python sets, whose order follows the string
       hash seed of the process, so a rebuild could lay out another change.
     - Serious
     - Every set that reaches a cost, a choice or an output is taken in
       name order. ``make eco-repeat`` runs the Python steps of the stage
       and the mapping in two processes under hash seeds 1 and 2 and
       compares their outputs with each other and with the stage's.
     - ``make eco-repeat`` in CI and in the release run; its failure on
       the assignment script of release 1.2, and the final DEF of two
       clean builds under other hash seeds (run 17).
   * - 36
     - The router moved the wiring of nets that the change does not touch
       to make way for the touched ones: nine nets in release 1.2, one of
       them a clock leaf net.
     - Moderate
     - Every net that the change does not touch has its wiring fixed for
       the route, and the shape counts split touched and untouched nets.
     - ``runs/eco_shapes.tsv``, 0 untouched nets changed (run 17).
   * - 37
     - Every touched net lost its wire and was routed again on any layer,
       so the M6, V6 and M7 masks changed on 45 to 108 nets, though 143 of
       the nets existed in release 1.1.
     - Moderate
     - Touched nets keep their wires, and the router adds or cuts the
       branches. Those that stay on M5 and below are held there. A net with
       wire above M5 keeps its range, since a range below its wire has it
       routed anew.
     - ``runs/eco_shapes.tsv`` and run 17, which lists the attempts and
       the nets that still need M6 or M7. Not closed: M6 still changes on
       7 nets, and V6 and M7 on 5.
   * - 38
     - Held to M5, the long connections of the change ran around the SRAM
       field and its channels: setup at SS fell to -244.5 ps on the
       router's extraction, and ten pins broke the 0.32 ns slew limit at
       sign-off.
     - Serious
     - The spare assignment prices each connection by its length around
       the SRAM columns, so the cones stay in the west column or take the
       row under the field. A probe route holds every low touched net to
       M5, then lists those on paths within 15 ps of setup at SS or above
       280 ps of slew, and the final route gives those nets every layer
       (57 nets before the assignment's mend, 3 after).
     - Run 17, layouts 17d and 17e and the release run's slack and
       electrical checks.
   * - 39
     - Sign-off's frozen check counted one cell removed while the DEF
       components of both layouts are equal, and the cell was not named.
     - Minor
     - The cell is the tie-low cell ``u_scorer.rpt_data[14]$_DFF_P__65``,
       whose only net the change removes. It stays placed and is listed
       in the netlist with no connection.
     - Run 17, from the frozen check's own dumps of both layouts.

4. Review of the 1.5 GHz grade
==============================

Section 13 of the Olingo-SRE Architecture Plan, the 1.5 GHz grade, was
reviewed against the requirements, both grades' limits and release 1.2.1's
records. The review
numbers its cases 8 to 11, after the plan review's seven; they are listed
here as G8 to G11, since section 2's cases 8 to 11 are other cases.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G8
     - A ready that only feeds a register tells the block of a transfer
       one edge late, so with ready held high a report is offered again
       and taken twice; dropping tvalid early instead breaks the AXI4-Stream
       rule, and a second register before the freeze puts a fourth beat
       into the three-entry skid buffer.
     - Serious
     - Each ready stays on its output registers' final selects, with every
       other input of their next state from registers. Its registered copy
       feeds the freeze alone. The egress RTL was not changed for the grade.
     - The locked bench's workload and random backpressure runs (no lost or
       repeated beat, 1,028 cycles per UE), and the ready-to-output paths at
       666 ps in runs 19 and 20.
   * - G9
     - Port budgets scaled with the cycle would take 19 to 26 ps from the
       neighbours, so a chip path could miss while both blocks pass.
     - Serious
     - Both grades keep 285, 390, 355 and 357 ps. The ready paths became
       classes of their own in the baseline and must meet 255 and 290 ps.
     - Sign-off of ``olingo_sre_1g5`` with the locked budgets, and the worst
       port path of each interface in run 20.
   * - G10
     - Inside figures that leave out the 21 ps setup uncertainty overrun by
       nearly the whole shortfall.
     - Serious
     - Every inside figure is the period less the budget less 21 ps: 360,
       255, 290 and 288 ps (block specification, section 7).
     - Run 18, whose classes and ready paths are judged against these
       figures.
   * - G11
     - With ``clk`` at 0.714 ns in the design file, the bench and the
       workload power run at the wrong clock for the faster grade, and
       sign-off's power check holds the workload clock to the SDC's period.
     - Serious
     - ``olingo_sre_1g5`` has its own design file, ``design_1g5.json``, with
       ``clk`` at 0.666 ns, written from ``design.json`` and compared in
       ``make check-generated``.
     - The power figures of both grades' sign-off runs in run 20, each at
       its own workload period.

5. Review of the square derivative
==================================

Section 14 of the Olingo-SRE Architecture Plan, the square derivative, was
reviewed against the requirements, the locked limits of ``olingo_sre_sq``
and release 1.3's floorplan scripts, records and picture. The review
numbers its cases 12 to 17; they are listed here as D12 to D17.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D12
     - A level that shares the 2:1 layout's ``[files]`` would judge the 2:1
       DEF and pass, since its die also meets the area goal, and with one
       build folder the last layout built would be judged by every level.
     - Serious
     - The 2:1 files moved to ``signoff/olingo_sre_wide.toml``, which only
       the two 2:1 levels include. The square layout is the flow's square
       variant with its own build folder, work area, results, hand-off
       folder and picture, and ``signoff/olingo_sre_sq.toml`` names its
       own netlist, DEF and GDS. Its floorplan check reads the DEF that
       the level names.
     - ``make check-floorplan-bad FLOW_OUTLINE=square``, whose first bad
       case is the 2:1 final DEF (outline, macro plan, orientation and pin
       spans fail), and ``make check-wide-def``, which compares the 2:1
       final DEF with the released one (release 1.3's in runs 22 and 23,
       release 1.6's since). Since release 1.5
       the locked limits of every level also bound the die's width over
       height (case D21), so sign-off's goals check holds each level's
       outline beside the floorplan check's bad case.
   * - D13
     - Split macro rows filled the south edge with macros and put the
       corner pins under a 256x64, far from the root buffer and port
       cells.
     - Serious
     - The released stacks stand in one row flush north, and the band
       below holds the logic, with the southwest corner in it.
     - The floorplan check (rows, channels, macro plan, corner pins in the
       band) and the own check's insertion and skew (run 22: 289.3 ps and
       40.7 ps at SS).
   * - D14
     - The band is about 20% short for its units, so logic must go up the
       channels, which also carry each SRAM pair's wiring and hold buffers.
     - Serious
     - The band is budgeted unit by unit from the synthesized areas, and
       half of the lanes, part of the ramp generators and the occasion
       buffer are assigned to the channels (block specification, section
       8.1).
     - ``make report-band`` and ``make report-congestion`` on layout 22a
       (run 22, sections 2 and 3): about 3,440 um2 of logic in the
       channels, no channel segment over 56% dense, and no region at the
       router's capacity.
   * - D15
     - A macro row flush with the south core edge puts the SRAM pins half a
       track off M4.
     - Serious
     - The single row flush north keeps the released alignment, and the
       state memory stands one stack gap under A0's stack, its lower edge
       on a track.
     - The floorplan check ``sram_pin_tracks`` (3,387 SRAM pin centres on
       M4 tracks) and its bad case, the state memory moved 0.024 um north.
   * - D16
     - With the new level in ``make signoff`` and ``make release`` from the
       start, a listed miss of the derivative would take sign-off from the
       2:1 levels too.
     - Serious
     - The level had its own target, ``make signoff-sq``, and joined
       ``make signoff`` and ``make release`` once it passed (runs 22 and
       23).
     - The README's statement of the signed-off commit and the release run
       of all three levels.
   * - D17
     - Units laid along the band without regard to the channel mouths leave
       nothing at the mouths for the bank multiplexers and capture
       registers, and put occasion 0's queue where the correlator belongs.
     - Serious
     - The band table plans the west units around channel 0, each
       occasion's logic in and under its own channel, and the east units
       back as far as channel 1.
     - The placed density by unit and segment of layout 22a (run 22,
       section 2) and the band table in the block specification.

6. Review of the single-macro derivative
========================================

The plan's design review numbers its cases on section 15 of the
Olingo-SRE Architecture Plan, the single-macro derivative, 18 to 21. They
are listed here as D18 to D21, each with the fix made in release 1.5 and
the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D18
     - The derivative's wrapper keeps its module name, so both new macros
       of a bank sit under the bank's upper-part path. The macro plan read
       every such macro as a 256x128 and stopped, and the floorplan check
       required 17 macros with every upper-part macro flush north. Both
       scripts are inputs of the released layouts, and only the 2:1 DEF
       had a comparison, so an edit could move the square layout
       unnoticed.
     - Serious
     - The plan and the check learn each stack's parts by master and
       macro count: a 256x128 over a 256x64, or two 256x64 (``u_macro_hi``
       and ``u_macro_lo``) over a 256x64, 17 or 25 macros. The plan places
       each part one stack gap under the one above it, in the same
       arithmetic as before, and the check takes the north-flush macros
       from the plan and compares every macro with its planned place.
       ``make check-square-def`` compares the square final DEF with
       release 1.4's (release 1.6's since), with a bad case, in ``make
       signoff`` and ``make release``.
     - Both released layouts rebuilt to ``37ded585...`` and
       ``613f1e43...`` with the changed plan (``make check-wide-def`` and
       ``make check-square-def``); ``make check-square-def-bad`` fails on
       the 2:1 DEF; the floorplan check's bad cases fail on each layout
       (run 25 for the derivative; the release run for all).
   * - D19
     - With a third layout, which needs its own synthesis and proof, CI in
       series would take at least 2,471 s against an aim of 30 minutes.
     - Serious
     - CI runs the quick checks and the 2:1 layout first, then four lanes
       side by side (2:1 checks at 1.4 GHz, 2:1 layout checks at
       1.5 GHz, the square layout, the single-macro derivative), each
       layout at its pinned 8 threads and each sign-off run at 4. The
       derivatives leave out their GDS in CI, and their floorplan bad
       cases read a copy of the 2:1 DEF, so that no lane rebuilds the 2:1
       layout while another reads it. Each level still routes and each
       level's final netlist is still proved against its RTL.
     - ``.ci/run`` on a clean clone with an empty home; its time is in the
       README and the release record.
   * - D20
     - Sign-off adds 1.5 mW to each macro's own Liberty power, so 25
       macros load the grid with about 134.9 mW, 35% more than the 17,
       not 12%.
     - Minor
     - The drop is read by region over the field in the first run of the
       derivative (``make report-drop``, ``flow/drop_map.py``).
     - Run 25: 135.09 mW of macro power, worst drop 0.70% on VSS in
       channel 2 beside the lanes, the macros' own pins at most 0.29%;
       map in ``runs/25-drop-m64.png``.
   * - D21
     - Sign-off reports the die's width and height, but the limits bounded
       only the area, which the square die also meets, so the 2:1 outline
       rested on the project's own check.
     - Minor
     - The locked limits of every level carry a goal on width over
       height, 1.99 to 2.01 for the 2:1 levels and 0.99 to 1.01 for the
       square one; the project copied the changed limits in.
     - The goals check of each level (``die_aspect``) in the sign-off
       runs of the release run, beside the floorplan check's ``outline``
       item and its bad case.
