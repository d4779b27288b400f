.. ============================================================================
.. r8_make_signoff.rst   Run R8: walk change, split gates, provisions
.. ============================================================================

=================================================
R8, walk change, split gates and provisions
=================================================

Run R8 was started with ``make signoff`` (``JOBS=6``) from an empty build
folder on commit 9c3cd73: the walk change of review finding L2, the keep-out
obstructions of record *K1, keep-out obstructions on the M3 track grid*,
the clock gates split at the keep-out of record *C3, clock gates split at
the keep-out*, and the late change's spare kits with the region as a fixed
box. It ran in a second checkout of that commit, with its own build folder.

1 Implementation
================

The figures up to the detailed route are the flow's own.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Result
   * - Clock tree and repair
     - 29 clock gates cloned at the keep-out; 922 hold buffers; setup
       +25.1 ps, hold -8.9 ps
   * - Global routing and repair
     - no overflow; 103 buffers for 65 slew violations; 319 hold buffers;
       setup +25.35 ps
   * - Detailed routing
     - 2 h 3 min at 8 threads, 21.0 GB peak; one marker from the 11th
       iteration to the 31st, none from the 32nd
   * - Repair on the routed database
     - setup +5.4 ps, hold +7.0 ps; 14 cells swapped, 2 of them to RVT

2 Sign-off
==========

Sign-off gave SIGNOFF FAIL with 23 checks passed. The routing, drc, lvs and
clocks checks failed only on pending rows that no longer fail, and the
record check on the synthesized cells and wire length of the netlist
before the walk change. The one real miss is signal slew at SS.

.. code-block:: text

   electrical fail slew/func/SS | 6 pins over; worst gen_way[4].u_way.data_e2[45]$_DFF_P_/SI 0.3411 ns (at most 0.32), _29605_/A 0.3316 ns (at most 0.32)
   clocks pass slew/func/TT | 33.965 ps (at most 60), u_issue.tag_e4[12]$_DFF_P_/CLK; 0 of 7126 pins over
   SIGNOFF FAIL manaus_sf (not signed off): 23 passed; failed: routing, drc, lvs, clocks, electrical, record

The table compares R8 with R7, both sign-off's figures.

=============================== ================== ==================
Figure                          R7                 R8
=============================== ================== ==================
Setup WNS, func at SS           +6.2 ps            +5.4 ps
Hold WNS, worst mode at FF      -5.5 ps (shift)    +8.6 ps
Clock pin slew at TT            50.2 ps            34.0 ps
Signal slew at SS               under 320 ps       6 pins over, 341 ps
Router and deck markers         0                  0
Static IR drop VDD / VSS        1.47% / 1.53%      1.47% / 1.53%
axi_clk mean - clk mean, SS     +30.6 ps (miss)    -1.1 ps
Synthesized cells               33,062             32,177
Placed cells (Vt share count)   44,613             43,054, LVT 33.6%
Power at TT                     111.1 mW           111.5 mW
=============================== ================== ==================

The project's checks passed: scan shift (16 of 16 chains, 7,086 flops),
reset simulation, the clock report in both modes at every corner, the SLVT
share (0) and every bad-input case. The five worst setup paths at SS run
from ``u_issue.scrub_e2`` and ``u_select.victim_binv_e4`` into tracker
entries, all in the spine (+5.4 to +6.2 ps); the five worst hold paths at
FF are scan paths between neighbouring queue and tracker flops in the spine
(+8.6 to +9.8 ps).

3 Diagnosis and what follows
============================

Splitting the gates halved the worst clock pin slew and put the axi_clk
mean within 2 ps of clk's; the scan input hold of R7 is met. The six slew
misses are data pins at SS only, the worst a scan input of way 4, and the
repair on the routed database cannot mend them, since it only swaps
threshold voltages. The flow's slew repair works on estimates with a 15%
margin, which the routed nets exceeded by up to 7%. The late change region
was a fixed box here; the region's group of commit 67b3ba7 came after
this run. R8 is not the closing run: the RTL has since been rewritten for
Icarus (commit 2df606b, logic unchanged) and the region holds its cells by
a group.

.. image:: r8_final.png
   :width: 100%
