.. ============================================================================
.. 07a-partial-signoff.rst
.. Partial sign-off runs ahead of run 08
.. ============================================================================

==================================
Runs 07a and 07b: Partial Sign-off
==================================

Two partial sign-off runs (``signoff run --only``) judged the layout with
spare cells, ``scan_en`` timed in the shift mode and the input hold
padding removed, before those changes were committed. Both ran on the
working tree of commit 1e468b6. The first failed and led to two changes,
which the second confirmed and commit ea1cad3 holds.

1. Run 07a
==========

In this run the shift SDC gave ``scan_en`` the 357 ps budget of the other
control inputs, and the hold repair margin was 10 ps. The verdict lines
are below::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 31 s
    PASS  structure    7 of 7 items passed, 34 s
    PASS  equiv        6 of 6 items passed, 65 s
    PASS  electrical   13 of 13 items passed, 198 s
    PASS  slack        36 of 36 items passed, 200 s
    PASS  rtl          7 of 7 items passed, 636 s
    PASS  exceptions   3 of 3 items passed, 679 s
    PASS  constrained  19 of 19 items passed, 679 s
    PASS  clocks       10 of 10 items passed, 679 s
    FAIL  sdc          19 of 20 items passed, 680 s
            fail input_delay/shift: scan_en: [0, 0.357] ns against the mean clock arrival at SS (min at most 0, max at least 2.5)
    ERROR goals        1 of 2 items passed, 0 s
    SIGNOFF FAIL olingo_sre (not signed off): 10 passed; failed: sdc, goals; not run: design, bench, coverage, mutants, gatesim, size, crossings, frozen, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, rebuilt, levels, faults, record

The sdc check failed because the limits' ``scan_*`` port entry matches
``scan_en`` in the shift mode and asks for at least 2.5 ns outside, ahead of
the 357 ps of the ``*`` entry. The goals check failed only because the
bench was not in the run. The rtl, equiv and structure checks passed with
the spare flops on the chains. Setup was +16.6 ps at SS, but hold fell to
+3.8 ps at FF (``u_scorer.rpt_valid`` to ``u_egress.queue_report[2][4]``),
against +9.0 ps in run 06.

2. Run 07b
==========

The shift SDC now gives ``scan_en`` the 2.5 ns of the scan ports, and the
hold repair margin went from 10 to 15 ps. The verdict lines are below::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 23 s
    PASS  structure    7 of 7 items passed, 35 s
    PASS  electrical   13 of 13 items passed, 214 s
    PASS  slack        36 of 36 items passed, 214 s
    PASS  exceptions   3 of 3 items passed, 742 s
    PASS  constrained  19 of 19 items passed, 743 s
    PASS  clocks       10 of 10 items passed, 743 s
    PASS  sdc          20 of 20 items passed, 743 s
    SIGNOFF PARTIAL olingo_sre (not signed off): 9 passed; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, crossings, frozen, macros, grid, routing, antenna, power, ir, drc, lvs, cor

Setup was +16.0 ps at SS, hold +7.8 ps at FF, and the shift mode's worst
path, ``scan_en`` to a clock gate, +659.7 ps at SS. Routing, DRC, power,
drop and the function checks were left out of both runs. Run 08 made
them all on the committed change.
