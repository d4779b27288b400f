.. ============================================================================
.. c3_gate_split.rst   Clock gates split at the keep-out
.. ============================================================================

=========================================
C3, clock gates split at the keep-out
=========================================

1 Cause
=======

The tree builder clusters only trees of 200 registers or more. Every
gated tree here holds 32 to 128 registers, so each is an H-tree over its
registers' bounding box, with the leaf buffers on its branch points, and
the builder moves the gate itself to the tree's root. On run R7's
placement, 14 gates of ways 0 to 7 drive registers in the channels on
both sides of the keep-out or in the spine above it. Their roots and
branch points fell inside the keep-out and were pushed to its edge. The
gate of ``gen_way[5].u_way.clk_capture`` went from (102.0, 75.3) um to
(128.2, 52.1) um, at the keep-out's west edge, and one of its leaf
buffers stood 59.7 um from its flops. The leaf move of record *C2, leaf
clock buffers moved back to their flops* treated the leaves only.

The builder is already obstruction aware in OpenROAD 26Q2, and the
keep-out, a hard placement blockage, is one of the blockages it reads.
The flag only warns:

.. code-block:: text

   [WARNING CTS-0128] -obstruction_aware is obsolete.
   [INFO CTS-0201] 12 blockages from hard placement blockages and placed macros will be used.

It moves a buffer out of a blockage to the blockage's edge, but leaves
the registers that the buffer drives as they were.

2 Fix
=====

``flow/cts_pre.tcl`` now clones each gate whose registers' bounding box
takes in the keep-out. The registers are sorted by side (west, east, then
north or south of the keep-out), the gate keeps the side with the most,
and each other side gets a clone with the gate's ``CLK``, ``ENA`` and
``SE`` nets. On R7's placement 14 gates get 23 clones, 1 to 19 registers
each:

.. code-block:: text

   [INFO FLW-0946] 23 clock gates cloned at the keep-out
   [INFO CTS-0010]  Clock net "gen_way\[5\].u_way.clk_capture_west" has 3 sinks.
   [INFO CTS-0010]  Clock net "gen_way\[5\].u_way.clk_capture_north" has 5 sinks.
   [INFO CTS-0010]  Clock net "gen_way\[5\].u_way.clk_capture" has 49 sinks.

A clone is the gate's cell with the gate's inputs, so every register keeps
its clock and its enable, and no register is renamed. Sign-off's
equivalence checks prove clock gates as enables and accept cloned gates
(``signoff help logic``), so the RTL and synthesis comparisons should
hold. They have not been run on this change, because they read the final
database.

The leaf move is removed from ``flow/cts_post.tcl``. With the split, no
buffer of a gated tree within 2 um of the keep-out stands more than 5 um
from the centre of its loads, and no flop clock pin is over 56 ps at SS.

The gates' tree was rooted in the spine, 130 um from the ``clk`` pin,
on a wire driven only by the port's driving cell. Its root buffer's input
read 84.1 ps at TT on R6's routed parasitics. ``flow/cts_post.tcl`` now
puts a buffer at the pin that drives one buffer for each of the port's
two loads, halfway to the gates' tree and beside the pin for the register
tree's delay chain, so that both trees gain one stage.

3 Trials
========

Each trial ran the tree stage alone (``do-cts``, ORFS, one thread) on a
copy of R7's ``3_place.odb``. The slew is read at every pin of the clock
network (buffers, gates, flops and SRAM clock pins) with placement
parasitics and the clock wires on M5, as the stage estimates them. In
``shift`` the constant on ``scan_en`` is taken off, as in the project's
clock report, so that the gated registers get a slew. The slews in
``shift`` equal those in ``func`` at TT in every trial that finished, and
at SS in T7. Setup and hold are the stage's own after its repair, with
both corners loaded. Skew and the clock means are the project's clock
report at SS with the platform's wire estimate. The following table
compares the main flow with the trials that were kept.

