.. ============================================================================
.. g1_grade_trial.rst   Runs G1 to G3: the 1.2 GHz grade to global routing
.. ============================================================================

==============================================
G1 to G3, the 1.2 GHz grade to global routing
==============================================

Run G1 is the first build of the level ``manaus_sf_1g2`` (``make
grt-1g2`` on commit 436e63c, 7 threads): the late change's RTL,
synthesized and placed against 0.833 ns on ``manaus_sf``'s floorplan, with
the scan flops, clock gates, derates and uncertainty in from the start and
LVT and RVT cells only. Its timing is read by ``make path-classes-1g2``
at SS in ``func``. The closed level, rebuilt beside it on the same machine
from commit f03a85f (run R14), gives the figures at 0.937 ns for
comparison.

1 Placement
===========

Synthesis gave 32,321 cells (7,134 flops, 108 clock gates) and 15,851 um2.
The table gives the placed database's setup endpoints by path class, with
ideal clocks and placement parasitics, before any timing repair. Endpoints
are listed up to +150 ps.

.. code-block:: text

   Class                   Listed  Failing    WNS ps    TNS ns
   scrub to tracker           958      406     -84.8     -8.25
   read side                  772        1      -7.0     -0.01
   stage I                    647        0       1.7      0.00
   select and response         91        0       6.4      0.00
   core ports                  40        0      40.8      0.00
   AXI ports                    0        0         -      0.00
   clk to axi_clk             291        3     -33.6     -0.05
   other                      162        0      39.3      0.00
   all                       2961      410     -84.8     -8.30

The closed level's placement at 0.937 ns read +29.6 ps with no failing
endpoint, so the grade starts 114 ps lower, 104 ps of it the period. The
ten worst paths all start at ``u_issue.scrub_e2`` in the spine:

.. code-block:: text

    Slack ps  Startpoint                      Endpoint                                 End zone
       -84.8  u_issue.scrub_e2$_SDFF_PN0_/QN  u_write_path.scrub_entry_e3[42]$_DFF_P_/D  channel 1 north
       -81.6  u_issue.scrub_e2$_SDFF_PN0_/QN  u_binv.gen_entry[5].presence[2]$_DFF_P_/D  spine
       -81.5  u_issue.scrub_e2$_SDFF_PN0_/QN  u_binv.gen_entry[2].presence[2]$_DFF_P_/D  spine
       ...    (seven more into tracker presence bits, -81.5 to -79.3)

``scrub_e2`` selects each way's corrected word onto the shared tag return
bus (``return_word_e2``, 16 x 57 AND gates), and the bus is ORed across the
macro field into the scrub entry and the tracker. The flop drives its 900
loads through five buffers (about 280 ps) before the first AND gate. The
flow's setup repair, tried on the placed database at its 25 ps margin
(``PATHS_REPAIR=1``), mended every class with 86 cells resized (66 of them
RVT to LVT) and 5 buffers, to +22.3 ps. The placed timing was therefore
within 5% of the period, and no change to the logic was made before the
tree.

2 Clock tree and global routing
===============================

After the tree, with propagated clocks and the budgets from the mean
arrival, setup read -149.9 ps (1,383 endpoints, the worst again into the
tracker). The stage's repair took it to +11.9 ps (812 cells resized, 696
of them RVT to LVT, 56 buffers), and hold repair to +15 ps at its margin.
The stage ended at +10.4 ps setup and +7.3 ps hold, against +27.0 and +14.3
ps on the closed level, with 17,457 um2 of cells (54%).

Global routing then ended with 43 tracks of overflow after its 30 extra
iterations, where the closed level reached none after nine:

.. code-block:: text

   Layer   Resource   Demand  Usage   Max H / Max V / Total Overflow
   M2        558806   137312  24.57%      4 /  0 /  7
   M3        736497   224647  30.50%      1 /  7 / 11
   M4        572653   114483  19.99%      2 /  0 / 11
   M5        676902    91847  13.57%      1 /  2 /  4
   M6        606650   142026  23.41%      1 /  0 / 10
   Total    3729065   752537  20.18%      9 /  9 / 43
   [INFO GRT-0018] Total wirelength: 514040 um
   [ERROR GRT-0116] Global routing finished with congestion.

The wire was 9% longer than the closed level's (471,842 um). The overflow
lay in two places. Half of it was at the keep-out's corners, up to 8
tracks in the gcells at its north-west corner (130.0, 70.1 um), where the
spine's routes turn to pass north of it. The rest was a column of single
tracks at x = 74.1 um from y = 43.9 to 75.2 um, just inside the east edge
of the late change region (32.4 to 75.6 um), whose fence holds the error
isolation and control register cells and keeps every other cell out.

3 Fix
=====

