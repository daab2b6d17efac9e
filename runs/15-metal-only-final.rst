.. ============================================================================
.. 15-metal-only-final.rst
.. The metal-only change of release 1.2, signed off on the working tree
.. ============================================================================

=================================================
Run 15: Metal-Only Change, Timed, Proved, Signed
=================================================

Run 14 left the change of release 1.2 with a slew miss, no sign-off of its
logic and an own equivalence proof that ended inconclusive. Run 15 is the
sequence of layouts that closed these items, on the working tree of commits
67133b2 to 65e29ae, judged by sign-off's layout checks, then by one whole
sign-off run (``signoff run`` without ``--record``) on the last layout. The
start layout is release 1.1's, rebuilt byte for byte (DEF SHA-256
``b3b94a3c...7a372f``) in each step.

1. Attempts
===========

==========  ==================================================  ==============================================
Layout      Change of the stage                                 Sign-off figures that decided
==========  ==================================================  ==============================================
15a         run 14, and a spare buffer beside the driver of a   slew passes; setup +25.9 ps, hold +12.5 ps;
            spare-driven net of more than 90 um half            equiv against a whole new synthesis (run 14's
            perimeter (4 spare flop outputs)                    layout): 197 of 13,600 registers undecided
15b         synthesis of the patched RTL with release 1.1's     equiv: 10 correlator registers undecided;
            operator choices (229 of 235 operators alike),      setup -20.8 ps at SS, into
            whose difference gives a new patch                  ``u_ingress.head_clip[1]``
15c         the patch mapped for the cut points' arrivals,      setup and slack pass; slew fails on 5 pins
            required times from the start layout's clock        (0.429 ns) behind the QN of the spare flop
            arrivals, per-type spare delays, annealing          of ``u_tracker.ue_ready_record[124]``
15d         a long net's buffer may lie up to 30 um from its    every layout check passes: setup +16.0 ps
            driver                                              at SS, hold +12.5 ps at FF
==========  ==================================================  ==============================================

Layout 15a. The QN of a spare flop, which has the drive of a x1 cell,
drove its far load 115 um away and its own scan link, and the stage now
buffers such nets. Sign-off's equivalence check, started on run 14's layout
(whose files the stage of 15a replaced while it ran), compared it with the
whole new synthesis of the patched RTL and left 197 registers of the
correlator and the lanes undecided, all of them behind products that the
new synthesis had built otherwise than release 1.1's.

Layout 15b. With ``-like`` on release 1.1's operator choices, 10 registers
of the correlator's terms stayed undecided, since the cells are still drawn
anew around the operators. The new patch also missed setup at SS by 20.8 ps:
mapped for area, it used AO22 and AOI22 cells, of which each spare group
has one and the five groups beside the ingress five in all, and the cones
ran out to the column 45 um east and back. The assignment's model (30 ps a
gate, one required time for all) read that path 77 ps late and two paths
that met 170 and 200 ps late, so it could not tell which to mend.

