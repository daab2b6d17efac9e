.. ============================================================================
.. 23-make-signoff-sq.rst
.. The square derivative's own target, signed off
.. ============================================================================

=====================================================
Run 23: The Square Derivative Signed Off (signoff-sq)
=====================================================

Run 23 is ``make signoff-sq THREADS=8`` on the working tree of the changes
that commit 3137381 then committed, with the layout of run 22 (22a, final
DEF SHA-256 ``613f1e43...``) kept by the flow's stamps. It ran the square
layout's own checks, signed it off under ``olingo_sre_sq`` with its figures
recorded in ``runs/signoff.csv``, and wrote and checked its hand-off views
in ``build/handoff_sq``. The whole target took 19 min 6 s, and its largest
process held 10.4 GB.

The floorplan check passed on the DEF that the level names and failed, as
it must, on each of its bad cases: the 2:1 final DEF (outline, macro plan,
state memory orientation and pin spans), the state memory 0.024 um high
(``sram_pin_tracks``, 139 pins) and a flipped half B stack. The physical
check, equivalence with its bad case, the shift simulation of all 16 chains
and the four-state reset simulations on the RTL and the final netlist
passed. Sign-off gave SIGNOFF PASS: 28 checks passed, with frozen, antenna,
rebuilt, levels and faults not applicable and the record written, not yet
compared.

1. Figures
==========

The table below gives the square layout's figures against the limits of
``olingo_sre_sq``.

=====================================  ==========================  ==========================
Item                                   Limit                       Run 23
=====================================  ==========================  ==========================
Setup, func, SS and FF                 714 ps, 21 ps unc., 5%      +27.6 ps, +138.2 ps
Hold, func, FF and SS                  8 ps uncertainty            +7.0 ps, +22.4 ps
Setup, shift, SS; hold, shift, FF      5.0 ns, scan_en live        +1,823.7 ps; +7.0 ps
Worst input port path by interface     285, 390, 355 ps            ingress +120.0, matrix
                                                                   +27.6, report +47.9 ps
Worst output port path by interface    285, 390, 355 ps            s_axis_tready +187.2,
                                                                   matrix +104.0, report
                                                                   +110.0 ps
Clock insertion, skew, SS (own)        380 ps, 60 ps               289.3 ps, 40.7 ps
Clock latency, skew (sign-off)         none                        251.5 ps, 35.3 ps
Port registers from the mean, func SS  within 30 ps                19.8 ps
SLVT share (own check)                 at most 32%                 25.5%
Scan enable tree, SS                   at most 500 ps              472.5 ps, 785 cells
Static IR drop, worst rail             3%                          0.44%
Power outside the SRAMs, workload      at most 58.1 mW             51.79 mW of 151.70 mW
Die, starting utilization              46,600 um2, 62%             45,267 um2, 61.8%
Synthesized cells, cell area           about 82,000 cells          65,040, 11,519 um2
Spare cells                            about 1%                    690 in 46 groups, 0.95%
Sustained rate                         1,028 cycles per UE         1,028
Router and deck DRC                    none                        0 and 0
Hand-off views                         timed alone as at sign-off  within 0.06 ps
=====================================  ==========================  ==========================

The five worst setup endpoints at SS are all outputs of the matrix egress
from ``m_axis_mat_tready``: ``m_axis_mat_tdata[16]`` and ``[17]``
(+27.6 ps), ``[129]`` (+27.8 ps), ``[151]`` (+28.5 ps) and ``[3]``
(+29.4 ps). ``make report-classes`` with a 45 ps bound puts 112 endpoints
within 45 ps, in five classes: the matrix ready into its output registers
(57 endpoints from +27.6 ps, 275 ps used of the 303 ps left inside), the
ingress fill word into the correlator's products (25 from +30.8 ps), each
lane's products (14 and 14 from +31.1 and +31.9 ps) and the correlator's
sums (2 from +32.1 ps). No path through an SRAM is among them. The report
ready uses 290 ps of its 338 ps.

The layout tool's own timing on the same parasitics (``make report-paths``)
reads the worst hold path at FF, from ``s_axis_tdata[90]``, at -0.2 ps,
where sign-off reads +7.0 ps for every path and the hand-off check
+6.96 ps. Port paths read lower in that tool's timing than in sign-off, as
``make report-classes`` notes, and the figure of record is sign-off's.

2. Hold buffers
===============

``make report-hold`` and ``make report-hold-trace`` count 2,488 hold
buffers: 1,527 functional, 345 on scan links, 439 on port inputs and 177 at
SRAM inputs. Of the functional ones, 830 in 725 chains pad transfers
between registers of two clock gates, against 871 of 1,687 in run 20, with
the same cause that run 13 found: the two clock paths share two cells and
spread 17.6 ps at FF on their unshared parts. 316 pad the ingress data
into the slot registers, which are port paths.

3. Interfaces and views
=======================

The largest input load of each interface, from ``make report-input-loads``
on sign-off's SS parasitics, is given below for both layouts.

=============  ===============================  ===============================
Interface      2:1 layout (run 20)              Square layout (run 23)
=============  ===============================  ===============================
Ingress        10.39 fF, ``s_axis_tdata[17]``   11.70 fF, ``s_axis_tdata[87]``
Matrix         2.99 fF, ``m_axis_mat_tready``   1.54 fF, ``m_axis_mat_tready``
Report         3.30 fF, ``m_axis_rpt_tready``   2.43 fF, ``m_axis_rpt_tready``
Scan data      0.65 fF, ``scan_in[8]``          0.79 fF, ``scan_in[2]``
Other          4.19 fF, ``scan_en``             6.71 fF, ``scan_en``
=============  ===============================  ===============================

The hand-off check timed each mode at each corner from the square views
alone within 0.06 ps of sign-off, and failed, as it must, with the input
delay of ``m_axis_mat_tready`` dropped. The LEF's 685 pins matched the final
DEF, and the check failed on each of its three damaged LEFs.

4. Not run
==========

The release bars were not run here; run 24 adds them.
