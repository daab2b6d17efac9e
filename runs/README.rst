.. ============================================================================
.. README.rst
.. Table of runs
.. ============================================================================

====================
Olingo-SRE Run Table
====================

Each run that decided something is listed below with its record. Slack is
at SS with 5% derate and 21 ps setup uncertainty, and hold is at FF. Cell
area excludes fill. From run 18 on, slack is the 1.5 GHz grade's, at
666 ps, but for the square layout of runs 22 and 23 and the single-macro
layout of run 25, at 714 ps.

===  ===============  =======  =========  =============  ========  =========  ===  ========  ========
Run  Purpose          Commit   Stage      WNS (ps)       TNS (ps)  Hold (ps)  DRC  Overflow  Area um2
===  ===============  =======  =========  =============  ========  =========  ===  ========  ========
01   First synthesis  e2999ce  synthesis  -7 (estimate)  n/a       n/a        n/a  n/a       28,284
02   First layout     0b9895e  route      +1.3           0         +5.8       0    not read  29,966
03   Mutant baseline  125850b  RTL        n/a            n/a       n/a        n/a  n/a       n/a
04   First sign-off   e2999ce  sign-off   +4.7           0         +4.3       0    not read  12,469
05   Clock slew fix   9895f43  route      +5.9           0         +9.0       0    0         12,399
06   Sign-off pass    0980ed7  sign-off   +5.9           0         +9.0       0    0         12,399
07   Backpressure     1e468b6  RTL        n/a            n/a       n/a        n/a  n/a       n/a
07a  Partial check    1e468b6  sign-off   +16.6          0         +3.8       n/a  not read  12,403
07b  Partial check    1e468b6  sign-off   +16.0          0         +7.8       n/a  not read  12,497
08   Make signoff     c550d6c  sign-off   +16.0          0         +7.8       0    0         12,497
09   Release 1.0      2885af2  release    +16.0          0         +7.8       0    0         12,497
10a  Scan order       22b82a7  sign-off   +2.6           0         +1.7       n/a  not read  n/a
10b  Clock gating     22b82a7  sign-off   +8.9           0         +8.1       n/a  not read  n/a
10c  SRAM clock       22b82a7  route      -7.7 (flow)    n/a       +8.8       0    not read  n/a
10d  Setup margin     22b82a7  route      -0.9 (flow)    n/a       +8.8       0    not read  n/a
11   Make signoff     d06e1ba  sign-off   +26.0          0         +12.5      0    0         11,368
12   Release 1.1      4a80d4b  release    +26.0          0         +12.5      0    0         11,368
13   Hold trace       11a2624  report     n/a            n/a       n/a        n/a  n/a       n/a
14   Metal-only ECO   ffd76ac  route      +21.0 (flow)   0         +12.3      0    not read  11,368
15a  ECO, slew        67133b2  sign-off   +25.9          0         +12.5      n/a  not read  11,368
15b  ECO, like        e594e6f  sign-off   -20.8          n/a       n/a        n/a  not read  11,368
15c  ECO, timed map   e594e6f  sign-off   pass           0         +12.5      n/a  not read  11,368
15d  ECO, final       65e29ae  sign-off   +16.0          0         +12.5      0    not read  11,368
16   Release 1.2      65e29ae  release    +16.0          0         +12.5      0    not read  11,368
17a  ECO, wires kept  21ba273  route      not timed      n/a       n/a        0    not read  11,368
17b  ECO, held nets   21ba273  route      -244.5 (flow)  n/a       +12.1      0    not read  11,368
17c  ECO, top M5      21ba273  route      not timed      n/a       n/a        0    not read  11,368
17d  ECO, probe       605ce26  sign-off   +20.0          0         +12.5      n/a  not read  11,368
17e  ECO, columns     9059972  sign-off   +26.0          0         +12.5      n/a  not read  11,368
17   Release 1.2.1    9059972  release    +26.0          0         +12.5      0    not read  11,368
18   1.2.1 at 666 ps  ab01e47  sign-off   -22.0          -2,591    n/a        n/a  not read  11,368
19a  666 ps layout    b29945e  sign-off   +10.6          0         +8.7       n/a  not read  n/a
19b  Hold margin      65d9727  sign-off   +17.0          0         +3.5       n/a  not read  n/a
19c  SLVT tree        65d9727  sign-off   +12.0          0         +8.0       n/a  not read  n/a
19x  Gate copies      b29945e  route      +5.0 (flow)    0         +0.7       0    not read  n/a
19y  Skew bound 30    b29945e  cts        stopped        n/a       n/a        n/a  n/a       n/a
20   Make signoff     ed7f643  sign-off   +9.7           0         +7.8       0    not read  11,654
21   Release 1.3      6e0b2f6  release    +9.7           0         +7.8       0    not read  11,654
22a  Square layout    45c9bf1  route      +16.8 (flow)   0         +1.2       0    0         n/a
22b  Gate copies 40   45c9bf1  route      +17.6 (flow)   0         +5.4       0    not read  n/a
22c  Gate copies 60   45c9bf1  route      +21.2 (flow)   0         +5.4       0    not read  n/a
22d  SRAM clock leaf  45c9bf1  route      +22.7 (flow)   0         -4.6       0    not read  n/a
22   Square sign-off  45c9bf1  sign-off   +27.6          0         +7.0       0    0         11,519
23   signoff-sq       3137381  sign-off   +27.6          0         +7.0       0    0         11,519
24   Release 1.4      a4242f3  release    +9.7 / +27.6   0         +7.8/+7.0  0    0         11,654 / 11,519
25a  Single-macro     cab0c80  route      +1.9 (flow)    0         +8.2       0    0         n/a
25   m64 sign-off     cab0c80  sign-off   +66.7          0         +6.5       0    0         11,591
25b  signoff-m64      378c033  sign-off   +66.7          0         +6.5       0    0         11,591
26   Release 1.5      8a32fed  release    +9.7 / +27.6   0         +7.8/+7.0  0    0         11,654 / 11,519
                                          / +66.7                  / +6.5                    / 11,591
