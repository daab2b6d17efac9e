.. ============================================================================
.. plan.rst
.. Olingo-SRE block specification and implementation plan
.. ============================================================================

=================================
Olingo-SRE Block Specification
=================================

1. Design
=========

Olingo-SRE is a 32-port SRS antenna-switching aggregator and rank evaluator
for a 5G baseband SoC. A UE with one transmit chain sounds its four antennas
in four occasions. The block receives the channel estimates of each
occasion, removes each occasion's delay drift, forms the Gram matrix of the
aligned 4 x 32 channel, and scores transmission ranks 1 to 4. It is one flat
hard macro, ``olingo_sre``, on ASAP7 with 17 SRAM macros, in two speed
grades from one layout: 1.4 GHz (714 ps) and 1.5 GHz (666 ps) at the SS
corner. The SoC carries four instances, each serving the
sounding of two 100 MHz carriers.

The ports, packet formats, arithmetic and ordering rules are given in the
Olingo-SRE Interface Specification. This document gives the structure,
rates, floorplan, clocking and power plan of the implementation, and derives
its main sizes and margins. The ping-pong arrangement of the occasion buffer,
a streaming fill stage against a reordering read stage, follows the dataflow
design described in "Exploring the acceleration of Nekbone on
reconfigurable architectures".

2. Units
========

The units below are listed in data-flow order. Each is one module in its own
file.

==================  ==========================  ===============================================
Unit                Module                      Function
==================  ==========================  ===============================================
Ingress parser      ``sre_ingress``             Port register and skid FIFO, header and
                                                configuration decode, restart flags, 16 to 12
                                                bit rounding, UE assembly, fill writes
Delay correlator    ``sre_correlator``          Adjacent-subband correlation per occasion on
                                                the top 8 bits, summed over ports
Drift tracker       ``sre_tracker``             Iterative CORDIC, first-order filter per UE and
                                                occasion, state memory and its reset sweep
Occasion buffer     ``sre_obuf``                Two halves of four banks, bank-wise release,
                                                occasion 0 read-ahead queue, capture and
                                                reorder registers
Ramp generators     ``sre_ramp``                Three 12-bit phasors per subband
Lane                ``sre_lane`` (x ``LANES``)  Rotation of occasions 1 to 3, ten Gram products
Gram accumulator    ``sre_gram_acc``            Group and band sums
Rank scorer         ``sre_ldl``, ``sre_log2``,  Pivoted LDL, table log2, scores and ranks,
                    ``sre_scorer``              report assembly
Egress              ``sre_egress``              Output registers, skid buffer, report queue,
                                                freeze and its replicas
Reset               ``sre_reset``               Pin register and two replicated stages; the
                                                port handshake registers take the first
Wrappers            ``sre_sram_256x128``,       SRAM macros and the clock gate
                    ``sre_sram_256x64``,
                    ``sre_clock_gate``
==================  ==========================  ===============================================

2.1 Status bits
---------------

The parser forms the status bits of a UE while it assembles the UE. They
travel with the UE's record (its number, status, offsets and slopes) through
the tracker, the occasion buffer and the Gram accumulator to the scorer,
which places them in the report. The report format and the rule of each bit
are given in the Interface Specification, section 6.2.

The clip bit (report bit 14) is set by a sample beat that is written to the
occasion buffer with at least one component saturated by the 16 to 12 bit
rounding. The parser clears the flag when a UE starts and loads it into the
end fields beside the status, so a UE that closes early carries the flag of
the samples that it stored. Headers, configuration beats and dropped beats
pass through the same rounding, because both port slots are rounded before
the head is chosen, but they are never written and never set the flag.

Which components clip follows from the rounding. A 16-bit component x
rounds to rnd(x, 4) = floor((x + 8) / 16). This exceeds 2,047 only when
x + 8 >= 32,768, which holds for the eight values 32,760 to 32,767 (0x7FF8 to
0x7FFF), and each of them saturates to 2,047. The smallest component,
-32,768, rounds to floor(-32,760 / 16) = -2,048, the lowest 12-bit value, so
no negative component clips. The flag of a component is therefore its
rounded value compared with 2,047, and 32,759, which rounds to 2,047
exactly, is the largest component that does not clip.

3. Rates
========

A UE arrives as four occasion packets of one header and 256 sample beats,
so ingest takes 1,028 cycles. Two lanes each take one port's four occasions
per cycle, so the read of one UE takes 64 x 32 / 2 = 1,024 cycles and the
block is limited by its ingest at one UE every 1,028 cycles. With ``LANES``
= 1 the read of a UE takes 2,048 cycles, and the block takes one UE every
2,056 cycles.

The phasors change once per subband, every 16 cycles with two lanes. Each
group of eight subbands is accumulated over 128 cycles, and its LDL, at most
60 cycles, runs while the next group accumulates. Group 7 and the band
decompose one after the other in at most 120 cycles, before the next UE's
group 0 is complete.

4. Occasion buffer
==================