=========================================== ========== ========== ========== ==========
Figure at the tree stage                    Main flow  T0         T6         T7
=========================================== ========== ========== ========== ==========
Gates split, leaf move                      no, yes    no, no     yes, no    yes, no
Port buffers                                no         no         no         yes
Clock buffers within 2 um of the keep-out   39         48         24         24
Those over 10 um from their loads' centre   23         33         4          4
Leaf buffers over 30 um from their flops    0          15         4          4
Clock pins over 60 ps at TT                 10         14         2          0
Worst clock pin at TT (ps)                  118.2      118.2      119.2      51.0
Worst flop clock pin at TT (ps)             60.2       69.7       50.3       50.3
Clock pins over 60 ps at SS                 15         27         3          1
Worst clock pin at SS (ps)                  149.4      149.4      150.5      62.2
Worst flop clock pin at SS (ps)             66.4       74.6       55.1       55.1
Setup WNS after repair (ps)                 +21.91     +21.91     +23.26     +27.65
Hold WNS after repair (ps)                  -7.14      -7.91      -22.66     +12.59
clk register skew at SS (ps)                84.4       84.4       70.0       61.0
axi_clk mean - clk mean at SS (ps)          -27.8      -27.5      -40.5      -44.2
Standard cells                              43,986     43,988     43,358     43,319
=========================================== ========== ========== ========== ==========

The main flow is R7's own tree stage. T0 is the same flow without the leaf
move. T6 is the split alone and T7 the committed flow. The worst pin in
the main flow, T0 and T6 is the root buffer's input on the port's wire;
in T7 it is ``clkbuf_leaf_71_clk_regs/A``, a cluster buffer of the
ungated tree 62 um from the level buffer that drives it.

.. code-block:: text

   [INFO FLW-0946] 23 clock gates cloned at the keep-out
   [INFO FLW-0943] axi_clk: 11 delay buffers, mean 358 ps against clk's 365 ps
   [INFO RSZ-0032] Inserted 6286 hold buffers.
   worst slack max 27.65
   worst slack min 12.59

Trials T2 to T5 were made on T1, the first form of the split, which also
moved each gate that it kept to the centre of its side. T1 gave T6's
figures within one buffer beside the keep-out and 13 cells. The trials
that were not kept are listed in the next table.

===== ================================================ ==========================================
Trial Change against T1                                Result
===== ================================================ ==========================================
T2    every gate at its registers' centre before the   the same tree as T6, since the builder
      tree                                             moves every gate to its tree's root
T3    a port buffer with a repeater to the gates'      hold -29.20 ps; the first SRAM chain
      tree only; first SRAM chain buffer halfway       buffer then drove half the wire to the
                                                       SRAM pin (68.2 ps at TT)
T4    clusters of the clock gates at most 25 um wide   23 buffers beside the keep-out, as in T1;
      (``-macro_clustering_max_diameter 25``)          setup +14.45 ps against +23.26 ps
T5    a port buffer before the tree                    the repair stopped on ``RSZ-0060 Max
                                                       buffer count reached`` after 8,299 hold
                                                       buffers
===== ================================================ ==========================================

In T1 and T6, one scan path missed hold by 22.7 ps, from
``u_select.hit_e4`` on the ungated tree to the scan input of
``gen_way[4].u_way.capture_entry[56]`` behind a west clone, which is
clocked 52.6 ps later at FF. The hold buffer already on that scan input
also drives a gate of a functional path. The repair undoes a hold buffer
that lowers the design's worst setup slack while that is under its 25 ps
margin (T6: +23.26 ps), or that raises its driver's slew by more than 20%.
Which of the two held this path was not traced. With the port buffers,
setup ended above the margin and the same repair met hold.

4 Not verified
==============

Nothing here has been routed or signed off. The figures are placement
estimates. On R6, the M5 estimate read 80.3 ps at TT on the worst flop
against 64.5 ps after routing, and 47.2 ps against 55.5 ps on
``clkbuf_leaf_71_clk_regs/A``, so a pin near 60 ps may fall on either
side after routing. The buffer input at 62.2 ps at SS is a level of the
ungated tree that drives nine cluster buffers over about 60 um; no builder
setting for it was tried. Equivalence, the scan shift simulation and IR
drop were not run on the cloned gates. The project's clock report at the
tree stage fails its axi_clk balance in T7 (-44.2 ps at SS, -43.0 ps at
TT, against 30 ps), which the main flow met at SS (-27.8 ps) and missed at
TT (-31.5 ps). The axi_clk delay chain is set against the stage's M5
estimate, where the means are 7 ps apart, and the report reads the
platform's wire estimate. The report's port registers at SS miss in both
(T7: -34.1 ps at ``u_select.resp_valid``; main flow: 38.7 ps). Four leaf buffers of the
``clk_decode`` trees of ways 8 and 9 stand 34 to 55 um from their flops,
away from the keep-out.