27a  Mends, own       2a42611  sign-off   -9.9           n/a       +2.9       n/a  not read  n/a
27b  m64, own like    d1e43e7  sign-off   +54.6          0         +6.7       n/a  not read  n/a
27c  Like 1.5's 2:1   d1e43e7  sign-off   +7.9 / +24.7   0         +6.0/+7.6  n/a  not read  n/a
                                          / +65.1                  / +6.8
27d  Port buffers     7535f09  sign-off   +55.7          0         +7.6       n/a  not read  n/a
27e  Spare flops      906f680  sign-off   +24.3          0         +7.2       n/a  not read  n/a
28   Release 1.6      e568fe1  release    +7.9 / +24.3   0         +6.0/+7.2  0    not read  11,532 / 11,350
                                          / +55.7                  / +7.6                    / 11,645
===  ===============  =======  =========  =============  ========  =========  ===  ========  ========

Area in runs 01 and 02 includes the 17,556 um2 of macros, and later runs
give sign-off's standard-cell area alone. Overflow is the global router's
count of gcell edges short of tracks. In runs 05 and 06 it was 0, with 11
edges over the router's adjusted capacity but within their real tracks,
and in run 08 it was 0 with 2 such edges. Runs 07a and 07b were made on
the working tree of 1e468b6 with the changes that ea1cad3 then committed.
Runs 10a to 10d were partial sign-off runs or routed layouts of the working
tree of 22b82a7 with the changes that commits f80780e to d06e1ba then
committed, and layout 10e is that of run 11. Run 13 traced the hold
buffers of the release 1.1 layout and changed no layout. Run 14 is the
metal-only change of release 1.2 on that layout, judged on the layout
tool's own extraction (flow) and by the sign-off layout checks, with its
area the standard-cell area of release 1.1, since no cell was added. Runs
15a to 15d are the layouts that closed the change (15a on the tree of
67133b2, 15b and 15c on the working tree of the changes that e594e6f and
3a4d54b then committed, 15d on 65e29ae), and run 16 its release run. Run
15c read no setup figure, since its layout checks were stopped after the
slack group passed. Layouts 17a to 17c were route attempts on the working
tree of the changes that 21ba273 then committed, judged at global route,
by their shape counts and on the router's extraction; 17d and 17e were
judged by sign-off's slack, electrical and frozen checks alone, and run 17
is the release run of 9059972. The metal-only runs route incrementally and read no
overflow.
Layouts 19a to 19c and 19x were built to GDS; 19x was judged by the
router's own extraction (flow) and gave 19a's layout, since the tree
builder made no gate copy, and 19y was stopped after its clock tree, whose
latency (373.6 to 390.9 ps) was already later than 19a's.
Layouts 22a to 22d are the square derivative's, built on the working tree
of the changes that commits 970b446 to 45c9bf1 then committed, and judged
at placement, global route and on the layout tool's own extraction (flow,
also for hold); run 22 is the sign-off run of 22a without ``--record``, and
run 23 the ``make signoff-sq`` of the same layout, which recorded the
square level's row in ``signoff.csv``. 22b and 22c copied the clock gates
by region, 22d also hung the SRAM clock buffers lower; none was kept.
Run 24, the release run of a4242f3, gives the 2:1 layout's slack at
666 ps and the square layout's at 714 ps, each layout's hold and area.
Layout 25a is the single-macro derivative's first build, on the working
tree of the changes that commits 07554cb to cab0c80 then committed, judged
at placement, global route and on the layout tool's own extraction (flow,
at the 666 ps of the flow's constraints); run 25 is its sign-off run
without ``--record``, at 714 ps, whose only failed item was the missing
row of the new level in ``signoff.csv``. Run 25b is ``make signoff-m64``
at commit 378c033 with the same layout, which recorded that row. Run 26,
the release run of 8a32fed, gives the 2:1 layout's slack at 666 ps and the
square and single-macro layouts' at 714 ps, each layout's hold and area.
Layouts 27a to 27e are those of the mended port RTL, on the working trees
of the changes that commits 2a42611 to 81ff8f1 then committed, each judged
on the layout tool's own extraction and by sign-off's slack and electrical
checks alone: 27a with release 1.5's synthesis as it stood (the 2:1
layout at 666 ps), 27b with the single-macro synthesis built like its own
release 1.5 run, 27c with every synthesis built like release 1.5's 2:1
run (2:1 at 666 ps, square and single-macro at 714 ps; the single-macro
layout failed the electrical check on a port buffer), 27d the
single-macro layout with its port buffers kept, and 27e the square
layout with its spare flops restored. Release 1.6's layouts are the 2:1
layout of 27c, the single-macro layout of 27d and the square layout of
27e.
Run 28, the release run of release 1.6 (``make release`` on a clean clone
of 1ee67db, the square level's release run at e568fe1), gives the 2:1
layout's slack at 666 ps and the square and single-macro layouts' at
714 ps, each layout's hold and area.

``eco_spares.tsv`` (which spare serves which function, and where) and
``eco_shapes.tsv`` (changed shapes by layer) are release 1.2.1's, written
by ``make eco`` at commit 9059972 through its ``flow/eco_assign.py`` and
``flow/eco_shapes.py``.

``power_release_1_6.txt``, ``power_release_1_6_1g5.txt``,
``power_release_1_6_sq.txt`` and ``power_release_1_6_m64.txt`` give the
workload power of release 1.6's levels, from the recorded sign-off runs of
run 28, and ``28-drop-m64.png`` the static drop map of its single-macro
layout (``make report-drop``).

``power_release_1_5_m64.txt`` gives the workload power of the
single-macro layout at 1.4 GHz, from the sign-off run of run 25b.

``power_release_1_4_sq.txt`` gives the workload power of the square
layout at 1.4 GHz, from the sign-off run of run 23.

``power_release_1_3.txt`` and ``power_release_1_3_1g5.txt`` give the
workload power of release 1.3's layout at 1.4 and 1.5 GHz, from the two
sign-off runs of run 20.

``power_release_1_0.txt`` gives the workload power of the release 1.0
layout, from the sign-off run of run 08, by class and by unit,
``power_release_1_1.txt`` that of run 11, ``power_release_1_2.txt`` that
of run 16 and ``power_release_1_2_1.txt`` that of run 17. Each is written by ``make
power-breakdown``, and the SRAM figures in them are estimates.