The region is a provision for placing the late change as an ECO. The grade
holds the change in its RTL, so it has no fence: ``flow/grade_place.tcl``
replaces the region's hook, and ``flow/grade_spares.tcl`` places the same
spare kits at the same sites without it. A ring of partial blockage, 4 um
wide at 50% density, is put around the keep-out for global placement only,
so that fewer pins compete with the routes that turn its corners. The
floorplan check keeps the spare kits' rows and drops the region's rows for
the grade.

4 Run G2
========

Run G2 is ``make grt-1g2`` on commit c49c450 with these changes alone. The
floorplan check passes its ten rows for the grade (208 spare cells, 104 at
the region's sites and 104 in the channels). Without the fence the error
isolation cells sit beside the tracker and the spine, and the scrub paths
are no longer the worst:

.. code-block:: text

   Class                  G1 WNS ps  G2 WNS ps  G2 after trial repair
   scrub to tracker           -84.8       +2.3      +24.9
   read side                   -7.0      -10.5      +10.1
   stage I                     +1.7      +15.2      +30.3
   select and response         +6.4       +6.6      +34.3
   core ports                 +40.8      +61.4      +60.4
   clk to axi_clk             -33.6      +45.6      +44.4
   all                        -84.8      -10.5      +10.1
   failing endpoints            410          1          0
   TNS                     -8.30 ns   -0.01 ns          0

After the tree, setup read -137.8 ps (1,168 endpoints, the worst at a
request queue entry's clock gate enable), and the stage's repair reached
+1.9 ps, short of its 25 ps margin, with 564 cells resized (479 RVT to
LVT) and 20 buffers. Hold repair added 7,064 hold buffers (7,011 on the
closed level). The stage ended at +0.4 ps setup and +13.5 ps hold, 17,429
um2.

Global routing converged with no overflow after seven extra iterations,
on 452,297 um of wire, 4% less than the closed level's:

.. code-block:: text

   Layer   Resource   Demand  Usage   Max H / Max V / Total Overflow
   M2        559043   124857  22.33%      0 /  0 /  0
   M3        736497   188035  25.53%      0 /  0 /  0
   M6        606650   130410  21.50%      0 /  0 /  0
   Total    3729302   660476  17.71%      0 /  0 /  0

The global route's own repair found 580 endpoints under its margin, the
worst at -18.6 ps, and had reached -6.5 ps when the incremental route that
follows each of its moves stopped:

.. code-block:: text

   [ERROR GRT-0183] Net net15187: heap underflow during 3D maze routing.

``net15187`` joins two hold buffers. This is a fault of the installed
global router's three-dimensional maze route, reported for other designs
and mended after this version. The placement of G2 is in
``runs/g2_place.png``.

5 Threshold voltage
===================

The tree's repair stopped short of its margin with LVT and RVT cells, so
the grade's stages from the clock tree on read the SLVT views as well
(``LATE_VT`` in ``flow/config_1g2.mk``). Synthesis and placement keep LVT
and RVT, so SLVT cells come only from the repair's swaps on failing paths.

A Liberty cell whose master is not in the database when the database is
loaded is marked dont_use (ORD-2056), so SLVT masters read in the tree's
own hook came too late: a first try repeated G2's repair cell for cell.
``flow/grade_spares.tcl`` now reads the SLVT masters after global
placement, which reads no SLVT view and places no SLVT cell, and
``flow/grade_cts_pre.tcl`` checks that both views are there before the
tree.

6 Run G3
========

Run G3 is ``make grt-1g2`` on commit 3545cf5. Placement is G2's. With
SLVT open to it, the tree's repair reached its margin, and the global
route converged without overflow and without the router's fault of G2:

=============================== ============ ============ ============
Figure                          G1           G2           G3
=============================== ============ ============ ============
Placed WNS before repair (SS)   -84.8 ps     -10.5 ps     -10.5 ps
Tree's setup repair             +11.9 ps     +1.9 ps      +25.5 ps
Tree stage end, setup / hold    +10.4 / +7.3 +0.4 / +13.5 +25.2 / +12.7
Global route overflow           43           0            0
Global route wire               514,040 um   452,297 um   454,389 um
Global route repair             not reached  stopped,     +25.1 ps,
                                             GRT-0183     22 buffers
Global route setup / hold       not reached  not reached  +25.1 / +11.6
Cells at global route           not reached  not reached  43,355 (7,342
                                                          hold buffers)
SLVT cells                      0            0            1,051 (2.43%)
Cell area                       17,457 um2   17,429 um2   18,008 um2
                                                          (56%)
=============================== ============ ============ ============

The closed level at the same stage (run R14) has 43,105 cells with 7,314
hold buffers and no SLVT cell. The setup and hold figures of G3's global
route are the flow's own, with its SDC, global-route parasitics and the
repair margins of 25 ps and 15 ps. G3 met the condition for detailed
routing, no overflow and timing met at global routing, and its route was
started from this database at 14 threads.
