.. ============================================================================
.. interface.rst
.. Olingo-SRE ports, formats and behaviour
.. ============================================================================

=====================================
Olingo-SRE Interface Specification
=====================================

1. Design
=========

Olingo-SRE takes the four SRS occasions of one UE, each with channel
estimates for 64 subbands and 32 antenna ports, removes each occasion's
delay drift, and scores transmission ranks 1 to 4 from the aligned channel.
It sends the aligned channel matrix and one report per UE. This document
defines every port, packet, number format and ordering rule that can be
observed at the ports. The Python reference model (``model/sre_model.py``)
implements these rules and is bit-exact to the RTL.

The block has one clock, ``clk``, and one synchronous active-low reset,
``rst_n``. The sizing parameter ``LANES`` (1 or 2, default 2) sets the read
rate and changes no format.

2. Ports
========

Every port below is on ``clk``. The three streams follow AXI4-Stream rules:
a beat moves at a rising edge where ``tvalid`` and ``tready`` are both high,
and a source holds ``tvalid``, ``tdata`` and ``tlast`` unchanged until its
beat moves.

=====================  =====  =====  ==============================================
Port                   Dir    Width  Function
=====================  =====  =====  ==============================================
clk                    in     1      Clock, 714 ps in mission mode
rst_n                  in     1      Synchronous reset, active low
scan_en                in     1      Scan shift enable, 0 in mission mode
scan_in                in     16     Scan chain inputs
scan_out               out    16     Scan chain outputs
s_axis_tdata           in     256    Ingress beat
s_axis_tvalid          in     1      Ingress beat valid
s_axis_tlast           in     1      Last beat of an ingress packet
s_axis_tready          out    1      Ingress ready (registered)
m_axis_mat_tdata       out    256    Aligned matrix beat
m_axis_mat_tvalid      out    1      Matrix beat valid
m_axis_mat_tlast       out    1      Last matrix beat of a UE
m_axis_mat_tready      in     1      Matrix sink ready
m_axis_rpt_tdata       out    128    Report
m_axis_rpt_tvalid      out    1      Report valid
m_axis_rpt_tready      in     1      Report sink ready
=====================  =====  =====  ==============================================

A sink may wait for ``tvalid`` before it raises ``tready``. The block never
waits for ``tready`` before it raises ``tvalid``.

3. Number conventions
=====================

All values are two's complement integers unless marked unsigned. The
operators below are used throughout, with ``>>`` an arithmetic shift (floor
division by a power of two).

=================  ===============================================================
Operator           Definition
=================  ===============================================================
rnd(v, k)          (v + 2^(k-1)) >> k for k >= 1, and v for k = 0 (round half up)
sat_n(v)           v clipped to [-2^(n-1), 2^(n-1) - 1]
wrap_n(v)          v modulo 2^n, read as an n-bit signed value
bitlen(v)          number of bits of a non-negative v (bitlen(0) = 0)
=================  ===============================================================

Every product that is narrowed is rounded with rnd. A complex product is
formed exactly, component by component, and each component is rounded once.
Accumulators hold their sums exactly, and where a sum is narrowed it is
truncated with ``>>``. Angles are 16-bit binary angles, in which 2^16 is a
full turn, and wrap modulo 2^16.

4. Ingress stream
=================

4.1 Packets
-----------

Every packet starts with one header beat and ends with the beat that has
``s_axis_tlast`` high. An occasion packet is a header followed by 256 sample
beats. A configuration packet is a header alone. The header fields are listed
below. Bits not listed are ignored.

==========  =====  =========================================================
Bits        Name   Meaning
==========  =====  =========================================================
3:0         type   1 occasion, 2 filter gain, 3 score offsets, 4 clear state
15:8        ue     UE number, 0 to 255 (types 1 and 4)
17:16       occ    Occasion number, 0 to 3 (type 1)
40:32       gain   Filter gain g, 0 to 256, larger values taken as 256 (type 2)
47:32       off1   Score offset for rank 1, unsigned (type 3)
63:48       off2   Score offset for rank 2, unsigned (type 3)
79:64       off3   Score offset for rank 3, unsigned (type 3)
95:80       off4   Score offset for rank 4, unsigned (type 3)
==========  =====  =========================================================

Each type reads only its own fields. A packet of any other type is dropped
up to its last beat, and never closes a UE. A configuration or clear packet
takes effect at its header, and the beats that follow its header are
dropped.

4.2 Samples
-----------

Sample beat ``w`` of an occasion packet (w = 0 to 255) carries subband
``w >> 2`` and ports ``8 * (w & 3)`` to ``8 * (w & 3) + 7``. Sample ``n`` of a
beat (n = 0 to 7) is port ``8 * (w & 3) + n`` and occupies bits
``32n+31:32n``, with the 16-bit I value in bits ``32n+15:32n`` and the
16-bit Q value in bits ``32n+31:32n+16``.

