.. ============================================================================
.. 12-release.rst
.. Release 1.1 from a clean checkout
.. ============================================================================

=============================
Run 12: Release 1.1
=============================

``make release THREADS=8`` ran once on a fresh clone of commit 4a80d4b with
an empty build folder and an empty home folder, beside the folder of the
locked limits. It made the whole ``make signoff`` job (rebuild, own checks,
sign-off with ``--record``, hand-off views and their checks, hold, hold
step, scan enable, path and power reports) and then the sign-off run with
``--release``. Both sign-off runs ended in SIGNOFF PASS, the lock check
passed in both, the goals check judged all three goals (1,028 cycles per
UE, 45,072 um2 of die, 49.97 mW outside the macros against at most
58.1 mW), and the release run's record check found every main figure
equal to ``runs/signoff.csv``. The job took 44 minutes 58 seconds. GNU time
gave 8.5 GB as the largest resident set of any one process. The sum over
the processes that sign-off runs side by side was not measured.

The layout is that of run 11. The synthesized netlist and the final DEF of
the two runs are identical byte for byte, and the GDS differs from byte 18
on, where its library header holds the date of writing, and was not
compared further. Every figure of the reports equals run 11's, so the
tables of run 11 stand for the release. The first sign-off run added the
figure of the new goal, ``power_outside_macros_mw``, to
``runs/signoff.csv``, which run 11 had not recorded.

The verdict lines of the ``make signoff`` part are below::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 36 s
    PASS  size         2 of 2 items passed, 47 s
    PASS  grid         7 of 7 items passed, 58 s
    PASS  structure    7 of 7 items passed, 59 s
    PASS  design       14 of 14 items passed, 66 s
    PASS  parasitics   3 of 3 items passed, 203 s
    PASS  electrical   13 of 13 items passed, 203 s
    PASS  slack        36 of 36 items passed, 206 s
    PASS  corners      11 of 11 items passed, 206 s
    PASS  crossings    4 of 4 items passed, 250 s
    PASS  lvs          7 of 7 items passed, 272 s
    PASS  macros       11 of 11 items passed, 304 s
    PASS  equiv        6 of 6 items passed, 416 s
    PASS  routing      5 of 5 items passed, 559 s
    PASS  bench        13 of 13 items passed, 628 s
    PASS  coverage     3 of 3 items passed, 670 s
    PASS  exceptions   3 of 3 items passed, 755 s
    PASS  constrained  19 of 19 items passed, 756 s
    PASS  clocks       10 of 10 items passed, 756 s
    PASS  sdc          20 of 20 items passed, 757 s
    PASS  power        3 of 3 items passed, 762 s
    PASS  gatesim      20 of 20 items passed, 812 s
    PASS  ir           2 of 2 items passed, 897 s
    PASS  drc          3 of 3 items passed, 1106 s
    PASS  mutants      2 of 2 items passed, 1166 s
    PASS  rtl          7 of 7 items passed, 1218 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS olingo_sre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The verdict lines of the release run are below::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 36 s
    PASS  size         2 of 2 items passed, 46 s
    PASS  design       14 of 14 items passed, 51 s
    PASS  structure    7 of 7 items passed, 57 s
    PASS  grid         7 of 7 items passed, 59 s
    PASS  crossings    4 of 4 items passed, 157 s
    PASS  macros       11 of 11 items passed, 204 s
    PASS  equiv        6 of 6 items passed, 211 s
    PASS  bench        13 of 13 items passed, 224 s
    PASS  coverage     3 of 3 items passed, 248 s
    PASS  lvs          7 of 7 items passed, 308 s
    PASS  electrical   13 of 13 items passed, 352 s
    PASS  parasitics   3 of 3 items passed, 354 s
    PASS  slack        36 of 36 items passed, 356 s
    PASS  corners      11 of 11 items passed, 356 s
    PASS  routing      5 of 5 items passed, 498 s
    PASS  power        3 of 3 items passed, 637 s
    PASS  ir           2 of 2 items passed, 893 s
    PASS  exceptions   3 of 3 items passed, 901 s
    PASS  constrained  19 of 19 items passed, 902 s
    PASS  clocks       10 of 10 items passed, 903 s
    PASS  sdc          20 of 20 items passed, 904 s
    PASS  gatesim      20 of 20 items passed, 910 s
    PASS  rtl          7 of 7 items passed, 955 s
    PASS  drc          3 of 3 items passed, 1174 s
    PASS  mutants      2 of 2 items passed, 1182 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS olingo_sre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check of the job passed, with the figures of run 11: insertion
365.9 ps and skew 55.4 ps in the physical check, 16 chains shifted, the
four-state reset simulation of the RTL and the final netlist, equivalence,
the one-lane test and the bench's lost-beat case. The hand-off check came
within 0.12 ps of sign-off in both modes at SS and FF, and its bad cases
failed as they must. The reports gave 3,313 hold buffers, 802 of them on
scan links, a largest hold step of 7.5 ps near the margin, 489.7 ps and 756
cells for the scan enable tree, and 149.869 mW of workload power, of which
49.97 mW lie outside the macros.
