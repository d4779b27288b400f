.. ============================================================================
.. r7_make_signoff.rst   Run R7: five-cut stacks and moved leaf buffers
.. ============================================================================

=================================================
R7, five-cut stacks and leaf buffers at sign-off
=================================================

Run R7 was started with ``make signoff`` (``JOBS=6``) from an empty build
folder on commit 5adf207, the frozen RTL of commit d64ed2f with the PLRU
store's supply stacks five cuts wide and the leaf clock buffers moved back
to their flops after the tree (record *C2, leaf clock buffers moved back to
their flops*). The first ``make`` ended with the session in global routing.
The run was taken on from its tree-stage database in a second checkout of
the same commit: the content keys name the checkout's path, so they were
written again there and the results up to the tree stage dated after them,
and ``make signoff`` then went on from global routing with the same flow.

1 Implementation
================

The figures up to the detailed route are the flow's own.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Result
   * - Clock tree and repair
     - 15 leaf buffers moved; setup +21.9 ps, hold -7.1 ps
   * - Global routing and repair
     - no overflow; 116 buffers for 73 slew violations; 498 hold buffers
   * - Detailed routing
     - 1 h 40 min at 8 threads, 20.2 GB peak; no marker from the 8th
       iteration on (R6 kept one to its 40th)
   * - Repair on the routed database
     - 24 setup endpoints, 23 cells swapped to LVT, no wire changed

.. code-block:: text

   [INFO DRT-0267] cpu time = 10:58:57, elapsed time = 01:39:57, memory = 17626.70 (MB), peak = 20207.86 (MB)
   [INFO RSZ-0051] Resized 14 instances: 0 up, 0 up match, 0 down, 14 VT
   Post-route swaps applied: 23

2 Sign-off
==========

Sign-off gave SIGNOFF FAIL with 23 checks passed. The routing, drc, lvs and
clocks checks failed only on their pending rows, which no longer fail: the
M3 short, the 18 M7.W.2 markers and the five clock pins over 60 ps are
gone. The one real miss is hold in shift mode at FF.

.. code-block:: text

   slack fail hold/shift/FF | -0.005476 ns (at least 0), scan_in[7] to gen_way[2].u_way.data_e2[5]$_DFF_P_/SI; 1 of 15913 endpoints miss
   clocks pass slew/func/TT | 50.165 ps (at most 60), gen_way[7].u_way.read_e2$_SDFF_PN0_/CLK; 0 of 7252 pins over
   ir pass drop/VDD | 1.4714 % (at most 2), 10.3 mV at u_plru.u_ram.u_macro (16.168, 64.848)
   ir pass drop/VSS | 1.5313 % (at most 2), 10.7 mV at u_plru.u_ram.u_macro (16.168, 64.848)
   SIGNOFF FAIL manaus_sf (not signed off): 23 passed; failed: routing, drc, lvs, slack, clocks

The table compares R7 with R6b, both sign-off's figures.

=============================== ================== ==================
Figure                          R6b                R7
=============================== ================== ==================
Setup WNS, func at SS           +7.9 ps            +6.2 ps
Hold WNS, func at FF            +5.0 ps            +5.0 ps
Hold WNS, shift at FF           +5.0 ps            -5.5 ps (miss)
Clock pin slew at TT            64.5 ps, 5 over    50.2 ps, 0 over
Router markers                  1 short (M3)       0
DRC deck markers                18 (M7.W.2)        0
Static IR drop VDD / VSS        1.85% / 1.27%      1.47% / 1.53%
Cells (buffers and ties aside)  31,473             31,473
Power at TT                     111.2 mW           111.1 mW
=============================== ================== ==================

The project's clock report missed at SS in both modes: the axi_clk mean
stood 30.6 ps after the clk mean (limit 30 ps; 27.3 ps at TT), and in shift
mode the port register ``gen_way[5].u_way.data_e2[6]`` stood 35.8 ps ahead
of the clk mean. The second is no longer held to 30 ps (commit d6fd676).

3 Diagnosis
===========

The five-cut stacks removed the M7 width markers and moved the worst drop
from the clock buffers beside the keep-out to the PLRU store, still under
2% on both rails. Moving the leaf buffers back to their flops removed every
clock pin over 60 ps. The corner of the keep-out routed clean this time,
although its obstructions were as in R6; record *K1, keep-out obstructions
on the M3 track grid* shows that the track beside its east and west edges
could still trap a via, so the obstruction change stands.

The hold miss is the scan input ``scan_in[7]`` into the first flop of its
chain, in way 2's channel, whose clock arrives about 20 ps after the mean
at FF while the input's minimum delay counts from the mean. The repair on
the routed database swaps threshold voltages only, and a port path has no
launching flop to slow, so the miss stayed.

4 Not checked
=============

The project's scan shift simulation passed (16 of 16 chains, 7,244 flops),
as did the reset simulation on the RTL and the netlist and every bad-input
case of the project's checks. R7 is the RTL
of commit d64ed2f, before the walk change of review finding L2, so it is
not a candidate for the closed database. Its routed database serves as the
first trial database of the late change's ECO.

.. image:: r7_final.png
   :width: 100%