Each 16-bit component v is reduced to 12 bits as sat_12(rnd(v, 4)). The
12-bit sample x is used from then on. Its top 8 bits are x >> 4.

4.3 UE assembly
---------------

An occasion header with ``occ`` = 0 starts a UE. Each following occasion
packet of the same UE must carry the same ``ue`` and the next occasion
number. A UE closes normally at the last beat of its occasion 3 packet. A
UE stays open, with no time-out, until then or until an occasion header
closes it.

Malformed traffic never stops the stream for good. The waits that it can
cause are those of section 7.1. Every UE that was started gives exactly
1,024 matrix beats and one report. The outcomes are listed below.

================================================  ==========================================
Case                                              Outcome
================================================  ==========================================
Occasion packet with fewer than 256 sample beats  Missing words are zero, status bit short
                                                  (a header alone included)
Occasion packet with more than 256 sample beats   Beats after the 256th are dropped, status bit long
Occasion header with ``occ`` = 0 while a UE       The open UE closes with status bit sequence,
is open                                           and the header starts a new UE
Occasion header with ``occ`` > 0 that is not the  The open UE closes with status bit sequence,
next occasion of the open UE, or with another     and the packet is dropped
``ue``
Occasion header with ``occ`` > 0 and no open UE   The packet is dropped
An occasion never received by a closed UE         Its samples are zero, its angle is 0,
                                                  and no status bit other than sequence is set
================================================  ==========================================

Configuration and clear packets never close a UE.

4.4 Configuration
-----------------

The configuration registers below are loaded by configuration packets. A
UE takes the values present when its occasion 0 header is accepted and keeps
them to its report, so a configuration packet takes effect from the next UE.

==============  =====  ========  ==============================================
Register        Width  Reset     Loaded by
==============  =====  ========  ==============================================
gain            9      64        type 2, gain field (values above 256 load 256)
off1            16     0x0000    type 3
off2            16     0x1400    type 3
off3            16     0x2800    type 3
off4            16     0x3C00    type 3
==============  =====  ========  ==============================================

A clear packet (type 4) sets the restart flag of UE ``ue`` at once. The flag
is sampled and reset when an occasion 0 header of that UE is accepted. A UE
that found its flag set starts its filter from zero and reports status bit
restart. A UE already open when the clear arrives is not affected.

5. Processing
=============

5.1 Delay correlator
--------------------

For each occasion of a UE, with a and b the top 8 bits of port p in subbands
s + 1 and s, the correlation is

    C = sum over s = 0..62 and p = 0..31 of ( rnd(a_I b_I + a_Q b_Q, 4), rnd(a_Q b_I - a_I b_Q, 4) )

which fits 24 bits in each component. Missing samples are zero.

5.2 Angle
---------

The angle of C is found by CORDIC vectoring with the table
ATAN[i] = floor(65536 atan(2^-i) / (2 pi) + 0.5), i = 0 to 13. If both
components of C are zero the angle is 0. Otherwise, with x = C_I, y = C_Q:

1. If x < 0, then x = -x, y = -y and z = 32768, else z = 0.
2. For i = 0 to 13: if y >= 0, then (x, y, z) = (x + (y >> i), y - (x >> i), z + ATAN[i]),
   else (x, y, z) = (x - (y >> i), y + (x >> i), z - ATAN[i]).
3. The angle is wrap_16(z).

x and y never exceed 26 bits.

5.3 Drift filter
----------------

Each UE number has four 16-bit filter states f0 to f3, one per occasion,
held in the state memory as one 64-bit word (f0 in bits 15:0, f3 in bits
63:48). All states are zero after reset. A UE reads its states once, or
takes zeros if its restart flag was set. With g the UE's gain and t_k the
angle of occasion k, each state is updated as

    e_k  = wrap_16(t_k - f_k)
    f_k' = wrap_16(f_k + rnd(g e_k, 8))

and the new states are written back. The UE's three slopes are
d_k = wrap_16(f_k' - f0') for k = 1 to 3.

5.4 Phasors
-----------

Occasion k (1 to 3) of subband s is rotated by the phasor of angle
phi = (s d_k) mod 2^16. The phasor's components come from the quarter-wave
table T[i] = floor(2047 sin(pi i / 512) + 0.5), i = 0 to 256:

    j    = ((phi + 32) >> 6) mod 1024,  q = j >> 8,  i = j & 255
    SIN  = T[i], T[256 - i], -T[i], -T[256 - i]   for q = 0, 1, 2, 3
    COS  = SIN of ((j + 256) mod 1024)

