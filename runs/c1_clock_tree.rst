.. ============================================================================
.. c1_clock_tree.rst   First clock trees and their repair
.. ============================================================================

=========================================
C1, first clock trees and their repair
=========================================

1 First tree
============

The first tree was built on the placed database of run P3 with the stock
builder (BUFx12 and a BUFx24 root in LVT, clock wires estimated on M5). The
18 SRAM clock pins were taken off the net before the builder ran and then
joined to the nearest leaf of the ungated register tree, as is usual for
macros. Timing repair after the tree did not finish::

    [INFO RSZ-0046] Found 8304 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8265 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Three separate faults showed in the slack report of that tree, read at
placement parasitics with both corners loaded.

- Every way register sits behind a clock gate, so no ungated leaf reached
  the east macros. Their clock pins hung on wires up to 83 um long and were
  clocked 167 to 207 ps after the leaf, up to 581 ps at SS against 305 to
  470 ps at the registers. Stage R of way 14 missed by 271 ps::

      167.0  586.7 ^ gen_way[14].u_way.u_ram.u_macro/clk (fakeram_256x64)
      239.8  826.5 v gen_way[14].u_way.u_ram.u_macro/rd_out[35] (fakeram_256x64)
      ...
      -271.3   slack (VIOLATED)

- The axi_clk tree has 111 sinks and came out at a mean of 95 ps at SS,
  against 365 ps for clk. Every transfer from the AXI slave into the core
  domain missed hold by up to 269 ps.
- The flow SDC moved the hold check of paths from ``scan_en`` with
  ``set_multicycle_path -hold 9``, which counts periods of the launching
  clock. On the 107 axi_clk registers the hold edge fell 8.4 ns early
  (slack -8,208 ps), and repair buffered the scan enable tree.

2 Fixes
=======

The following changes were made in ``flow/cts_post.tcl`` and the flow SDC.

- Each SRAM clock pin is driven by its own chain of BUFx12 cells from the
  clock input of the nearest clock gate. The chain is lengthened one buffer
  at a time until the SRAM is clocked about 40 ps ahead of the registers
  of its own way (stage R gains, stage I has the slack to give).
- BUFx24 delay cells, the kind the builder uses to balance its own
  branches, are put in front of the axi_clk root until its mean arrival is
  within 15 ps of clk's.
- The hold multicycle from the scan ports counts periods of the capturing
  clock (``-end``).

3 Result
========

The SRAM chains took one to three buffers. The table gives the log of the
tree step of run R1 (the same placement as P3).

==================== ================= ===================
SRAM                 Clock at SS (ps)  Own registers (ps)
==================== ================= ===================
way 3                325               366
way 7                321               371
way 9                310               347
PLRU store (both)    341               379
axi_clk mean         358               clk mean 365
==================== ================= ===================

After the tree and its repair (placement parasitics, the flow SDC with
``scan_en`` free), setup was -0.94 ps and hold +12.8 ps against a repair
margin of 15 ps, with 1,170 hold buffers in place of the 8,265 that did not
suffice before.
