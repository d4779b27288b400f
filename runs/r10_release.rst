.. ============================================================================
.. r10_release.rst   Run R10: release run of both levels
.. ============================================================================

==========================
R10, the release run
==========================

Run R10 rebuilt the closed design from an empty build folder and took the
late change's ECO on its database to GDS and sign-off. It was made in one
checkout, at 8 threads for the closed flow and sign-off and 6 for the ECO
(8 for its last route attempt), in these steps:

=========== ========== =======================================================
Step        Commit     What ran
=========== ========== =======================================================
1           23529b4    ``make handoff-views`` from an empty build folder:
                       synthesis to GDS and the closed views; ``make
                       eco-synth``
2           5e4487e    ``make signoff-record``: the closed level's sign-off,
                       hand-off and checks; the ECO's netlist, placement and
                       route. The route was stopped in its second attempt.
3           2aaf3e5    ``make signoff-record``: the route resumed from its
                       first attempt's database with clock neighbours held;
                       stopped after its second attempt
4           2aaf3e5    ``make eco-route ECO_ROUTE_RADIUS=0 ECO_JOBS=8`` on a
                       copy of the ECO folder holding the placement and the
                       first attempt: its second attempt converged. The copy
                       then replaced the ECO folder.
5           39350cd    ``make signoff-record``: extraction, repair and GDS of
                       the ECO; its sign-off could run no check, since
                       ``build/eco/design.json`` was missing, and the step
                       was stopped
6           927f980    ``make signoff-record``: both levels' sign-off,
                       hand-off sets and checks
=========== ========== =======================================================

The commits differ only in ``eco/``, ``Makefile``,
``signoff/manaus_sf_eco.toml`` and the run records (``git diff --stat
23529b4 927f980``). Every closed stage's content stamp was current from
step 2 on, so no closed stage ran again. Between steps 2 and 3 the first
attempt's database (``eco_4_start.odb``) was renamed by hand to
``eco_4_attempt_1.odb``, the name under which commit 2aaf3e5 resumes a
route. Release 1.0 is commit 927f980.

1 Closed design
===============

The closed flow repeated run R9b exactly: the detailed route went through
the same marker counts (15,334; 2,786; 2,432; 240; 49; 6; 4; 4; 0), and
every sign-off figure equals R9b's, so the record check passed against
``runs/signoff.csv`` and the rewritten file is unchanged.

.. code-block:: text

   SIGNOFF PASS manaus_sf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS manaus_sf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
   scan shift: 16 of 16 chains pass, 7086 flops, 47 s
   reset simulation: pass, 1 s
   PASS SLVT share 0.00% (limit 25%)

The first line is step 2's; steps 3 and 6 gave the same. ``signoff run
signoff/manaus_sf.toml --release`` ran on step 2's database in its own
folder and passed every release bar. The project's checks passed, and each
of their bad inputs failed as it must (``check-fails-sim``,
``check-fails-clock``).

=============================== ===========================================
Figure (sign-off's)             R10
=============================== ===========================================
Setup WNS at SS                 func +9.4 ps (TNS 0), shift +470.8 ps
Hold WNS at FF                  func +8.4 ps, shift +5.6 ps
Clock pin slew at TT            35.5 ps, none over 60 ps
Signal slew at SS               none over the limit
Router and deck markers         0 (48,921 stock markers, not judged)
Static IR drop                  VDD 1.47%, VSS 1.53%
Synthesized / placed cells      32,366 / 43,088
Standard cell area              6,390 um2 (56.2% with macros and taps)
Power at TT                     112.0 mW
=============================== ===========================================

The five worst paths (``make worst-paths``) are those of R9b: setup from
``u_issue.scrub_e2`` into tracker line registers and the scrub entry, all in
the spine (+9.4 to +13.1 ps at SS), and hold from tracker presence
registers, ``bcmp_valid`` into ``u_binv.completion_in``, way data into word
registers and a way's ``read_e1`` into ``read_e2`` (+8.4 to +9.6 ps at FF).

2 Late change
=============

The ECO netlist and placement gave the figures of run R9E, as the closed
database is the same:

.. code-block:: text

   ECO netlist: added 518 instances (44 flops), removed 96, reconnected 46 flops, 918 nets to route
   [INFO FLW-0942] eco_place: 0 unchanged cells moved, 8114 fill cells added

The route's first attempt, with the held wires counted by the global
router (record *R9F, the ECO route with the held wiring counted as usage*),
repeated R9F's counts to its tenth iteration and went on to 20:

.. code-block:: text

   eco_hold: 6490 nets to route, 5572 of them over new cells, 0 near the markers, 37421 nets held
   6,913; 1,964; 1,905; 294; 173; 107; 50; 49; 36; 34; 4; 3; 3; 2; 2; 2; 2; 2; 2; 2; 2

Both markers left were spacing between clock nets that the attempt had
routed with their non-default rule (double spacing): two poison clock-gate
roots 32 nm apart on M7 at (30.8, 48.7), and ``clknet_0_clk_regs`` 24 nm
from the keep-out's obstruction on M5 at its south-east corner (155.2,
45.9). Both gaps equal the LEF's minimum spacing on their layer, which is
the spacing that sign-off holds such nets to. The first attempt had routed
191 clock nets again, the roots of ``clk`` and ``axi_clk`` among them,
because their M1 and M2 wires passed within 0.1 um of a new cell.

