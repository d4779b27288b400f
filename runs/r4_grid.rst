.. ============================================================================
.. r4_grid.rst   Run R4: a denser grid, and why it was stopped
.. ============================================================================

=========================================
R4, a denser grid, stopped at global route
=========================================

Run R4 was started with ``make signoff`` from an empty build folder on
commit c94be42 and stopped by hand in global routing. It decided the power
grid of the runs after it.

1 What R3 left
==============

Sign-off of run R3 read 6.2% of static drop on VDD and 5.6% on VSS,
against the specification's 2% per rail, and 1,679 V6 spacing markers in
the grid's via stacks. The drop file of the ir check gave the worst nodes:

.. code-block:: text

   u_plru.u_ram.u_macro                              21.03  64.85  43.5 mV
   clkbuf_2_1__f_gen_way\[6\].u_way.clk_word        143.86  45.63  15.3 mV
   gen_way\[7\].u_way.u_ram.u_macro                  243.15  23.33  14.5 mV

The PLRU store draws 7.4 mW at the workload's activity and took it from
nine stacks, each with one V5 cut; the ways draw 5.5 mW each; the clock
buffers near the keep-out sit between two VDD straps 12.96 um apart. The
V6 cuts of pdngen's arrays stood 34 nm apart, where the deck wants 45.

2 Grids compared
================

Each candidate grid was built by pdngen on R3's placement, with R3's
signal wires taken off, and solved by the flow's ``analyze_power_grid``
with the instance powers and layer resistances of R3's sign-off run and
the M9 straps as sources. This was a scratch analysis, not kept in the
project; its grid of R3 gave R3's sign-off figure exactly (6.21%).

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 26

   * - Grid
     - VDD
     - VSS
     - Worst node
   * - R3: M9 every 12.96 um, stacks 2 cuts wide, M8 over macros
     - 6.21%
     - 5.6% (sign-off)
     - PLRU store
   * - M9 every 12.96 um, M5 and M6 straps over the macros
     - 2.19%
     - not run
     - clock buffers
   * - M9 every 6.48 um, M5 and M6 straps over the macros (R4)
     - 1.13%
     - 0.96%
     - clock buffers
   * - M9 every 8.64 um, macro stacks as wide as the strap
     - 2.31%
     - not run
     - PLRU store
   * - M9 every 6.48 um, macro stacks as wide as the strap
     - 1.89%
     - 1.74%
     - PLRU store
   * - As above, PLRU store under two VDD straps (R5)
     - 1.28%
     - 1.27%
     - PLRU store

Every stack of these grids has a cut pitch of 0.114 um, which keeps V6 cuts
82 nm apart.

3 Why R4 was stopped
====================

R4 used the third grid. Its global routing ran 30 extra iterations against
overflow, disabled a clock net's non-default rule and started another 30
(``GRT-0273 Disabled NDR (to reduce congestion) for net:
clknet_0_gen_way\[6\].u_way.clk_capture``). The congestion report named
gcells along the keep-out's south edge, above the ways 4 and 5, for
example ``capacity:24 usage:25 overflow:1`` at (150.48, 45.03). The
resources that the router found against R3's:

.. code-block:: text

   Layer   R3 derated   R4 derated
   M3      754,259      736,195
   M5      705,448      633,693
   M6      608,209      565,362
   M7      599,537      564,940

Besides the congestion, the M5 and M6 straps over the macros put supply
shapes on signal layers, where the specification allows signals only (M1 to
M7; M8 and M9 for power). The run was stopped, and the grid of the last row
of the table was taken for R5: M9 straps every 6.48 um, stacks to the rails
two cuts wide and to the macros as wide as the strap, nothing else on M3 to
M8, and the PLRU store under two VDD straps.

R4 also carried the repair margins that R5 keeps: setup repaired to 25 ps
above zero after the tree and at global routing, slew to 15% under the
limit, and hold to 15 ps at global routing. After the tree its setup read
+27.4 ps and hold +4.9 ps (5,693 hold buffers) at placement parasitics.

.. figure:: r4_cts.png
   :width: 100%

   R4 after the clock tree: M9 straps every 6.48 um (yellow), the ways, the
   PLRU store at the west edge and the monitor keep-out (red).
