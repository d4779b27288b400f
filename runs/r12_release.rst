.. ============================================================================
.. r12_release.rst   Run R12: both levels from an empty build folder
.. ============================================================================

===========================================
R12, both levels from an empty build folder
===========================================

Run R12 is ``make signoff-record`` in a clean checkout with an empty build
folder, at 8 threads for the closed flow and sign-off and 12 for the ECO's
physical stages. It was made in these steps:

=========== ========== =======================================================
Step        Commit     What ran
=========== ========== =======================================================
1           486a4a0    ``make signoff-record JOBS=8`` from an empty build
                       folder: synthesis to detailed route of the closed
                       design, and the ECO's synthesis beside it. The make
                       stopped after the detailed route, because its ``-j2``
                       reached the ORFS call that names the route, fill and
                       copy steps together, and fill started beside the
                       route on a database that did not exist yet.
2           cc15fba    The fill and copy steps of that call, run by hand
                       with the recipe's ORFS command (the route's result was
                       complete, with no marker), then ``make
                       signoff-record JOBS=8``. The make could not plan the
                       ECO, since no rule made the closed ``6_final.spef``
                       that the ECO's parasitics read, and it was stopped
                       in the closed extraction.
3           60a138a    ``make signoff-record JOBS=8``: the closed repair,
                       final stage, GDS, sign-off, hand-off and checks, and
                       the whole ECO from its netlist to GDS, sign-off,
                       hand-off and checks.
=========== ========== =======================================================

Commit cc15fba runs every ORFS call one step at a time (``make -j1``), and
60a138a adds the rule for ``6_final.spef``. Between 486a4a0 and 60a138a the
commits also change the testbench (new cases for mutants of other draws),
the README and the way the hand-off's timing views are written. None of
them is an input of a closed stage's content stamp, so no closed stage ran
twice, and the closed route of step 1 is the one that was signed off.

1 Closed design
===============

The closed flow repeated runs R9b and R10 exactly. The detailed route went
through the same marker counts (15,334; 2,786; 2,432; ... 4; 4; 0), and
every sign-off figure that ``runs/signoff.csv`` holds equals R10's except
power, which the workload's activity sets and the new bench cases change
(111.967 mW to 111.972 mW at TT).

.. code-block:: text

   SIGNOFF PASS manaus_sf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS manaus_sf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
   scan shift: 16 of 16 chains pass, 7086 flops, 63 s
   reset simulation: pass, 1 s
   PASS SLVT share 0.00% (limit 25%)

The first line is step 3's. Its checkout lay outside the project's parent
folder, where the locked limits are not found, so ``lock`` had nothing to
compare. ``signoff run signoff/manaus_sf.toml --release`` then ran on the
same build folder from a checkout of 60a138a beside them, in its own output
folder, and passed every release bar with ``lock`` and ``record`` compared.
The project's checks passed, and each of their bad inputs failed as it must.

=============================== ===========================================
Figure (sign-off's)             R12
=============================== ===========================================
Setup WNS at SS                 func +9.4 ps (TNS 0), shift +470.8 ps
Hold WNS at FF                  func +8.4 ps, shift +5.6 ps
Router and deck markers         0
Synthesized / placed cells      32,366 / 43,088
Standard cell area              6,390 um2
Power at TT                     112.0 mW
=============================== ===========================================

2 Hand-off timing views
=======================

The timing views of step 3 are the first written without the port driving
cell of the common SDC (``make handoff-views`` reads a copy of the final
database whose SDC has no ``set_driving_cell``). On the same database and
SPEF, views written with the driving cell, as R10's were, differ from
R12's by the amounts below (with the driving cell less without, at the
smallest slew and load of each table, over every arc of its kind):

=============================== ================ ==============================
Arc                             SS               FF
=============================== ================ ==============================
``clk`` to outputs              +11.2 ps         +5.1 ps
``axi_clk`` to outputs          +16.9 ps         +7.1 ps
Setup at inputs, ``clk``        -3.1 to +32.9 ps -1.7 to +9.7 ps
Hold at inputs, ``clk``         -30.5 to +5.3 ps -8.8 to +2.5 ps
Setup at inputs, ``axi_clk``    -8.4 to -3.6 ps  -3.7 to -1.8 ps
Hold at inputs, ``axi_clk``     +5.8 to +10.6 ps +2.6 to +4.5 ps
=============================== ================ ==============================

A level that integrated R10's views would read the block's outputs later
by the driver's delay into the clock tree, and its input checks moved by up
to 33 ps either way.

3 Late change
=============

The ECO's netlist stage gave the figures of R11b to R11f, since the closed
database is R10's:

.. code-block:: text

   ECO netlist: added 544 instances (44 flops), removed 194, reconnected 47 flops, 955 nets to route
   [INFO FLW-0940] eco_place: 544 new cells

Its first route converged in its first attempt (5,570; 1,805; ... 7; 7;
0 markers), with the DRT-1231 pin's net routed from the start. The sizing
round and its route, and the buffering round, gave:

.. code-block:: text

   ECO sizing before  setup WNS   -38.4 ps  TNS   -319.7 ps  hold WNS    7.4 ps
   ECO sizing setup   setup WNS    18.6 ps  TNS      0.0 ps  hold WNS    7.4 ps
   [INFO FLW-0973] eco_size: 17 cells sized, 146 swapped to another threshold voltage, 8 moved, 16 with inputs swapped; 397 nets to route (381 unwired by the repair)
   ECO buffering before  setup WNS   -25.4 ps  TNS    -52.3 ps  hold WNS    6.7 ps
   ECO buffering buffered setup WNS     9.4 ps  TNS      0.0 ps  hold WNS    6.7 ps
   [INFO FLW-0985] eco_buffer: 15 of 22 trials kept; 30 nets to route

The figures differ from R11c to R11e, whose stages were built one at a
time with the scripts of their own commits. The sizing round's estimate
missed its routed result by 44 ps (R11d: 31 ps). The buffering round's
route converged as well (684; 470; 461; ... 22; 0 markers). The post-route
repair, the SLVT round, GDS, sign-off, hand-off and checks of the ECO level
had not run when this record was written.

=============================== ============== ==============================
Figure                          R11 series     R12
=============================== ============== ==============================
First route, setup at SS        -34.1 ps       -38.4 ps
Sizing round, estimate          +16.1 ps       +18.6 ps
Sizing round, routed            -15.0 ps       -25.4 ps
Buffering round, estimate       not recorded   +9.4 ps
=============================== ============== ==============================

The setup figures are the ECO sessions' own, on the routed extraction at
SS; the R11 column is R11c's post-route repair and R11d's sign-off and
sizing estimate.

4 Not run
=========

- The run was not one make from start to end: steps 1 and 2 stopped on the
  two faults above, and their fixes came in before step 3.
- The closed level's sign-off in step 3 did not compare the lock (see
  above); the ``--release`` run did.
- The ECO level was not finished in this run when this record was
  written, so release 1.0 stays commit 927f980.
- The sizing round's estimate was not compared with its routed result net
  by net.
