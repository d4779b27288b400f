.. ============================================================================
.. r5_make_signoff.rst   Run R5: make signoff from an empty build folder
.. ============================================================================

==================================================
R5, make signoff from an empty build folder
==================================================

Run R5 was started with ``make signoff`` (``JOBS=6``) from an empty build
folder on commit b31c4be: the grid of M9 straps every 6.48 um with stacks
as wide as the strap on every macro, the PLRU store under two VDD straps,
and the repair margins of record *R4, a denser grid, stopped at global
route*. This record was written while its detailed route was still
running; no sign-off figure of R5 is given here.

1 Up to global routing
======================

All figures are the flow's own, at the stage's parasitics.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Result
   * - Placement
     - design area 16,998 um2, 53% utilization
   * - Clock tree and repair
     - setup +24.4 ps, hold -6.2 ps; 287 hold buffers; every SRAM clock pin
       1 to 4 buffers from its gate, 27 to 47 ps ahead of its registers'
       mean; axi_clk 12 delay buffers, mean 380 ps against clk's 385 ps
   * - Global routing and repair
     - no overflow (15 extra iterations); setup +25.95 ps, TNS 0, no hold
       violation; 203 slew buffers (108 slew violations at a 15% margin),
       591 hold buffers; design area 18,102 um2, 56% utilization

The router's resources against R3's show the cost of the denser stacks
(M5: 634,057 against 705,448; M7: 516,446 against 599,537):

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   M2   558214  127043  22.76%   0 / 0 / 0
   M3   736398  198137  26.91%   0 / 0 / 0
   M4   572572  108350  18.92%   0 / 0 / 0
   M5   634057   78375  12.36%   0 / 0 / 0
   M6   605902  128588  21.22%   0 / 0 / 0
   M7   516446   29019   5.62%   0 / 0 / 0

2 Detailed routing
==================

The router's markers after each iteration, with the time of the first
ones (8 threads):

.. code-block:: text

   0: 15470 (17:58)   1: 2589 (24:29)   2: 2035 (18:39)   3: 156 (12:43)
   4: 74    5: 68     6: 68     7: 25     8: 25     9 to 13: 18
   14: 29   15 to 17: 14   18 to 21: 13   22 to 24: 14   25: 10 ...
   30 to 33: 2   34 to 41 and on: 1

R3 reached no marker in its 17th iteration. R5 stood at 13 or 14 from the
15th to the 24th; the report after the 25th held 12 shorts and 2 spacing
markers in two places:

.. code-block:: text

   net:_01983_ net:gen_way\[5\].u_way.word_e3\[3\]  (129.49, ...)  M6
   net:VDD net:net7267                               (129.15, ...)  M7
   net:_18197_ net:VDD                               (135.31, ...)  M6
   net:_17594_ net:VDD                               (155.56, ...)  M3
   net:VDD net:net7421                               (155.48, ...)  M3

- Above way 3 (x 128 to 137 um, y 37 to 40 um), just south-west of the
  keep-out, signals on M6 and M7 short against the VDD stacks, which span
  the whole 1.6 um width of the strap at every M4 supply pin of the way.
  Between way 3 and the keep-out the signals of the spine have to cross
  above the macro.
- At the keep-out's north-east corner (155.4 to 155.6 um, 71.0 um), M3
  meets the rail stacks of the first row above the keep-out.

From the 34th iteration one marker was left, in the same place above way 3
(report after the 45th iteration):

.. code-block:: text

   violation type: Short
     srcs: net:net6182 net:net5510
     bbox = (135.0930, 38.2720) - (137.0750, 38.3040) on Layer M6

The route was still running, at about 3 minutes an iteration, when this
record was written.

3 What followed
===============

The scratch analysis of the grid was run again with the ways' stacks two
cuts wide and the PLRU store's as wide as the strap: 1.28% on VDD and
1.27% on VSS, the same as with wide stacks on every macro, since the PLRU
store sets the worst node. ``flow/pdn.tcl`` now gives the ways stacks two
cuts wide, as in R3, whose router met no marker above the ways. The
corner of the keep-out is not yet answered.

.. figure:: r5_grt.png
   :width: 100%

   R5 after global routing: M9 straps every 6.48 um (yellow), the ways,
   the PLRU store under two VDD straps at the west edge, and the monitor
   keep-out (red).