Both components are 12-bit values.

5.5 Alignment
-------------

The aligned sample y of occasion 0 is x << 4 in each component. For
occasions 1 to 3, with c = COS and s = SIN of the phasor,

    y_I = sat_16(rnd(x_I c + x_Q s, 7))
    y_Q = sat_16(rnd(x_Q c - x_I s, 7))

5.6 Gram products
-----------------

With h_k = y_k >> 8 (the top 8 bits of each component of occasion k), each
port of each subband gives the ten unique products of the 4 x 4 Gram matrix:

    G_kk = h_kI^2 + h_kQ^2
    G_kl = ( h_kI h_lI + h_kQ h_lQ,  h_kQ h_lI - h_kI h_lQ )   for k < l

Group m (m = 0 to 7) sums the products of subbands 8m to 8m + 7 over all 32
ports. The band sums all 64 subbands. The sums are exact (group diagonals fit
24 bits unsigned, band diagonals 27 bits).

5.7 Normalization
-----------------

Each matrix (each group and the band) is brought to 18 bits before the LDL.
With M the largest diagonal sum, e = max(0, bitlen(M) - 17), and both components a of every entry become
a >> e. Diagonals are then below 2^17.

5.8 Pivoted LDL
---------------

The decomposition works on the upper triangle a[i][j] (i <= j) of the
normalized matrix, with a[j][i] = conj(a[i][j]). All values are 18-bit.
R is the set of remaining indices, at first {0, 1, 2, 3}. For t = 0 to 3:

1. The pivot p is the index in R with the largest a[p][p] (the lowest index
   on a tie). d = a[p][p], D_t = max(d, 0), and p leaves R.
2. If d <= 0 or R is empty, nothing else is done in this step.
3. z = 17 - bitlen(d), idx = ((d << z) >> 8) & 255 and r = RECIP[idx], with
   RECIP[i] = floor(2^24 / (256 + i)).
4. For every i in R, l_i = sat_18(rnd(a[i][p] r, 16 - z)) in each component.
5. For every i <= j in R, a[i][j] = sat_18(a[i][j] - rnd(l_i conj(a[j][p]), 16)),
   component by component (for i = j only the real part is kept).

5.9 Scores
----------

The log of a pivot is, with k = bitlen(D) - 1,

    L(D) = 0                                                  for D = 0
    L(D) = ((k + e) << 8) + LOG2T[((D << (16 - k)) >> 10) & 63]   otherwise

with LOG2T[i] = floor(256 log2(1 + i / 64) + 0.5), i = 0 to 63. The score of
rank r (1 to 4) is S_r = sat_16(L(D_0) + ... + L(D_(r-1)) - off_r), using
the UE's offsets. The chosen rank is the r with the largest S_r, the lowest
r on a tie. Each group gives a chosen rank, and the band gives the four
scores and a chosen rank.

6. Egress streams
=================

6.1 Matrix stream
-----------------

Each UE gives 1,024 matrix beats, in UE order, and ``m_axis_mat_tlast``
marks the last. Beat b carries subband ``b >> 4`` and ports ``2 (b & 15)``
and ``2 (b & 15) + 1``. Sample ``n`` of the beat is in bits ``32n+31:32n``
(I in the low half), and is occasion ``n & 3`` of port ``2 (b & 15) + (n >> 2)``.

6.2 Report stream
-----------------

Each UE gives one 128-bit report, in UE order, with the fields below. Bits
not listed are zero.

==========  ===========  ==================================================
Bits        Field        Meaning
==========  ===========  ==================================================
7:0         ue           UE number
8           short        An occasion packet had fewer than 256 sample beats
9           long         An occasion packet had more than 256 sample beats
10          sequence     The UE closed before its occasion 3 packet ended
11          restart      The filter started from zero after a clear
13:12       rank         Chosen band rank minus one
14          clip         A stored sample component was saturated to 12 bits
31:16       group_rank   Chosen rank minus one of group m in bits 17+2m:16+2m
47:32       score1       Band score S_1
63:48       score2       Band score S_2
79:64       score3       Band score S_3
95:80       score4       Band score S_4
99:96       exponent     Band normalization e
==========  ===========  ==================================================

Bit ``clip`` is set when at least one component that the UE stored in the
occasion buffer had a rounded value rnd(v, 4) outside the 12-bit range, so
that sat_12 changed it (section 4.2). The stored components are those of the
first 256 sample beats of each of the UE's occasion packets. Sample beats
dropped after the 256th, header and configuration beats, the beats of a
dropped packet and the missing words of a short packet never set it. Like
the other status bits it belongs to its UE. It is clear when a UE starts,
and a UE that closes early reports the samples that it stored. In release
1.1 bit 14 was zero.

