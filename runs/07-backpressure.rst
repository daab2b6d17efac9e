.. ============================================================================
.. 07-backpressure.rst
.. Egress backpressure runs with lost and repeat counts
.. ============================================================================

=============================
Run 07: Backpressure
=============================

The testbench runs with random ready on both egress streams were rerun in
the simulator with ``make bench THREADS=4``, and the one-lane test with
``make lanes1 THREADS=4``. The RTL is that of commit e2999ce, unchanged at
commit 4b08ede, and the testbench is that of the working tree on 4b08ede.
For this run the testbench was extended to print, for each egress stream,
the beats and reports compared, their mismatches, the share of cycles with
tready low, the longest stall and the count of lost and repeated beats.

A beat that equals the next expected one is counted as lost, and one that
equals the previous expected one as repeated. Expected beats that never
arrive count as lost, and transfers beyond the last expected one count as
repeated. The run fails when either count is not zero. The shares of
tready low are taken over every cycle from the end of reset to the end of
the run, idle cycles and the 400-cycle drain included. A stall is a run of
cycles with tvalid high and tready low.

The sinks of the three runs are set as follows:

- ``test=backpressure,seed=1`` draws each matrix ready high with 55%
  probability, with stalls of up to 40 cycles, and each report ready high
  with 40%, with stalls of up to 1,500 cycles. The report ready is also held
  low until five UEs have streamed, so the four-entry report queue fills and
  the matrix stream must stop.
- ``test=backpressure,seed=2`` uses the same odds, but a ready rises only in
  a cycle that follows one with tvalid high.
- ``test=malformed`` draws both readies high with 85% probability.

The table below gives the figures that the three runs printed. Stalls are
the longest in cycles, and mismatches and lost or repeated counts are given
as matrix and report.

=================  ====  ======  =======  ==========  =========  =========  ========  ========  ========
Run                Seed  Matrix  Reports  Mismatches  Matrix     Report     Matrix    Report    Lost or
                         beats                        ready low  ready low  stall     stall     repeated
=================  ====  ======  =======  ==========  =========  =========  ========  ========  ========
backpressure       1     6,144   6        0 / 0       49.21%     94.56%     45        10,280    0 / 0
backpressure       2     6,144   6        0 / 0       61.12%     99.96%     44        894       0 / 0
malformed          1     19,456  19       0 / 0       14.83%     14.85%     4         2         0 / 0
=================  ====  ======  =======  ==========  =========  =========  ========  ========  ========

Every run ended in BENCH PASS. The lines of the first run read::

    m_axis_mat: 6144 beats compared, 0 mismatched, 0 lost, 0 repeated, ready low in 49.21% of 16648 cycles, longest stall 45 cycles
    m_axis_rpt: 6 reports compared, 0 mismatched, 0 lost, 0 repeated, ready low in 94.56% of 16648 cycles, longest stall 10280 cycles

The report ready is low in nearly every cycle of both backpressure runs,
because reports are offered in only a few cycles per UE. The longest
report stall of seed 1 is the hold that fills the report queue.

The workload run, with both readies held high, printed
``FIGURE cycles_per_ue 1028.00``, which meets the limit of 1,028 cycles.
For information, the one-lane test printed a mean report interval of
2,056.00 cycles, which is twice the two-lane figure. That figure rests on
the three UEs of its case and is not judged.

==================  ================  ========================
Run                 Cycles per UE     Readies
==================  ================  ========================
workload, 2 lanes   1,028.00          both high
lanes1, 1 lane      2,056.00          both high
==================  ================  ========================

The other seven runs of ``make bench`` passed as well, and apart from the
new lines their logs, cycle counts included, are the same as those of the
testbench before the change.

The lost count was seen to fail once. ``tb/run_bench_bad.sh`` writes matrix
beat 1500 and report 2 twice into a copy of the expected data of the
backpressure case and drops the last of each, and then expects the run to
fail. It did::

    ERROR: cycle 4685: matrix beat 1501, UE 1 of the case (ue 13), was lost
    ERROR: cycle 14071: report 3, UE 3 of the case (ue 14), was lost
    m_axis_mat: 6143 beats compared, 0 mismatched, 1 lost, 1 repeated, ...
    BENCH FAIL

The repeat in each stream is its last transfer, which the shortened
expected data no longer holds.

Only the seeds listed in the bench were run. The bench was not run on the
synthesized or routed netlist, and sign-off's bench, mutant and coverage
checks were not rerun with the changed testbench.
