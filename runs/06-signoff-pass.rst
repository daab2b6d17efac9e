.. ============================================================================
.. 06-signoff-pass.rst
.. Whole sign-off run after the clock slew fix
.. ============================================================================

=============================
Run 06: Sign-off Pass
=============================

The whole ``signoff run signoff/olingo_sre.toml --record`` ran on the
layout of commit 0980ed7 and ended in SIGNOFF PASS, with 28 checks passed
and six not applicable. It took 20 minutes. A clean clone of the same
commit, run through ``.ci/run`` just before, rebuilt the synthesized netlist
and the final DEF with identical bytes and passed the project's own checks
(floorplan, physical, equivalence, scan shift and four-state reset). Its GDS
differs in 2,250 bytes, starting with the library's date record, and was
not compared further. The verdict lines are below::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 27 s
    PASS  size         2 of 2 items passed, 41 s
    PASS  design       14 of 14 items passed, 48 s
    PASS  structure    7 of 7 items passed, 52 s
    PASS  grid         7 of 7 items passed, 54 s
    PASS  coverage     3 of 3 items passed, 130 s
    PASS  crossings    2 of 2 items passed, 158 s
    PASS  bench        13 of 13 items passed, 213 s
    PASS  equiv        6 of 6 items passed, 215 s
    PASS  parasitics   3 of 3 items passed, 219 s
    PASS  electrical   13 of 13 items passed, 221 s
    PASS  slack        36 of 36 items passed, 228 s
    PASS  corners      11 of 11 items passed, 240 s
    PASS  macros       11 of 11 items passed, 277 s
    PASS  lvs          7 of 7 items passed, 288 s
    PASS  power        3 of 3 items passed, 572 s
    PASS  exceptions   3 of 3 items passed, 692 s
    PASS  constrained  19 of 19 items passed, 692 s
    PASS  clocks       10 of 10 items passed, 693 s
    PASS  sdc          20 of 20 items passed, 694 s
    PASS  gatesim      20 of 20 items passed, 780 s
    PASS  routing      5 of 5 items passed, 918 s
    PASS  ir           2 of 2 items passed, 935 s
    PASS  rtl          7 of 7 items passed, 968 s
    PASS  drc          3 of 3 items passed, 1072 s
    PASS  mutants      2 of 2 items passed, 1144 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS olingo_sre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures are listed below. ``runs/signoff.csv`` holds the recorded
ones.

===========================  ==============================
Figure                       Value
===========================  ==============================
Setup slack, func, SS        +5.9 ps
Hold slack, func, SS / FF    +26.0 ps / +9.0 ps
Setup slack, shift, SS       +2,148.9 ps
Clock insertion, SS          298.6 ps (mean arrival)
Clock skew                   22.8 ps
Port register skew, SS       8.0 ps
Clock slew, TT               28.6 ps
IR drop, VDD / VSS           0.58% / 0.55%
Power (workload)             164.6 mW
Utilization                  66.4%
Router violations, DRC       0, 0
Lines, branches covered      99.5%, 99.4%
Mutants caught               93% of 30, 90% of 20
cycles_per_ue                1,028
Synthesized cells            76,008
===========================  ==============================

The notes of the run still say what it left out. Paths through the SRAMs
and their power are estimates, because the macros have a typical view only.
The rtl check rests some compare points in the lanes' Gram products on
20,000 random cycles. ASAP7 has no antenna rules, and its LVS traces metal
to the cells' pins without extracting devices. The DRC deck ran on 100 of
the die's 496 windows, as the command chooses for a die of this size.