Step 2's second attempt routed the markers' nets with their rule and every
net within 3 um. It was stopped, and commit 2aaf3e5 changed the later
attempts: clock nets near a marker stay held, and a marker's own clock
nets are routed with the LEF's rules.

.. code-block:: text

   eco route: resumes after attempt 1
   eco_hold: 631 nets to route, 0 of them over new cells, 628 near the markers, 3 clock nets without their rule
   2,330; 711; 726; 180; 84; 45; 25; 25; 34; 16; 16; 12; 12; 12; 12; 12; 29; 17; 17; 15

The clock markers were gone, but 15 markers were left at the keep-out's
north corners (y 70.9 um), where released nets that run along the keep-out
met held wires and its obstruction.

The radius was the cause. In step 4 the second attempt routed the
markers' own nets alone, the three clock nets without their rule:

.. code-block:: text

   eco route: resumes after attempt 1
   eco_hold: 8 nets to route, 0 of them over new cells, 5 near the markers, 3 clock nets without their rule
   88; 51; 26; 24; 24; 16; 16; 5; 5; 5; 5; 3; 3; 0
   [INFO FLW-0954] eco_route: 43903 held nets unchanged

3 Repair and sign-off of the ECO
================================

The repair on the routed database read the ECO's extraction:

.. code-block:: text

   Post-route before  setup WNS  -281.2 ps  TNS  -9860.7 ps  hold WNS  -24.1 ps
   Post-route setup   setup WNS  -133.8 ps  TNS  -1864.4 ps  hold WNS  -24.1 ps
   Post-route hold: 164 cells from LVT to RVT
   Post-route repair: 338 cells to swap

The worst path runs from ``u_axi.reg_write`` through the register decode
into the ECO's copy of the ``retire_refused`` cone. Its ECO gates are as
synthesis left them: ``eco_gate_367`` (AND3x1) drives 18.2 fF with 233 ps
of slew. The ECO has no sizing or buffering step, and threshold-voltage
swaps cannot recover 280 ps.

.. code-block:: text

   SIGNOFF FAIL manaus_sf_eco (not signed off): 19 passed; failed: equiv, rtl, frozen, placement,
   routing, drc, lvs, parasitics, slack, electrical

=============================== ===========================================
Figure (sign-off's)             ECO in R10
=============================== ===========================================
Setup WNS at SS                 func -161.6 ps (26 endpoints), shift
                                +470.9 ps
Hold WNS at FF                  func -19.1 ps, shift -24.4 ps
Signal slew at SS               12 pins over, worst 346 ps (way clock
                                gates' SE on ``scan_en``)
Clock pin slew at TT            53.4 ps
Static IR drop                  1.53%
Routing                         9 opens, 4 shorts on M1, corner spacing
                                on M2 (100) and M3 (265)
Deck                            219 markers beyond stock, LVS 9 opens and
                                5 shorts
Equivalence                     ``u_issue.walk_due`` differs from the
                                patched synthesis
Placement                       14 overlaps, 7 padding faults
Cells                           43,510 placed (goal at most 43,950);
                                518 added, 96 removed, 283 resized, 0
                                moved; 5,715 nets rerouted
Goals                           8 of 8, ``bench_ue_retire_cycles`` = 4
=============================== ===========================================

The frozen check failed only because the except list named new cells,
fill and swapped cells, which are no changes of start cells. With the 96
removed gates alone (commit bf447f9) ``signoff run --only frozen`` on the
same database passed: outline, pins, pin order and placement are the
closed database's. The ECO database passed the scan shift simulation
(16 of 16 chains, 7,130 flops), the reset simulation, the clock report at
every corner and the SLVT share (0%), and the netlist stage's bad input
failed as it must.

.. image:: r10e_eco.png
   :width: 100%

The picture shows the ECO's routed database, its added cells in red in
the late change region west of the keep-out.

4 Not done
==========

The opens, shorts, overlaps and the equivalence miss were not traced
before the record was written. The ECO needs a sizing and buffering
repair of its new cells between placement and route. ``signoff run
--release`` on the ECO level, on commit 927f980's configuration, failed
the same ten checks:

.. code-block:: text

   SIGNOFF FAIL manaus_sf_eco (not signed off): 20 passed; failed: equiv, rtl, frozen, placement,
   routing, drc, lvs, parasitics, slack, electrical; not applicable: antenna, rebuilt, levels, faults