Each half holds one UE, and UE n after reset fills half n mod 2. A bank
holds one occasion as 256 words of eight 24-bit samples, split over one
256x128 macro (bits 191:64) and one 256x64 macro (bits 63:0), at word
address 4 x subband + port group. The state memory of the tracker is the
seventeenth macro, a 256x64 holding four 16-bit filter states per UE.

The macros have a single port. A bank is filled only after the last read of
its previous UE has been issued, and s_axis_tready falls until then. Let
fill of UE n start at cycle F. Its ingest ends at F + 1,028, its read starts
after the tracker latency L and ends 1,024 cycles later. UE n+2 starts its
fill of the same half's occasion 0 bank at F + 2,056. Without read-ahead the
occasion 0 bank is busy until F + 1,028 + L + 1,024, which stalls the fill
unless L is at most 4 cycles. Reading the occasion 0 bank 12 words
(48 cycles) ahead of the others frees it 48 cycles earlier, so the rate of
1,028 cycles per UE holds for L up to 52 cycles. The tracker bounds L at 40.

Each macro's read data is captured in the cycle after its read by a
register on the free-running clock, loaded by a delayed read flag. The
freeze stops only the issue of new reads and the stages after the capture
registers, so a freeze that starts between a read and its capture loses
nothing.

5. Backpressure and freeze
==========================

Each egress ready pin moves its stream's output register directly. At the
east edge a register also takes ``m_axis_mat_tready || !m_axis_mat_tvalid``,
which is low only after an edge at which the output register offered a beat
and the sink held it back, and that copy feeds the freeze. The freeze rises
when the matrix output register still holds a beat that a low ready held
back at the last edge, while the matrix skid buffer is not empty, or when
the four-entry report queue is full. A low ready in a cycle with nothing to
send therefore freezes nothing. It is registered in one replica per unit, and the pipeline holds at the
next edge, so the pipeline stops within three cycles of a low ready reaching
its port register and the three-entry skid buffer takes the beats made in
that time. The freeze drives the enables of the units' clock gates, and is a
single-cycle path with no exception.

6. Clocking and modes
=====================

The table below gives the clock and the two modes.

=====================  ===================================================
Item                   Value
=====================  ===================================================
Clock                  ``clk`` on port ``clk``, 714 ps (1.4 GHz grade) or 666 ps (1.5 GHz
                       grade) in ``func``, 5.0 ns in ``shift``
Uncertainty            setup 21 ps, hold 8 ps
Derate                 5% early and late on cells and nets
Modes                  ``func`` (``scan_en`` = 0), ``shift`` (``scan_en`` timed as a live input)
Reset                  ``rst_n``, synchronous, active low, minimum 8 cycles
Insertion delay        at most 380 ps at SS
Skew                   at most 60 ps at SS, port registers within 30 ps of the mean
=====================  ===================================================

The clock enters at the southwest corner. The tree builder builds the whole
tree from the clock pin, with clock wires estimated on M5, and balances gated
and free branches through the clock gates. The SRAM clock pins are taken off
before the tree is built and joined to the register tree after it, each
through a buffer of its own, one level above the leaf that clocks its
nearest registers. Hung from the leaf's own branch, the SRAMs were the
latest sinks of the tree (381.6 ps against 380 ps, run 10b).

The tree's buffers, and the SRAMs' own, are SLVT. Built from LVT buffers
for the 666 ps layout, with 14,135 registers and 94 gates, the tree clocked
its latest register 382.3 ps after the pin and spread the clock pins over
65.3 ps; from SLVT buffers 337.5 ps and 56.4 ps (run 19). The shorter clock
paths also leave less on-chip variation on the unshared part of two
registers' paths behind different gates, which the hold buffers between
gated groups pad (run 13). The tree's cells count towards the 32% SLVT
limit.

6.1 Clock gating
----------------

A group of at least eight registers that loads under one enable takes its
clock from a clock gate of its own (``sre_clock_gate``) instead of holding
its value through a multiplexer, and loads at every edge of that clock. The
test input of every gate is ``scan_en``, so all gates are open in scan
shift. A group with a synchronous reset has ``|| reset`` in its enable, so
that it sees the clock while reset is held.

The freeze and these gates form one gate level. In a unit that freezes, the
freeze gate keeps only the registers without an enable of their own. A
group with an enable takes its gate from ``clk``, and the freeze gate's
enable is joined to the group's enable in the same expression (for example
``(!freeze || reset) && gram_valid``). A gate behind the freeze gate would
add a second gate delay and a second branch level to those clock paths,
against the 380 ps insertion delay and 60 ps skew limits. Every enable
comes from registers through a few gates at most, since the gate's clock
pin is reached earlier than the registers' and the enable must meet the
666 ps cycle of the faster grade with no exception.

The table below gives the cell figures that set the smallest group. They
are read from the LVT Liberty at SS (0.63 V, 100 C) at 20 ps clock slew,
from the tables of the VDD pin, with each clock pin's charge added at
0.63 V.

==============================  =========  ================================================
Item                            Value      Source
==============================  =========  ================================================
Gate energy per cycle           1.85 fJ    ``ICGx1``: 1.00 fJ internal with the gate open,
                                           2.14 fF clock pin