7. Flow control
===============

7.1 Ingress ready
-----------------

``s_axis_tready`` is a register output. It is low during reset and the
state-memory sweep that follows it. Otherwise it falls only in the cases
below, and rises again once the cause has passed. The beat that must wait
and at most one beat after it are taken before ``s_axis_tready`` falls; they
wait in the two-beat port buffer.

- An occasion header would start filling a bank whose previous UE has not
  yet issued its last read of that bank. With well-formed traffic this
  happens only when an egress sink has held its stream back.
- An occasion ends, or a UE closes early and its missing occasions are
  ended, while the correlation of the previous occasion has not yet been
  taken by the drift tracker. This is possible only after short packets or
  a UE that closed early.
- A header closes a UE early. It waits at least one cycle while the UE's
  missing occasions are ended.

With both egress readies high, well-formed traffic and ``LANES`` = 2, the
ready stays high and the block takes one UE every 1,028 cycles indefinitely.
With ``LANES`` = 1 the read of a UE takes 2,048 cycles, and the block takes
one UE every 2,056 cycles.

7.2 Egress and freeze
---------------------

Each egress stream has an output register that moves on at an edge where
its ``tready`` pin is high. A register also records, at every edge, whether
the matrix output register offered a beat that a low ``m_axis_mat_tready``
held back, and only that copy of the ready feeds the freeze. The evaluation
pipeline is frozen while the matrix output register still holds a beat that
its ready held back at the last edge, while the matrix skid buffer is not
empty, or while the four-entry report queue is full. The freeze acts within
three cycles, and the three-entry skid buffer takes the beats made in that
time. No beat is lost, repeated or reordered on either stream. A low ready
on a stream with nothing to send freezes nothing, and a stalled report sink
stops the matrix stream only once the report queue is full, with four
reports queued and a fifth in the output register.

7.3 Latency
-----------

With both readies high, the first matrix beat of a UE leaves at most 120
cycles after the later of the UE's last ingress beat (for a UE that a header
closes, that header) and the previous UE's last matrix beat, and its report
at most 250 cycles after its last matrix beat.

8. Shared resources
===================

The cases below are those in which two requests meet on one resource, with
their outcome.

====================================  ===================================================
Resource and requests                 Outcome
====================================  ===================================================
Bank macro, fill write and read       Never in one cycle. A bank is filled only after the
                                      last read of its previous UE is issued.
State memory, sweep, reads and        Served in stream order: a UE reads its states only
write-backs                           after every earlier UE has written its own back.
Restart flag, clear and occasion 0    The later in stream order wins. A clear after the
header of the same UE                 header affects the next UE of that number only.
Configuration registers and a UE      A UE keeps the values present at its occasion 0
                                      header.
Matrix and report streams             Independent, each in UE order.
====================================  ===================================================

9. Reset
========

``rst_n`` is registered at the pin and distributed through two further
register stages, so the internal reset follows the pin by three cycles in
both directions. The minimum reset pulse is 8 cycles. Counting the edge at
which ``rst_n`` is first sampled low as edge 0, the control registers are
reset at edge 3 and at each later edge while the internal reset is asserted.
``s_axis_tready``, ``m_axis_mat_tvalid`` and ``m_axis_rpt_tvalid`` are
cleared one stage earlier, at edge 2, so they are low from edge 3 on and no
beat moves at any port while the logic behind it is in reset. From edge 4 on,
every pipeline and queue is empty, the configuration registers hold their
reset values and all restart flags are clear. Data outputs, ``m_axis_mat_tlast`` included, are undefined while their
``tvalid`` is low. After it, the drift tracker writes zero to all 256 state words in
256 cycles, and ``s_axis_tready`` rises at most 300 cycles after ``rst_n``
is sampled high. A reset in mid-traffic drops every UE in flight without a
report.

A reset of the block alone ends the matrix packet in flight without tlast,
and the block takes the first ingress beat after the reset as a header. The
channel estimator must therefore start a new packet after the reset, and
each sink must drop a packet that the reset cut, for example by taking
``rst_n`` too. In AXI4-Stream the two ends of a stream share one reset; a
source that goes on with the rest of a packet has sample words decoded as
headers, which can give a UE that was never sent (with its matrix, its
report and a write-back of that UE's filter state), a random gain or random
offsets, or a clear of a random UE.

10. Scan
========

All flip-flops are on 16 scan chains from ``scan_in`` to ``scan_out``,
stitched after placement. ``scan_en`` high shifts the chains at up to
200 MHz. Every flip-flop has an inverting scan output, so a chain of n flops
inverts the shifted data n times. In mission mode ``scan_en`` is 0 and
``scan_out`` is of no use.
