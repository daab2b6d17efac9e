.. ============================================================================
.. 16-release-1-2.rst
.. Release 1.2 from a clean checkout
.. ============================================================================

=============================
Run 16: Release 1.2
=============================

``make release THREADS=8`` ran once on a fresh clone of commit 65e29ae with
an empty build folder and an empty home folder, beside the folder of the
locked limits. It rebuilt release 1.1's layout from ``rtl/`` (final DEF
SHA-256 ``b3b94a3c...``, as in run 12), applied the patch, ran the stage of
the metal-only change (final DEF SHA-256 ``2865a28b...``, equal to run 15's
last layout; spare table and shape counts equal to ``runs/eco_spares.tsv``
and ``runs/eco_shapes.tsv``), made the whole ``make signoff`` job (own
checks, sign-off with ``--record``, hand-off views and their checks, hold,
hold step, scan enable, path and power reports) and then the sign-off run
with ``--release``. Both sign-off runs ended in SIGNOFF PASS, with the lock
and the frozen check judged and passing, and the goals check judged all
three goals (1,028 cycles per UE, 45,072 um2 of die, 50.06 mW outside the
macros against at most 58.1 mW). The release run's record check found every main figure equal to
``runs/signoff.csv``. The job took 1 hour 43 minutes 58 seconds; GNU time
gave 11.3 GB as the largest resident set of any one process, and the sum
over the processes that sign-off runs side by side was not measured. The
sign-off run of run 15's last layout on the working tree ran side by side
with the first 40 minutes of this job, which lengthened it.

The verdict lines of the ``make signoff`` part are below::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 111 s
    PASS  size         2 of 2 items passed, 128 s
    PASS  structure    7 of 7 items passed, 162 s
    PASS  design       14 of 14 items passed, 180 s
    PASS  grid         7 of 7 items passed, 187 s
    PASS  bench        14 of 14 items passed, 489 s
    PASS  macros       11 of 11 items passed, 490 s
    PASS  parasitics   3 of 3 items passed, 531 s
    PASS  electrical   13 of 13 items passed, 533 s
    PASS  slack        36 of 36 items passed, 578 s
    PASS  corners      11 of 11 items passed, 592 s
    PASS  coverage     3 of 3 items passed, 612 s
    PASS  crossings    4 of 4 items passed, 631 s
    PASS  equiv        6 of 6 items passed, 645 s
    PASS  frozen       5 of 5 items passed, 678 s
    PASS  lvs          7 of 7 items passed, 956 s
    PASS  power        3 of 3 items passed, 1426 s
    PASS  routing      5 of 5 items passed, 1504 s
    PASS  exceptions   3 of 3 items passed, 1683 s
    PASS  constrained  19 of 19 items passed, 1684 s
    PASS  clocks       10 of 10 items passed, 1684 s
    PASS  sdc          20 of 20 items passed, 1685 s
    PASS  ir           2 of 2 items passed, 1816 s
    PASS  gatesim      22 of 22 items passed, 1850 s
    PASS  rtl          7 of 7 items passed, 2248 s
    PASS  drc          3 of 3 items passed, 2424 s
    PASS  mutants      2 of 2 items passed, 2436 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS olingo_sre: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The release run's verdict::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 412 s
    PASS  equiv        6 of 6 items passed, 426 s
    PASS  slack        36 of 36 items passed, 434 s
    PASS  bench        14 of 14 items passed, 968 s
    PASS  gatesim      22 of 22 items passed, 1629 s
    PASS  mutants      2 of 2 items passed, 2256 s
    PASS  drc          3 of 3 items passed, 2285 s
    PASS  rtl          7 of 7 items passed, 2290 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS olingo_sre: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its other groups passed as in the first run; the lines above are a
selection of its verdict lines, in its order of completion.

The frozen check compared the final DEF with release 1.1's, rebuilt in the
same job: ports, base layers (the same cells in the same places, fill
included), pin shapes, pin order and outline, 0 changes each. Its figures
are 0 cells added, 0 resized, 0 moved, 1 removed and 248 nets rerouted; run
15 gives the reading of the one removed cell. The equivalence check
compared the layout with the patched reference netlist (``make
eco-reference``) and proved every output, register, clock, reset and macro
input; the rtl check proved 12,227 of 13,600 registers' next states against
the patched RTL and rested the lanes' 1,373 Gram product registers on 64
random runs of 20,000 cycles with no difference.

The own checks of the job passed: the floorplan check, the physical check
(clock insertion 366.0 ps, skew 55.5 ps, SLVT 24.0%, 119 spares in use, the
freeze and phasor paths single cycle at both corners), the two proofs of
``make equivalence`` (46 s and 31 s, EQUIVALENT) and ``make
equivalence-bad`` (NOT-EQUIVALENT, as it must), the shift simulation (16
chains, 1,718 cycles at 5.0 ns), the four-state reset simulation, the
one-lane test, ``bench-bad``, ``case-compare`` and ``case-compare-bad``, the
hand-off checks (each mode and corner within 0.14 ps of sign-off),
``handoff-pins``, ``handoff-compare`` (the LEF equal to one written from
release 1.1's layout, 5,574 lines, and two arcs from the rising edge of
``clk`` at ``m_axis_rpt_tdata[14]`` in each Liberty view) and their bad
cases, the hold report (3,313 hold buffers, 802 on scan links, none added by
the change), the hold step, the scan enable report (489.7 ps, 756 cells) and
its bad case, and the power breakdown (``runs/power_release_1_2.txt``).

The figures and their comparison with release 1.1 are in run 15's table,
which this run repeated: setup at SS +16.0 ps, hold at FF +12.5 ps, shift
setup +1,736.9 ps, 150.0 mW at the workload of which 50.06 mW outside the
macros, IR drop 0.55%, port register skew 27.1 ps. ``runs/signoff.csv`` is
the record that the first sign-off run wrote.