Register clock energy per edge  0.70 fJ    ``SDFHx1`` holding its value: 0.52 fJ internal,
                                           0.46 fF clock pin
Multiplexer energy per change   0.2 fJ     ``AO22x1``: 0.15 fJ internal, 0.37 fF input pin
Gate area                       0.262 um2  ``ICGx1``
Multiplexer area per bit        0.131 um2  ``AO22x1``
==============================  =========  ================================================

The smallest group follows from these figures.

1. A group of N registers whose enable is active in a fraction a of the
   cycles saves N (1 - a) 0.70 fJ of clock energy per cycle, against 1.85 fJ
   for its gate. It needs N >= 2.64 / (1 - a), which is 3 bits at a = 0,
   6 bits at a = 1/2 and 8 bits at a = 2/3.
2. Each bit also loses its multiplexer, of half the gate's area, so the area
   is recovered from 3 bits.
3. The smallest gated group is 8 bits, which pays for its gate whenever its
   enable is active in at most two cycles of three. Groups with busier
   enables are far above their bound. The end fields of the parser, for
   example, load in about 90% of the workload's cycles and hold 88 bits,
   against a bound of 27.
4. A group whose enable is active in nearly every cycle saves the
   multiplexer's 0.2 fJ at each data change instead. At a quarter of its
   bits changing per cycle that pays for the gate from 37 bits. The groups
   of this kind (the group sums during a read) hold 396 bits.

The table below lists the gated groups. Where the freeze column says yes,
the enable is joined to the freeze as described above.

================  =============================================  ========  ======  =====================================
Unit              Registers                                      Bits      Freeze  Enable
================  =============================================  ========  ======  =====================================
``u_ingress``     ``ue_number``, ``ue_half``, ``ue_gain``,       82                ``!ue_open``
                  ``ue_offsets``
``u_ingress``     ``end_ue``, ``end_occasion``, ``end_half``,    88                ``!end_outstanding``
                  ``end_gain``, ``end_status``, ``end_offsets``
``u_ingress``     ``offsets``                                    64                offsets header at the head, or reset
``u_ingress``     ``gain``                                       9                 gain header at the head, or reset
``u_correlator``  ``product_ii``, ``product_qq``,                 8 x 64            ``fill_write``
                  ``product_qi``, ``product_iq``
``u_correlator``  ``sum_i``, ``sum_q``                           48                ``port_sum_end``
``u_tracker``     ``ue_ready_record``, ``ue_ready_half``         126               state ``WRITE``
``u_tracker``     ``x``, ``y``, ``z``, ``step``                  72                ``start`` or state ``ROTATE``
``u_tracker``     ``state_word``, per occasion                   4 x 16            reset, restart, read capture or the
                                                                                   occasion's update
``u_tracker``     ``ram_address``                                8                 reset, sweep, or a state memory access
``u_obuf``        ``queue_word[i]``, ``queue_zero[i]``           12 x 193          ``head_token_delayed`` and
                                                                                   ``queue_write_select[i]``
``u_obuf``        ``queue_write_select``                         12                ``head_token_delayed``, or reset
``u_obuf``        ``capture_word[k]``                            3 x 192           ``capture_flag[k]``
``u_obuf``        ``record[h]``                                  2 x 125           ``ue_ready`` for half h
``u_obuf``        ``ue_record``                                  125       yes     ``start``
``u_obuf``        ``queue_read_select``                          12        yes     ``load``, or reset
``u_obuf``        ``rd_beat[9:2]``                               8         yes     ``load``
``u_ramp``        ``phasor``, ``phase``                          120       yes     ``ue_start`` or ``subband_end``
``u_ramp``        ``slope``                                      48        yes     ``ue_start``
``u_ramp``        ``next_sine[k]``, ``next_cosine[k]``           6 x 12    yes     ``table_valid`` at its table step
``u_lane``        ``even_port`` (one lane only)                  128       yes     even port of a beat
``u_gram_acc``    ``group_matrix``, ``group_index``,             476       yes     ``gram_valid`` and ``gram_last``
                  ``hold_info``
``u_gram_acc``    ``band_matrix``                                444       yes     ``group_ready``
``u_gram_acc``    ``diag_sum``, ``off_sum``                      396       yes     ``gram_valid``
``u_gram_acc``    ``pending_info``                               77        yes     ``ue_start``
``u_gram_acc``    ``current_info``                               77        yes     first slot of group 0
``u_gram_acc``    ``band_info``                                  77        yes     ``group_ready`` for group 7
``u_ldl``         ``diag[k]``, ``off_re[m]``, ``off_im[m]``      16 x 18   yes     state ``LOAD`` or a write-back to
                                                                                   the entry
