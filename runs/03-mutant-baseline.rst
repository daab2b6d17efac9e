.. ============================================================================
.. 03-mutant-baseline.rst
.. Mutant baseline failure from a part-select write
.. ============================================================================

=============================
Run 03: Mutant Baseline
=============================

The first ``signoff run --only lock,design,bench,mutants`` on commit 125850b
passed the bench in the simulator but failed before drawing mutants,
because the bench did not pass on the RTL as the synthesis front end reads
it::

    ERROR mutants  0 of 1 items passed
      error run: with no mutant on, run test=workload ... BENCH FAIL, after:
      ERROR: cycle 1354: matrix beat 16, UE 0 of the case (ue 3), beat 16
      (subband 1): 12 of 16 components differ, first port 0 occasion 1 I
      expected 0x5fdc, got 0x5fdd

Subband 0 matched and occasion 0 matched everywhere, so the phasors were
wrong, and so the slopes. A differential simulation of each unit against
its own Yosys reading, on random inputs, found the difference in the
tracker: the write ``state_word[16*end_occasion +: 16] <= ...`` was read
into the wrong slice for occasion 3, so slope 3 kept an old value. The
other units agreed over 20,000 random cycles each.

The read and the write of the filter state now select a constant slice by
the occasion number (commit e2999ce). After it, the tracker's two readings
agreed over 200,000 random cycles, and the rerun passed mutants at 27 of 30
and 17 of 20, with six survivors (run 04 and commit d20126e deal with them).