Layout 15c. The patch's mapping now reads the cut points' arrivals
(``flow/eco_patch_sdc.py``) and puts the late ones near the outputs: 94
cells, with 13 NAND2, 15 OAI22 and 34 inverters in place of 16 AO22 and 21
NOR2. The assignment takes each register input's required time from its
flop's early clock arrival in the start layout, launches each new register
at its spare flop's late clock arrival, and prices each spare type by an
intrinsic delay and a delay a micrometre fitted to the paths of layout 15b
(the layout tool's timer, extracted wires). The new register paths of 15c
met setup at SS by 37.5 ps in the layout tool's timer. The one long net
behind a spare flop found no free buffer within 20 um and stayed
unbuffered, which broke slew.

The own equivalence check was made two proofs (``make equivalence``): the
new synthesis against the patched RTL, with its stages as hints (46 s,
EQUIVALENT), and the changed netlist against the new synthesis, with each
spare flop named after the register that the spare table gives it (31 s,
EQUIVALENT). The one proof of run 14 had ended inconclusive. ``make
equivalence-bad`` ends NOT-EQUIVALENT on the second proof with an inverted
output, as it must.

Sign-off's ``files.synth`` became release 1.1's synthesized netlist with the
cones of the 15 changed and new registers copied in from the new synthesis
(``make eco-reference``, ``flow/eco_reference.py``: 59 cone cells, 14 new
registers with their clock gates, 5 inverters for cut points of the other
polarity, and the report register's D pin). Against it, sign-off's
equivalence check of layout 15c passed 6 of 6 items in 101 s.

2. Result
=========

The stage of layout 15d uses 119 spares in 23 of the 47 groups. The spare
table is ``runs/eco_spares.tsv`` and the count of changed shapes by layer
``runs/eco_shapes.tsv``, both written by ``make eco``.

========  =====  =========
Cell      Used   Available
========  =====  =========
SDFHx1    14     47
INVx2     38     94
NAND2x1   13     94
NOR2x1    10     94
AO22x1    5      47
AOI22x1   7      47
OAI22x1   15     47
AOI21x1   4      47
OAI21x1   6      47
BUFx4     7      47
XOR2x1    0      47
========  =====  =========

The 14 new registers are the four head clip groups, the UE's flag and its
end field in the ingress, one record bit in the tracker, three in the
occasion buffer and four in the Gram accumulator. Each takes the enable of
its stage's clock gate as a multiplexer on the free-running clock. The
report register ``u_scorer.rpt_data[14]`` existed in release 1.1 with a
constant input, and only its D pin moved. Of the 7 buffers, 4 drive cut
points of little slack with several loads and 3 drive long nets behind
spare flops.

=====  ==============  ============  ====
Layer  Shapes removed  Shapes added  Nets
=====  ==============  ============  ====
M1     437             541           241
V1     437             541           241
M2     1,649           2,355         245
V2     442             838           232
M3     1,012           2,390         233
V3     151             637           183
M4     407             1,905         184
V4     96              553           146
M5     284             1,716         147
V5     51              349           108
M6     117             697           108
V6     23              106           45
M7     36              162           45
=====  ==============  ============  ====

The cells, pins, power grid and blockages of the DEF are those of the
start. 248 nets were routed again, 105 of them new, and one tie net that
fed nothing more was removed. Every mask from M1 to M7 changes. M1 and V1
cannot be kept, since every reconnected pin is reached through them, nor M5,
since the record bit from the occasion buffer to the Gram accumulator
crosses the SRAM field, whose obstructions cover M1 to M4. M6, V6 and M7
carry 45 of the touched nets: new nets that the router took up there, and
neighbours that it moved. Holding them would need the other nets' wiring
fixed during the route (held as special wiring in a session of its own and
spliced back), which was not tried.

3. Sign-off
===========

``signoff run signoff/olingo_sre.toml -j 8`` on layout 15d ended in SIGNOFF
PASS: 30 groups passed, and antenna, rebuilt, levels and faults were not
applicable. The frozen check judged ports, base layers, pins, pin order and
outline against release 1.1's final DEF, with 0 changes each. Its figures
are 0 cells added, resized or moved, 248 nets rerouted, and 1 cell removed:
the COMPONENTS sections of the two DEFs are equal line for line, so the
count is taken to be the tie cell of the removed tie net, which is still
placed but drives nothing; that reading was not checked further.

The table compares layout 15d with release 1.1 (run 12). Timing is
sign-off's at SS and FF unless a row says otherwise. The own checks' clock
figures of layout 15d and the layout tool's timing of the new paths
(``make report-eco``) are those that run 16's ``make signoff`` printed for
the same DEF (SHA-256 ``2865a28b...``).

=================================  =====================  =====================
Figure                             Run 12, 4a80d4b        Run 15, layout 15d
=================================  =====================  =====================
Setup slack, func, SS / FF         +26.0 / +138.5 ps      +16.0 / +140.0 ps
Hold slack, func, SS / FF          +21.7 / +12.5 ps       +21.5 / +12.5 ps
Setup slack, shift, SS             +1,740.7 ps            +1,736.9 ps
Worst new path, setup at SS        n/a                    +16.0 ps, into
                                                          ``head_clip[2]``
New paths, layout tool's timer     n/a                    +3.1 ps setup at SS,
                                                          +22.6 ps hold at FF
``m_axis_rpt_tdata[14]``, SS       +100.3 ps              +100.3 ps
Clock mean arrival, SS             317.5 ps               317.6 ps
Latest clock pin, SS (own check)   365.9 ps               366.0 ps
Clock skew, sign-off / own check   45.1 / 55.4 ps         45.1 / 55.5 ps
Port register skew, SS             27.2 ps                27.1 ps
Port skew, func, SS (883 ports)    n/a                    24.3 ps
IR drop                            0.55%                  0.55%
Power (workload)                   149.9 mW               150.0 mW
Power outside the macros           50.0 mW                50.1 mW
Die area                           45,072 um2             45,072 um2
Spares in use                      0 of 705               119 of 705
Nets routed again                  n/a                    248
Frozen: cells added, moved         n/a                    0, 0
Bench cases, gate simulation       13, pass               14, pass (22 items)
=================================  =====================  =====================

The worst setup path of the layout is a new one, from
``u_ingress.slot_1_beat[180]`` into the spare flop of ``head_clip[2]``;
release 1.1's own worst path reads as before. The port skew includes the
output register of ``m_axis_rpt_tdata[14]``, which is one of the 883 port
registers in both releases, and that port's 355 ps budget is met (sdc and
slack pass). The power rose by 0.06 mW, from the new registers and wires.