``u_ldl``         ``factor_re[m]`` with ``factor_im[m]``         3 x 36    yes     factor write-back to row m
``u_ldl``         ``pivots[t]``                                  4 x 17    yes     state ``PIVOT`` at step t
``u_ldl``         ``pivot``, ``pivot_value``                     19        yes     state ``PIVOT``
``u_ldl``         ``operand_*``                                  96        yes     state ``FACTOR`` or ``UPDATE``
``u_ldl``         entry selects, ``reciprocal``                  80        yes     state ``TABLE``
``u_ldl``         ``shift``, ``seed_index``, ``rest_count``,     21        yes     state ``RECIPROCAL``
                  ``order``
``u_ldl``         ``exponent_select``, ``exponent``              15        yes     state ``NORMALIZE``
``u_scorer``      ``rpt_data``                                   128       yes     ``score_valid`` and ``score_band``
``u_egress``      ``skid_beat[i]``                               3 x 257           buffer not full and ``skid_tail`` = i
``u_egress``      ``queue_report[i]``                            4 x 128           queue not full and ``queue_tail`` = i
================  =============================================  ========  ======  =====================================

Some enabled registers keep their multiplexers. Flags with an enable per
bit are not gated, because each would need a gate of its own: the 256
restart flags of the parser, ``bank_free`` and ``bank_generation`` of the
buffer and the rank pairs of ``group_rank``. The buffer's ``word_count``
(8 x 9 bits), ``slot`` and ``head_issued`` (9 bits each) and the parser's
``beat_count`` (9 bits) are above the smallest group, but their enables
come through the read issue or the header decision, several gates deep,
and together they hold under 1% of the registers. The egress output
registers (257 and 128 bits) load under their ready pins, which leave
303 ps and 338 ps inside the block at 714 ps and 255 ps and 290 ps at
666 ps, counted from the registers' clock. A gate
takes its enable about 180 ps before the registers' clock edge, so these
registers keep their multiplexers. A layout with them gated missed setup
from ``m_axis_mat_tready`` to the gate by 0.9 ps, and the workload keeps
both readies high, so the gates would save almost nothing there.

7. Port budgets
===============

The budgets count from the mean clock arrival at the registers. They are
the same at both grades, because most of each is wire flight and the
neighbour's own path, which a faster clock does not shorten. The time left
inside the block for each interface is the period less the outside delay
and the 21 ps setup uncertainty, as the table below shows.

=================  ==========  ===============  ===================  ===================
Interface          Edge        Outside delay    Left at 714 ps       Left at 666 ps
=================  ==========  ===============  ===================  ===================
Ingress            west        285 ps           408 ps               360 ps
Matrix egress      east        390 ps           303 ps               255 ps
Report egress      east        355 ps           338 ps               290 ps
rst_n              southwest   357 ps           336 ps               288 ps
scan_en            southwest   2.5 ns (shift)   2,479 ps             2,479 ps
Scan data          west, east  2.5 ns (shift)   2,479 ps             2,479 ps
=================  ==========  ===============  ===================  ===================

The matrix ready pin drives the select of the output register and skid
buffer, 257 loads, within its 255 ps at the faster grade, and the report
ready the selects of its 128 output registers and the queue state within
its 290 ps. Each ready reaches only these final selects: every other input
of the output registers' next state comes from registers, and a ready that
is registered first would move the stream one edge late and repeat a beat
(design review, case 8).

8. Floorplan
============

The die is a 2:1 rectangle, wider than tall, of 300.24 x 150.12 um
(45,072 um2), which puts the synthesized cells and macros at 61.8% of the
core, and data flows west to east. The die follows the synthesized area, so
it shrank from the 304.56 x 152.28 um of release 1.0 when clock gating took
the recirculating multiplexers out, and the macro field still fits.
The macro field in the middle holds four facing pairs of bank stacks, one
pair per occasion, flush with the north core edge. Each stack is a 256x128
(16.72 x 84 um) above a 256x64 (16.72 x 42 um). In each pair the half A stack
is mirrored so its pins face east, and the half B stack faces west, so the
channel between them holds that occasion's write and read multiplexers,
capture and reorder registers and hold buffers. A channel is at least 14 um
wide, because rows narrower than that beside a macro get no tap cells. The
macro pins are on M4 and the macro obstructions stop at M4, so buses cross
the field on M5 to M7.

The west column holds the ingress port registers, the parser, the correlator
and the tracker, with the tracker's SRAM flush with the north edge. Only the
three slopes of each UE cross the field. The east region holds the ramp
generators, the lanes, the accumulators, the rank scorer and the egress, with
the port registers along the east edge, so the phasor broadcast stays short.
The placer also puts part of the lanes into the field, in the channels of
occasions 1 and 2 and in the south band below them. The layout picture
shows the cells by unit.

8.1 Square derivative
---------------------

