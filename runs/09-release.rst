.. ============================================================================
.. 09-release.rst
.. Release 1.0 from a clean checkout
.. ============================================================================

=============================
Run 09: Release 1.0
=============================

``make release THREADS=8`` ran once on a fresh clone of commit 2885af2 with
an empty build folder, beside the folder of the locked limits. It made the
whole ``make signoff`` job (rebuild, own checks, sign-off with
``--record``, hand-off views and their checks) and then the sign-off run
with ``--release``. Both sign-off runs ended in SIGNOFF PASS, the lock check
passed in both, and the release run's record check found every main figure
equal to ``runs/signoff.csv``, which the first run had rewritten with the
same values. The job took 43 minutes 13 seconds. GNU time gave 9.5 GB as
the largest resident set of any one process. The sum over the processes
that sign-off runs side by side was not measured.

The layout is the one of run 08. Commit 2885af2 changed only records and
documents after c550d6c, and the synthesized netlist and the final DEF of
the two runs are identical byte for byte. The GDS differs from byte 20 on,
where its library header holds the date of writing, and was not compared
further. Every figure of the sign-off runs equals run 08's, but for the
simulator's run time, so the tables of run 08 stand for the release.

The verdict lines of the ``make signoff`` part are below::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 39 s
    PASS  size         2 of 2 items passed, 45 s
    PASS  structure    7 of 7 items passed, 56 s
    PASS  design       14 of 14 items passed, 58 s
    PASS  grid         7 of 7 items passed, 62 s
    PASS  crossings    4 of 4 items passed, 147 s
    PASS  equiv        6 of 6 items passed, 160 s
    PASS  coverage     3 of 3 items passed, 202 s
    PASS  parasitics   3 of 3 items passed, 225 s
    PASS  electrical   13 of 13 items passed, 225 s
    PASS  slack        36 of 36 items passed, 229 s
    PASS  corners      11 of 11 items passed, 236 s
    PASS  lvs          7 of 7 items passed, 278 s
    PASS  macros       11 of 11 items passed, 283 s
    PASS  bench        13 of 13 items passed, 348 s
    PASS  routing      5 of 5 items passed, 684 s
    PASS  exceptions   3 of 3 items passed, 727 s
    PASS  constrained  19 of 19 items passed, 728 s
    PASS  clocks       10 of 10 items passed, 728 s
    PASS  sdc          20 of 20 items passed, 729 s
    PASS  gatesim      20 of 20 items passed, 798 s
    PASS  power        3 of 3 items passed, 850 s
    PASS  ir           2 of 2 items passed, 974 s
    PASS  drc          3 of 3 items passed, 1010 s
    PASS  mutants      2 of 2 items passed, 1101 s
    PASS  rtl          7 of 7 items passed, 1204 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS olingo_sre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The verdict lines of the release run are below::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 30 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    7 of 7 items passed, 48 s
    PASS  design       14 of 14 items passed, 50 s
    PASS  grid         7 of 7 items passed, 55 s
    PASS  coverage     3 of 3 items passed, 95 s
    PASS  bench        13 of 13 items passed, 121 s
    PASS  crossings    4 of 4 items passed, 162 s
    PASS  equiv        6 of 6 items passed, 199 s
    PASS  macros       11 of 11 items passed, 235 s
    PASS  parasitics   3 of 3 items passed, 261 s
    PASS  electrical   13 of 13 items passed, 261 s
    PASS  slack        36 of 36 items passed, 265 s
    PASS  corners      11 of 11 items passed, 265 s
    PASS  lvs          7 of 7 items passed, 294 s
    PASS  exceptions   3 of 3 items passed, 777 s
    PASS  clocks       10 of 10 items passed, 778 s
    PASS  constrained  19 of 19 items passed, 778 s
    PASS  sdc          20 of 20 items passed, 778 s
    PASS  rtl          7 of 7 items passed, 836 s
    PASS  routing      5 of 5 items passed, 836 s
    PASS  power        3 of 3 items passed, 846 s
    PASS  gatesim      20 of 20 items passed, 873 s
    PASS  ir           2 of 2 items passed, 990 s
    PASS  drc          3 of 3 items passed, 1053 s
    PASS  mutants      2 of 2 items passed, 1123 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS olingo_sre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The N/A items are the same in both runs. ASAP7 has no antenna rules, the
configuration freezes nothing and lists no rebuilt view or planted fault,
and the block holds no hardened partition. The notes of the release run
say what stays open or estimated.

- Four mutants survive, each named in the notes (``u_gram_acc.current_info``
  bit 46, ``u_ramp.issue_valid`` stuck at 1 after a sequence start, the
  reset value of ``u_ldl.group_pending`` and ``u_ldl.exponent`` loaded in
  every state). Run 04 gives the reasoning why none changes a value at the
  ports. It is reasoning, not a proof.
- 1,384 of the rtl check's 42,901 compare points rest on 20,000 random
  cycles.
- Paths through the SRAMs, their power and the drop are estimates, since
  the macros have a typical view only.
- The DRC deck ran on 100 of the die's 496 windows.
- LVS traced the GDS's metal and vias to the cells' pins, and no device was
  extracted, because ASAP7 has no LVS deck.
- Activity comes from a simulation without cell delays, so glitch power is
  left out of the 164.5 mW.
