.. ============================================================================
.. p5_eco_provisions.rst   Late change region and spare cells at placement
.. ============================================================================

===================================================
P5, late change region and spare cells at placement
===================================================

P5 placed commit 5adf207 with the provisions for the late change of the
plan's section 11: a region of at least 30% free sites around the error
isolation logic and the control registers, and 16 spare kits added after
global placement. Synthesis and floorplan are those of 5adf207. The flow
without the change, run on 3 and on 8 threads, gave the same figures to the
last digit, and is the reference below.

1 Region
========

The region is the box x = 32.40 to 75.60 um, y = 32.40 to 79.92 um, which
holds 655 of the 801 registers and clock gates of ``u_err_iso`` and
``u_csr`` (the rest of their logic carries no name after flat synthesis).
It lies at the west end of the spine above way 0 and its channel, and not
against the south edge of the west zone, where the plan's floorplan section
puts these blocks. That was so before the change as well.

Padding on instances does not reach global placement. A plain
``global_placement`` from the pin-placed database, with six sites of
padding on each side of the 801 cells, wrote a DEF identical byte for byte
to the one without, and reported the same area::

   [INFO GPL-0036] Movable instances area:       5215.193 um^2

A partial placement blockage does reach it, as fixed dummy instances that
scale the target density. The same plain placement over the region gave
the figures below.

================= ============ ============================
Blockage density  Sites free   Registers inside (of 801)
================= ============ ============================
none              47.9%        658
85%               55.5%        563
70%               63.3%        447
================= ============ ============================

In the flow, detailed placement reads a partial blockage as a full one. With
the blockage of 85% left in the database it moved all but 166 cells out of
the region (99.6% of its sites free) and stopped::

   max displacement           43.3 u
   delta HPWL                   37 %
   [WARNING DPL-0004] Placed in rows check failed (266).
   [ERROR DPL-0033] detailed placement checks failed.

The flow therefore removes the blockage right after global placement. With
that (run P5a), the region was 54.1% free, but setup slack at global
placement fell from -8.85 to -94.50 ps, where the blockage's 260 um2 of
dummy cells were the only difference from the reference::

   [INFO GPL-0017] Fixed instances area:        13985.909 um^2   (13725.699 before)

After detailed placement the worst path was the tag return from
``u_issue.scrub_e2`` to ``u_binv.gen_entry[8].line[24]``, at -67.6 ps,
where the reference's worst path ends at ``u_binv.gen_entry[3].line[8]``
with -12.0 ps. Without a
blockage the region is 46.3% free with the spares in it, so
``flow/eco_region.tcl`` now sets one only when the target density is
raised above 0.70, beyond which global placement alone could fill the
region's bins past 70%.

A trial of plain global placement also put all 801 registers inside an odb
region with a group, inclusive or exclusive, made in the placement session.
Run P4 saw no effect from regions made in the floorplan stage. Regions were
not tried in the flow.

2 Spare cells
=============

``flow/spare_cells.tcl`` adds the kits after global placement: eight on two
rows in the region and one in the middle of each way channel, each kit in a
line with its tie cell, for detailed placement to legalize. After
legalization each kit lay within 6.5 by 1.4 um. The count by kind and place
is given below.

====================== ====== ========== ============
Cell                   Region Channels   Total
====================== ====== ========== ============
SDFHx1_ASAP7_75t_L     16     16         32
NAND2x1_ASAP7_75t_R    16     16         32
NOR2x1_ASAP7_75t_R     16     16         32
INVx1_ASAP7_75t_R      16     16         32
AOI22x1_ASAP7_75t_R    16     16         32
OAI22x1_ASAP7_75t_R    8      8          16
BUFx2_ASAP7_75t_R      8      8          16
XOR2x2_ASAP7_75t_R     8      8          16
TIELOx1_ASAP7_75t_L    8      8          16
====================== ====== ========== ============

The first version named each tie cell and its net alike. The scan shift
simulation then failed to compile the written netlist::

   netlist.v:143862: error: 'spare_channel0_tie' has already been declared in this scope.
   netlist.v:8726:      : It was declared here as a net.

The nets are now named ``spare_SITE_low``. The spare flops are clocked by
``clk`` and have SE and SI tied low, so the scan chains, stitched before
they exist, leave them out. The simulation passes over a spare flop whose
output is open and fails on one whose output drives a net::

   flops on no chain: 0, idle spare flops aside: 32
   scan shift: 16 of 16 chains pass, 7244 flops, 54 s

   not on a chain: spare_region1_1 (SDFHx1_ASAP7_75t_L)

3 Figures
=========

The table gives the figures of the placement logs (flow SDC, ideal clocks,
SS for setup, SS and FF for hold) and of ``scripts/check_floorplan.py``.

============================= ============ ============ ============
Figure                        Reference    P5a, 85%     P5
============================= ============ ============ ============
Setup WNS, global placement   -8.85 ps     -94.50 ps    -8.85 ps
Setup TNS, global placement   -73.2 ps     -1,840.5 ps  -73.2 ps
Setup WNS, detailed placement -12.05 ps    -67.63 ps    -5.60 ps
Setup TNS, detailed placement -130.8 ps    -1,160.2 ps  -30.8 ps
Hold WNS, detailed placement  +3.00 ps     +4.62 ps     +3.46 ps
Instances                     39,655       39,904       39,879
Standard cell area            5,531.7 um2  5,564.3 um2  5,561.8 um2
Utilization (cells, macros)   53.02%       53.12%       53.11%
Region sites free             47.2%        54.1%        46.3%
Registers in the region       655          551          654
Spare cells                   0            208          208
============================= ============ ============ ============

Global placement and repair gave the reference's figures, since the spares
come after the one and add no load for the other. The 6.4 ps gained at
detailed placement comes from legalization with 224 more cells.

The flow's checks passed on P5: the three SDC checks of
``flow/check_place.tcl``, all 11 items of the floorplan check, and
``signoff run --early`` on the placed database::

   PASS 208 spare cells, 104 in the region and 104 in 8 channels
   PASS late change region 46.3% free, 654 of 801 error isolation and control register cells inside
   endpoints/func   0 endpoints are unconstrained
   clock/func       0 register clock pins have no clock
   registers        0 registers are clocked in no mode
   SIGNOFF PARTIAL manaus_sf (not signed off): 4 passed

The early run counted 32,136 timed endpoints, as on the reference: the
spare flops' inputs are constant. Copies of the placed DEF without the
spares, and with every cell in the region written twice, failed the
floorplan check (0 of 208 spares, and -4.8% of the region's sites free).

4 Not checked
=============

The clock tree, routing and sign-off were not run on P5. So the tree with
the 32 spare flops as sinks, the region's free share after hold repair,
equivalence, LVS and the sign-off checks of the final netlist (unloaded
outputs, unread inputs) are not checked yet. The late change itself was
not made.
