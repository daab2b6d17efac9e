.. ============================================================================
.. 04-first-signoff.rst
.. First whole sign-off run on the routed design
.. ============================================================================

=============================
Run 04: First Sign-off
=============================

The first whole ``signoff run signoff/olingo_sre.toml`` ran on the routed
layout of run 02 (RTL of commit e2999ce). It took 22 minutes and ended in
SIGNOFF FAIL on three checks, with 26 passed::

    FAIL  structure  fail unread_input: 31 unread inputs not listed under
                     [[allow]] what = "unread_input": s_axis_tdata[112], ...
    FAIL  clocks     fail slew/func/TT: 85.042 ps (at most 60),
                     u_egress.skid_beat[1][32]$_DFFE_PP_/CLK; 3 of 13559 pins over
    ERROR record     runs/signoff.csv has no row for olingo_sre

The unread inputs are the three lowest bits of the sample components that
the header does not use. Rounding adds 8 and drops four bits, so these bits
cannot change the result, and they are now listed with that reason
(commit 2f65c59). The clock slew lies on three skid-buffer clock pins behind
one clock gate of the egress. The record row is written by the run that
signs off.

The main figures of the run are listed below.

==========================  ===========
Figure                      Value
==========================  ===========
Setup slack, func, SS       +4.7 ps
Hold slack, func, FF        +4.3 ps
Clock insertion, SS         298 ps
Clock skew                  35 ps
Port register skew          11.5 ps
Clock slew, TT              85.0 ps
IR drop                     0.58%
Power (workload)            165 mW
Router violations           0
DRC markers judged          0
Lines, branches covered     99.5%, 99.4%
Mutants caught              93%, 90%
cycles_per_ue               1,028
Synthesized cells           76,008
==========================  ===========

Equivalence, gate simulation from random starts, LVS, the routing trace and
the static drop all passed. The rtl check rested 1,377 of 42,852 compare
points in the lanes' Gram products on 20,000 random cycles, as it notes.

Mutant survivors
================

The run caught 28 of 30 drawn mutants and 18 of 20 in control logic after
the cases of commit d20126e. Four survivors remain. Each was probed with an
assertion in a copy of the RTL over all ten bench runs, and none of the
conditions below was ever seen to fail.

=========================================  =================================================
Survivor                                   Why no port shows it
=========================================  =================================================
``u_gram_acc.current_info`` bit 46         The bit is loaded at a UE's first Gram beat and
inverted on every gated edge               read at the last beat of each group, an even
                                           number of gated edges later.
``u_ramp.issue_valid`` stuck at 1 after    Each phase change restarts the table sequence,
a sequence start                           which rewrites all six values before the phasor
                                           register next loads.
``u_ldl.group_pending`` reset to 1         The extra decomposition after reset ends within
                                           51 cycles, long before the first group, and its
                                           result is overwritten before any report.
``u_ldl.exponent`` loaded in every cycle   The source matrix does not change between its
                                           normalization and the result.
=========================================  =================================================
