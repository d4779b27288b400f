.. ============================================================================
.. p1_p2_first_placement.rst   First placements and the outline
.. ============================================================================

=====================================
P1 and P2, first placements
=====================================

1 Cause
=======

The first synthesis of the full RTL gave 30,135 cells at a queue depth of
16, about 4,440 um2 of logic, against the plan's 48,000 cells and
7,200 um2. The floorplan generator sizes the die for 52% utilization, and
at that size its channels came out at 16.3 um, below the 18 um that the
review asked for, so it stopped::

    floorplan.py: channels of 16.58 um, under 18 um: the die must be about 260.1 um wide (--outline)

P1 was therefore placed on a fixed outline of 260.28 x 130.14 um, where the
floorplan check passed every item but the starting utilization (49.4%).

2 Fix
=====

Two changes followed.

- REQ_QUEUE_DEPTH went from 16 to 24, the end of its range nearest the
  planned size. Synthesis then gave 32,836 cells. The design stays well
  below 48,000 cells; no logic was added to reach the planned size.
- The starting utilization now counts the flops at the area of their scan
  twins (each SDFH is five sites wider than its DFFHQN), because the swap
  happens right after the floorplan. The east strip for spare cells and
  hold buffers was narrowed from 12 um to 6 um, which still holds several
  hundred cells, so the channels keep their width at 52%.

P2 sized its own outline::

    floorplan.py: die 259.740 x 129.870 um, core 255.420 x 125.550 um, utilization 52.0%, channels 20.898 um, east strip 6.074 um

3 Figures
=========

The two placements compare as follows.

====================== ==================== ====================
Figure                 P1                   P2
====================== ==================== ====================
Queue depth            16                   24
Die (um)               260.28 x 130.14      259.74 x 129.87
Channels (um)          18.04                20.90
Starting utilization   49.4%                52.0%
Placed instances       37,803               39,242
SLVT cells             0                    0
WNS / TNS at SS (ps)   -12.4 / -28.3        +4.4 / 0.0
Floorplan check        8 of 9               9 of 9
====================== ==================== ====================

The worst path of P1 ran from ``u_issue.allocate_e4`` to the write data pins
of way 8 (``wd_in[52]``), through a fan-out of 49 on the write enable
decode. In P2 the worst paths end on the tracker's line registers
(``u_binv.gen_entry[2].line[15]``), with 4.4 ps to spare.

4 Not checked
=============

Neither run was routed, and neither had a clock tree. Slack rests on the
typical-only SRAM views under their 10% derate and is an estimate.