The same netlist is also laid out in a square die, for an SoC whose slot is
as tall as it is wide. The 2:1 layout above stays the product, and the
square one is signed off as a level of its own, ``olingo_sre_sq``, at the
1.4 GHz targets. The square layout is the flow's square variant
(``FLOW_OUTLINE=square``), built from a copy of the 2:1 layout's
synthesized netlist into ``build/flow_sq``. That netlist is built for
666 ps and gives the square layout's longer band wires some room at
714 ps. In release 1.6 it has 64,710 cells (sign-off's count) and
9,824.7 um2 of standard cells (27,380.7 um2 with the macros), and laid out
square it gave +24.3 ps of setup slack at 714 ps, 11,350 um2 of standard
cells after layout and 49.84 mW outside the SRAMs at the workload
(run 28). A new synthesis for 714 ps would have cost a second netlist, its
own equivalence proof and a die sized from a different area, and the 2:1
layout's netlist met every target, so it was not made and its figures
were not measured.

The die script takes the core as the root of the synthesized area over
62%, with the same row rounding as the 2:1 outline. The 27,413 um2 of
cells and macros give a core of 210.60 um square and a die of 212.76 um
(45,267 um2) at 61.8% starting utilization. The derived sizes are given in
the table below, in die coordinates.

================================  ==============================================
Item                              Value
================================  ==============================================
Die, core                         212.76 x 212.76 um, 210.60 x 210.60 um
Macro row                         released stacks in one row flush north, from x 1.08 um
Stack, channel                    16.72 x 126.48 um, 19.19 um (rows 17.03 um wide)
Channel mouths                    x 17.8-37.0, 70.4-89.6, 123.1-142.3, 175.7-194.9 um
Band                              210.60 x 83.04 um, y 1.08 to 84.12 um
State memory                      MY at (1.08, 42.72) um, pins facing channel 0's mouth
West and east pin spans           y 1.08-41.64 um and y 1.08-84.12 um
Corner pins                       ``clk``, ``rst_n``, ``scan_en`` at x 3 to 5 um, M5
================================  ==============================================

The macro row keeps release 1.3's order and orientations, and its north
edge keeps every SRAM pin centre on an M4 track. The width that eight stacks
leave goes into the channels, since a strip under 14.04 um beside a macro
gets no tap. The state memory does not fit in the row and stands one stack
gap under A0's stack, so its lower edge is on a track too, and the band
keeps a 40.6 um opening under it for the west pins and port registers. The
ingress and ``scan_in`` pins lie on the west edge below the state memory,
and both egress streams and ``scan_out`` on the east edge within the band,
in the order of the 2:1 layout. The scan chains are stitched by location
over the band and the channels as in section 10, and their pins are kept in
their edge's span.

The band is budgeted from release 1.3's synthesized unit areas at the
densities of the 2:1 layout's placement, 50.6% in the west column and 47.6%
in the east region. Each unit's band length is its area over 83.04 um of
band at that density. The table below gives the budget, the place planned
for each unit and the overflow assigned to the channels.

=====================  ========  ===========  ====================================================
Unit                   Area um2  Band length  Place planned
=====================  ========  ===========  ====================================================
Ingress                611.7     14.6 um      west edge under the state memory, x 1 to 30 um
Drift tracker          285.2     6.8 um       mouth 0, facing the state memory's pins
Delay correlator       1,155.9   27.5 um      x 25 to 57 um, between mouths 0 and 1
Occasion buffer        1,757.1   (channels)   each occasion's share in its own channel and mouth
Ramp generators        158.9     4.0 um       100 um2 in channel 2 high, the rest at mouth 1
Lanes                  2,835.7   71.7 um      1,418 um2 in channels 1 to 3, the rest x 90 to 145 um
Gram accumulator       939.9     23.8 um      x 110 to 180 um, under mouth 2 and east of it
LDL, log2 and scorer   1,344.6   34.0 um      x 120 to 190 um, south part of the band
Egress                 682.8     17.3 um      east edge and mouth 3, x 175 to 211 um
=====================  ========  ===========  ====================================================

Without overflow the west units take 48.9 um of band and the east units
150.8 um, which with the state memory's column leaves no room at the
mouths. Half of the lanes (1,418 um2) and 100 um2 of the ramp generators
are therefore assigned to channels 1 to 3, about 240 um2 to each channel
segment beside a 256x64 or a 256x128, as in release 1.3, and the occasion
buffer's 1,757 um2 stay in the channels and mouths. That puts about
3,280 um2 of logic in the four channels (8,670 um2 of rows). The east units
left in the band then take about 113 um, from x 98 um, and the lanes reach
back to channel 1.

The first placement of the square layout (layout 22a, run 22), which was
not guided by regions, matched the plan. The measured areas are given by
``make report-band FLOW_OUTLINE=square`` and ``doc/layout_sq_placed.png``
shows them. The occasion buffer put 1,738 of its 2,041 um2 in the
channels and the lanes 1,537 of 2,846 um2, the correlator lay between
x 28 and 69 um, the lanes between 87 and 182 um, and the densest band
segment was the one between mouths 2 and 3 (63.6%, the scorer, lanes and
Gram accumulator).

8.2 Single-macro derivative
---------------------------

For an SoC whose memory set holds one SRAM type, the 256x64, the block is
also built with every SRAM a ``fakeram_256x64`` and signed off as the
level ``olingo_sre_m64`` at the 1.4 GHz targets, in the 2:1 outline. Each
bank keeps its 192-bit word, addressing and single-port rule; its 256x128
half becomes two 256x64 macros that share the address, both enables and
the clock, and hold bits 191:128 (``u_macro_hi``) and 127:64
(``u_macro_lo``). The change is one file, ``rtl/m64/sre_sram_256x128.sv``,
a wrapper with the released module name and ports, which
``design_m64.json`` lists in place of the released one (written from
``design.json`` by ``flow/design_m64.py``). The block holds 25 macros:
three in each of the eight stacks and the tracker's state memory. The
derivative is synthesized by the released script and settings and laid
out by the flow's single-macro variant (``FLOW_MEMORIES=m64``) into
``build/flow_m64``, built like the 2:1 layout to the 666 ps period of the
flow's constraints.

================================  ==============================================
Item                              Value (release 1.6, run 28)
================================  ==============================================
Synthesis                         65,289 cells (sign-off: 65,264), 9,878.2 um2 of cells
Die, core                         300.24 x 150.12 um (548 rows), 298.08 x 147.96 um
Starting, final utilization       62.2%, 66.7%
Stack                             three 256x64 of 16.72 x 42.00 um, 0.48 um apart, 126.96 um
Macro lower edges                 22.08, 64.56 and 107.04 um (460, 1,345 and 2,230 M4 pitches)
Field, channels                   released order and orientations, 16.20 um channels
South strip                       21.00 um (21.48 um in the 2:1 layout)
State memory                      R0, back to back with A0, flush north, as released
Pins                              as the 2:1 layout: west, east and southwest corner
================================  ==============================================

Three 256x64 take the area of a 256x128 and a 256x64, so the die from the
synthesized cell and macro area at 62% is the 2:1 layout's, and each
macro's lower edge lies on an M4 track. Each stack has three sets of
address, enable and clock pins, at the top 5 um of each macro, and three
groups of 64 read pins, at its bottom 18 um, along its channel edge. The
channels carry 80 more address and enable inputs than the 2:1 layout's,
with their hold buffers (272 at SRAM inputs against 199), and 25 SRAM
clock pins, which hang on the register tree as in the 2:1 layout. The
densest channel segment is 67.5% placed (channel 0, beside the state
memory and A0), and the layout routed with no router violation. Its SRAM
clock pins arrive over 50.2 ps at SS, which is also the tree's skew in the
project's own check (run 28).

9. Spare cells
==============

The layout carries spare cells, so that a logic fix after release can be
made in the metal layers alone. They are an ECO provision, not part of the
function, and are not counted among the synthesized cells. Each group holds
the cells that a typical fix needs, in the RVT flavour of most of the logic,
since a change of flavour would need new base layers. The library has no
multiplexer, so an AO22 with one of the inverters stands in for one. The
table below gives one group.

=================  =====  =============================================
Cell               Count  Use
=================  =====  =============================================
``INVx2``          2      inversion, multiplexer select
``NAND2x1``        2      gating, decoding
``NOR2x1``         2      gating, decoding
``AOI21x1``        1      and-or terms
``OAI21x1``        1      or-and terms
``AOI22x1``        1      and-or terms
``OAI22x1``        1      or-and terms
``AO22x1``         1      multiplexer with an inverter
``XOR2x1``         1      parity, comparison
``BUFx4``          1      a repeater or a delay on a changed net
``SDFHx1``         1      a register, on a scan chain
``TIELOx1``        1      holds every other input of the group low
=================  =====  =============================================

The count is 1% of the cells present after the first global placement,
rounded up to whole groups of 15. With 69,650 cells that gives 47 groups and
705 cells. The groups sit on a regular grid over the rows, which the macro
keep-outs cut, so they land only in the west column, the channels and the
east region. The pitch starts from the row area shared among the groups and
shrinks in 2% steps until every group has a grid point, which gave 22.6 um,
so no cell is more than about 16 um from a group.

The groups are placed after the first global placement, before the scan
chains are stitched. Their flops then join the chains, so they
are tested with the rest and every flop of the block is on a chain, and the
detailed placer legalizes the groups together with the logic. The gates,
tie cells and tie nets are dont_touch, so that repair leaves them alone. The
flops take the free-running clock and ``scan_en``. They become dont_touch
only once the clock tree is built, because the tree builder stops at a
dont_touch clock sink, and the chains are restitched after the tree. The
setup repair after placement may therefore size a spare flop, and the flow
then gives it back the cell that its name gives
(``flow/place_repair.tcl``). Their data inputs
are tied, so no functional path reaches them. The cells are named
``spare_NNN_CELL_SLOT`` and the tie cells ``spare_NNN_tie``, so a fix finds
them with ``get_cells spare_*``.

10. Scan chains and scan enable
===============================

The 14,135 scan flops of release 1.3, the 48 spare flops included, form 16
chains of 883 or 884 flops. The chains are first stitched by location after
the first global placement, which places the scan pins and their port
buffers, and are stitched again once the clock tree is built, when each
flop's leaf net and clock arrival are known. A link needs a hold buffer when
the capturing flop's clock arrives later than the launching flop's by more
than the link's clock-to-output delay leaves above the hold time, the 8 ps
of hold uncertainty and the repair margin. Flops on one leaf are clocked
within a few picoseconds of each other, so the restitch keeps whole leaves
together.

1. The leaves are taken from south to north by the centre of their flops,
   and fill the chains in turn to equal lengths. A leaf that straddles two
   chains gives its southern flops to the first.
2. In a chain, the leaves run from the westernmost to the easternmost, and
   each next leaf is the cheapest one left. The cost is the distance in
   micrometres, plus 3 um for each picosecond by which the next leaf is
   clocked later than the present one beyond the first 2 ps.
3. In a leaf, the flops follow the same rule, from the flop nearest the
   last one placed.
4. No chain ends on a port register, so the last other flop moves to the
   end. The scan pins and their port buffers follow the chain ends along
   the west and east edges.

The table below compares the scan shift hold buffers of the releases
(runs 09, 11 and 20). The links of release 1.3 were not counted.

==========================  ===========  ===========  ===========
Item                        Release 1.0  Release 1.1  Release 1.3
==========================  ===========  ===========  ===========
Links within a leaf         6,975        13,023       not counted
Links between leaves        6,136        567          not counted
Scan shift hold buffers     3,986        802          422
==========================  ===========  ===========  ===========

Scan enable reaches the scan enable pins of the 14,135 flops and the 94
clock gates (release 1.3) from its pin at the southwest corner. Placement
buffers the net as it goes, and in release 1.0 repair had left a chain of 22
small cells, 1.56 ns deep at SS. The tree is now planned after the first
global placement, in place of those buffers, and its buffers and nets are
dont_touch. The pins are split into compact groups by halving each set
across its wider side, and each group is driven from a buffer at its centre,
level by level, as the table below gives. The top buffer, near the centre of
the die, is reached from the pin's port buffer by a trunk with a repeater at
least every 80 um.

==========  =============  ====================  =============  =============
Level       Cell           Loads per buffer      Buffers (1.1)  Buffers (1.3)
==========  =============  ====================  =============  =============
Leaves      ``BUFx6f``     at most 20 pins       685            712
1           ``BUFx12f``    at most 12            58             60
2           ``BUFx16f``    at most 8             8              8
Top         ``BUFx24``     8                     1              1
Trunk       ``BUFx12f``    1                     3              3
==========  =============  ====================  =============  =============

The tree must reach its farthest pin within 500 ps at SS, a fifth of the
2,479 ps that the scan enable budget leaves inside the block, so that the
shift clock can rise soon after capture. The cells were RVT up to release
1.2.1, since the tree is static in functional mode and only leaks there.
On the 666 ps layout, with 14,229 pins, the RVT tree took 531.6 ps, and
the cells are now LVT, which take it in 450.1 ps in release 1.6's 2:1
layout (run 28). Its 785 cells
draw 0.003 mW at the workload, where the RVT tree drew under 0.001 mW.

11. Repair margins
==================

Repair works on wires estimated from the placement, and later from the
global routes, and sign-off times the extracted layout. Hold repair aims at
a margin above zero, which must cover the step between the estimate that
the last repair works on and the extraction. ``make report-hold-step``
times every FF hold endpoint of the final layout three ways: on the
placement estimate of the repair after the tree, on the global-route
estimate of the repair after global routing, and on sign-off's extraction.
The table below gives the steps, estimate less extraction, at endpoints
that each estimate put within 5 ps above the 13 ps margin of the first
layout built for 666 ps (layout 19a, run 19).

================================  =====  ======  ======  =======
Estimate and endpoints            Count  Median  99%     Largest
================================  =====  ======  ======  =======
Global route, data inputs         228    -3.3    +3.2    +7.3
Global route, scan inputs         900    +0.3    +2.0    +4.6
Placement, data inputs            69     +5.9    +7.8    +7.8
Placement, scan inputs            915    +0.4    +2.1    +3.3
================================  =====  ======  ======  =======

The hold margin is 8 ps, the largest step of the global-route estimate at
a register, rounded up, since the repair after global routing is the last
one and takes up what the earlier repair left short. Releases 1.0 to 1.2.1
used 13 ps, the largest step of the placement estimate at a register in
run 10a (12.7 ps at a data input). The SRAM inputs step up to 4 ps further,
so the layout constraints give their clock pins 12 ps of hold uncertainty
in place of 8 ps, and repair aims 4 ps higher there alone. Sign-off keeps
the 8 ps. The 8 ps margin took the hold buffers from 3,324 to 2,691, and
the SLVT clock tree of section 6 then to 2,146 (run 19).

The setup margin is 10 ps. Each clock gate drives a branch of its own, and
the tree builder balances those branches against each other only coarsely,
so a path between two gated groups can lose some tens of picoseconds of
skew that the placement estimate did not show. Without the margin, the
routed layout of run 10c missed setup by 7.7 ps from the Gram group sums to
the band matrix, with 51 ps of skew between the two branches.

12. Power
=========

The grid uses M1 and M2 rails, an M5 and M6 mesh, M5 straps over each macro
joined to its M4 supply pins, and M7 straps that are the block's supply pins.
The static drop must stay within 3% on each rail, with 2.5 mW for each
256x128 and 1.5 mW for each 256x64.

13. Verification
================

The Python reference model defines every format and table, and a committed
generator writes the test cases with their expected outputs. The
self-checking testbench compares every matrix beat and report bit for bit.
Its workload run measures the rate with both readies high and prints
``FIGURE cycles_per_ue``, its sink_waits run measures it with both sinks
raising ready with valid, every run requires the three handshake outputs to
be low from edge 3 of each reset, and its other runs apply random and directed
backpressure, repeated UEs and clears, malformed packets, configuration
changes and resets in mid-traffic. The clip run places components on both
sides of the clip boundary and in beats that must not set the clip bit,
under random backpressure on both streams. The one-lane build is run by a
separate project test, because the sign-off bench cannot override
parameters.

14. Status
==========

The RTL was frozen at commit e2999ce, once the routed timing, the scan
stitching and the first whole sign-off run (run 04) called for no further
RTL change. A later RTL change needs a reason from a report, a review or a
failing test, and the same review as the plan. Release 1.0 is commit
2885af2, whose layout passed ``make release`` from a clean checkout
(run 09).

The review of release 1.0 (the design review, section 4) called for clock
gating, the one RTL change since, which section 6.1 describes. No separate
review of the change itself was held. The hazards met while building it,
a gate enable behind a ready pin and the skew between gated branches, are
recorded in run 10, and the RTL passed the locked testbench unchanged. The
RTL freeze was declared again at commit f5229c2, the commit in which the
egress output registers kept their multiplexers.

Release 1.2 adds the clip status bit of section 2.1, a change of the
specification. Its RTL is the patch ``eco/clip.patch`` on the frozen RTL,
made as a metal-only change on release 1.1's spare cells (run 14). The head
clip flags are registered in four groups of four components, because a
16-input OR behind the rounding does not fit the cycle on spare gates, and
the UE's flag takes them one cycle after the sample is written. The RTL
freeze was declared again at commit ffd76ac, which adds the patch. The
register tables above give release 1.2's widths, those of the RTL with the
patch applied. The patch adds one bit to the UE record in the tracker, in
both halves of the occasion buffer and its current record, and in the
pending, current, held and band records of the Gram accumulator. The rows
of ``ue_ready_record``, ``record[h]``, ``ue_record``, ``group_matrix``,
``pending_info``, ``current_info`` and ``band_info`` in section 6.1 are one
bit wider than in release 1.1 as a result. The six registers that the
patch adds to the parser (the four head clip flags, the UE's flag and its
end field) hold one bit each and are clocked by ``clk``. They join no gated
group, so the parser's rows are unchanged.

Release 1.3 lifts the freeze for the 1.5 GHz grade (Olingo-SRE
Architecture Plan, section 13), and makes two RTL changes, each with its
reason. The
clip bit's patch is written into ``rtl/``, so that release 1.3 is
synthesized and laid out from one RTL; the function is release 1.2's. The
correlator registers its four 8 x 8 products per port before it sums and
rounds them into the terms (section 6.1, ``product_*``), because that path
held two multipliers and an adder in one cycle and missed 666 ps by 22 ps
on release 1.2.1's layout, the worst class of run 18. The correlation sum
reaches the tracker one cycle later, well within its 40-cycle bound, and
the locked testbench passes unchanged. The other classes of run 18 (the
lanes' products, the LDL, the scorer, the Gram accumulator and both ready
ports) closed by synthesis and layout for 666 ps without an RTL change
(run 19). The RTL freeze is declared again at the release 1.3 commit,
6e0b2f6.

Release 1.4 changes no RTL. It adds the square layout of section 8.1 from
the same synthesized netlist, and the freeze declared at 6e0b2f6 stands.

Release 1.5 changes no released RTL file. The single-macro derivative of
section 8.2 adds one file, the bank wrapper ``rtl/m64/sre_sram_256x128.sv``,
which only the derivative's design file lists, and the freeze declared at
6e0b2f6 stands for the released RTL. Release 1.5 is commit 8a32fed, whose
layouts passed ``make release`` from a clean checkout at all four levels
(run 26).

Release 1.6 makes two RTL changes at the ports, each with a failing run of
the locked testbench as its reason, and adds no feature. The freeze's copy
of the matrix ready takes ``m_axis_mat_tready || !m_axis_mat_tvalid``
(section 5), because a sink that raises tready with tvalid froze the
pipeline after every cycle with nothing to send (run ``test=sink_waits``:
1,533 cycles per UE against 1,028). ``s_axis_tready`` and both ``tvalid``
registers are cleared from the first replicated reset stage, one edge before
the logic behind them, because a beat moved at the edge where the internal
reset acts (run ``test=reset``; Olingo-SRE Interface Specification,
section 9). All four levels are synthesized and laid out again from the
changed RTL, with synthesis building its operators as release 1.5's did.
Release 1.6 is commit e568fe1, whose four levels passed sign-off with the
release bars from a clean checkout (run 28), and the RTL freeze is
declared again at it.
