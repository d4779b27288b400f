.. ============================================================================
.. r15_release.rst   Run R15: release 1.1, three levels in one build folder
.. ============================================================================

===================================================
R15, release 1.1: three levels in one build folder
===================================================

Run R15 builds and signs off the three levels of release 1.1 in one build
folder of a clean checkout: manaus_sf and the late change's ECO
(manaus_sf_eco) of release 1.0, and the 1.2 GHz grade (manaus_sf_1g2). It
was made in these steps, in a clone beside the project's locked limits, so
that sign-off's ``lock`` check compares them. Release 1.1 is commit
c58d2a0, which records the run; its flow inputs equal those of 376588f.

=========== ========== =======================================================
Step        Commit     What ran
=========== ========== =======================================================
1           61c4765    The build folder was given the closed level's stages
                       of run R14 (``build/flow``, copied with its content
                       stamps; R14 built them from an empty folder on
                       f03a85f, and their stamps equal this commit's, so no
                       closed stage ran again). ``make grt-1g2`` (the grade
                       from synthesis to global routing, from nothing) and
                       ``make signoff-record JOBS=8`` were started side by
                       side. The make signed off the closed level, built the
                       ECO through its first route and sizing round, and
                       stopped the ECO in the sizing round's route on a
                       fault of the global router (GRT-0228, section 3).
                       With ``-k`` it went on to the grade: detailed route,
                       GDS, views, sign-off, hand-off and checks. It exited
                       non-zero for the ECO.
2           376588f    The ECO's route script routes again, in a seeded net
                       order, when the global router stops on that fault.
                       ``make signoff-eco SIGNOFF_ARGS=--record JOBS=8``:
                       the change is an input of the ECO's route stamp, so
                       the ECO's first route and every stage after it ran
                       again, from the same placed and repaired database,
                       through sign-off, hand-off and checks, with exit
                       status 0.
3           61c4765,   ``signoff run --release`` on each level, in the same
            376588f    checkout and build folder: the closed level and the
                       grade while step 2 ran (61c4765), the ECO after it
                       (376588f).
=========== ========== =======================================================

1 Closed level
==============

No closed stage ran. Sign-off, with ``--record``, gave every figure of R12
and R14 (the make left ``runs/signoff.csv`` unchanged), and the release
bars passed as well:

.. code-block:: text

   SIGNOFF PASS manaus_sf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS manaus_sf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
   scan shift: 16 of 16 chains pass, 7086 flops, 68 s
   reset simulation: pass (RTL and netlist)

2 Grade
=======

The grade was built from nothing in this folder, at its pinned thread
counts (7, and 14 for the detailed route). Every stage to the clock tree
gave the database of run G5 byte for byte. The global route's database
differs from G5's in 752 bytes, but its DEF is equal and its log equal but
for paths and times. The detailed route went through G5's marker counts
(14,398; 2,443; 1,992; 87; 14; 14; 0) in 54 minutes 22 seconds, with a
peak of 24.6 GB. The GDS equals G5's in every record but the library's
and the structures' dates (7,983,242 records, 255 of them dates).
Sign-off with ``--record`` wrote G5's figures again (``runs/signoff.csv``
unchanged):

.. code-block:: text

   SIGNOFF PASS manaus_sf_1g2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   scan shift: 16 of 16 chains pass, 7130 flops, 48 s
   reset simulation: pass (RTL and netlist)
   PASS func SS port registers clk within 30.0 ps of the mean, worst 26.3 ps
   PASS func SS axi_clk mean within 30.0 ps of clk mean, 2.6 ps
   PASS SLVT share 1.99% (limit 25%)

The release bars, on G5's build folder from the checkout of 61c4765 and on
R15's (step 3):

.. code-block:: text

   SIGNOFF PASS manaus_sf_1g2: 30 passed; not applicable: antenna, rebuilt, levels, faults   (--release, G5)
   SIGNOFF PASS manaus_sf_1g2: 30 passed; not applicable: antenna, rebuilt, levels, faults   (--release, R15)

Sign-off's other draws on R15's grade (``--only drc,mutants --seed 2``
and ``--seed 3``) passed both checks. The deck found no marker outside
the rules that stock blocks break in either draw. Mutants were 30 of 30
at seed 2 and 28 of 30 at seed 3, with control 100% in both:

.. code-block:: text

   survivor 0 (all): build/eco/rtl/sf_secded_dec.sv:51: gen_way[1].u_way.u_decode.syndrome[5] stuck at 1 in 'syndrome == HColumns[8 * column +: 8]', in the logic of gen_way[1].u_way.u_decode.data_error
   survivor 7 (all): build/eco/rtl/sf_issue.sv:283: u_issue.head_go stuck at 1 in 'head_go & head_allocate', in the logic of u_issue.tree_read

The second is the closed design's known survivor at seed 3. The first is
new to this draw and was not analysed. The bench is locked for the grade,
so no case was added for it.

3 Late change (ECO)
===================

With the netlist stage's name order (commit bca20be) the ECO's netlist,
placement and repair gave:

.. code-block:: text

   [INFO FLW-0940] eco_place: 544 new cells
   ECO repair before  setup WNS  -271.5 ps  hold WNS    6.4 ps
   ECO repair setup   setup WNS    -1.5 ps  hold WNS    6.4 ps
   ECO repair hold    setup WNS    -1.5 ps  hold WNS    8.2 ps
   [INFO FLW-0962] eco_repair: 34 cells added, 34 unchanged cells sized, 13 swapped to another threshold voltage, 19 moved

The hazard scan listed R12's four nets (``net4509``, ``net6271``,
``net6376``, ``net7162``), and the first route, the first full ECO route
with the scan, converged in its first attempt (5,533; 1,833; 1,671; 125;
22; 9; 3; 3; 0 markers; 1,039 nets listed, 1,045 other nets changed by the
router). R12 went from 5,570 markers to none in its first attempt without
the scan. The sizing round gave:

.. code-block:: text

   ECO sizing before  setup WNS   -37.2 ps  TNS   -286.3 ps  hold WNS    7.9 ps
   ECO sizing setup   setup WNS    19.5 ps  TNS      0.0 ps  hold WNS    7.9 ps
   [INFO FLW-0973] eco_size: 14 cells sized, 149 swapped to another threshold voltage, 7 moved, 13 with inputs swapped; 393 nets to route (378 unwired by the repair)

The sizing round's route then stopped in its global route, before the
detailed router started:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 4/50
   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (52, 92) usage=65535 limit=3300

A usage of 65,535 on a 16-bit counter is a usage taken below zero: the
global router removed from that edge a wire that it had not counted on it,
while it ripped up nets in its overflow iterations. It is a fault of the
tool, not of the design. Two more runs of the same global route on a copy
of the stage's input (12 threads, as in the flow) stopped at the same edge
in the same iteration, so the fault follows the input and does not come
and go. The same route with the nets in a seeded random order
(``set_global_routing_random -seed 42``) passed, with no overflow and
13,629 um of global wire, and so did a second global route in the same
session after the first had stopped, with the same result. Commit 376588f
makes the ECO's route script do that second route on GRT-0228 or GRT-0229
only, with a warning (FLW-0994); a route that passes at once is unchanged,
and any other error, or a second failure, stops the stage.

The change is an input of the ECO's route stamp, so step 2 ran the first
route again from the same database.

Step 2 gave the first route's database again byte for byte (the same
SHA-1 as step 1's, and the same markers), which shows the ECO's route
repeating from the same input at 12 threads. The sizing round gave the
same figures as in step 1. Its route's global route stopped on GRT-0228
at the same edge, routed again in the seeded order (FLW-0994), and the
detailed route converged in its first attempt:

.. code-block:: text

   [WARNING FLW-0994] eco_route: global route stopped on GRT-0228 (usage counter below zero), routed again with the nets in seeded random order
   [INFO FLW-0951] eco_route: 395 nets to route, 1 of them from the hazard scan
   markers 3,883; 784; 723; 26; 15; 15; 0 (45 minutes of detailed routing at 12 threads)
   [INFO FLW-0954] eco_route: 395 listed nets routed, 623 other nets changed by the router
   ECO buffering before  setup WNS   -29.1 ps  TNS    -73.7 ps  hold WNS    2.0 ps

The sizing round's estimate (+19.5 ps) missed its routed result by
48.6 ps, as R12's missed by 44 ps (record *E5, the sizing round's estimate
against its route*). The buffering round and the later stages gave:

.. code-block:: text

   ECO buffering buffered setup WNS    -4.7 ps  TNS     -4.7 ps  hold WNS    2.0 ps
   [INFO FLW-0985] eco_buffer: 21 of 34 trials kept; 42 nets to route
   route: 44 nets listed, 1 from the hazard scan; markers 693; 444; 456; 7; 0 (31 minutes)
   Post-route before  setup WNS    -3.9 ps  TNS     -3.9 ps  hold WNS    1.9 ps
   Post-route setup   setup WNS     0.8 ps  TNS      0.0 ps  hold WNS    1.9 ps
   Post-route hold: 2 cells from LVT to RVT
   ECO SLVT before  setup WNS     0.8 ps  TNS      0.0 ps  hold WNS    8.1 ps
   ECO SLVT after   setup WNS    20.3 ps  TNS      0.0 ps  hold WNS    8.1 ps
   [INFO FLW-0993] eco_slvt: 37 cells swapped from LVT to SLVT

Unlike R12's (+9.4 ps), the buffering round's estimate did not meet
timing (-4.7 ps at ``u_err_iso.retire_refused[12]``). The post-route
repair's LVT swaps and the SLVT round closed it, as the flow plans them
to. The make of step 2 ended with exit status 0 after 3 hours 0 minutes:

.. code-block:: text

   SIGNOFF PASS manaus_sf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS manaus_sf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults   (--release)
   scan shift: 16 of 16 chains pass, 7130 flops, 48 s
   reset simulation: pass (RTL and netlist)
   PASS SLVT share 0.09% (limit 25%)   (37 SLVT cells of 43,493)
   check-fails-eco-netlist: failed as expected
   check-fails-eco-hazards: failed as expected

=============================== ================= =================
Figure (sign-off's)             R12 (release 1.0) R15 (bca20be fix)
=============================== ================= =================
Setup WNS at SS                 +15.4 ps          +20.3 ps
Hold WNS at FF                  +8.7 ps           +8.6 ps
Clock pin slew at TT            not recorded      38.0 ps
Static IR drop                  not recorded      1.53%
Cells added / removed           593 / 194         599 / 194
Closed cells resized / moved    198 / 20          201 / 20
Nets routed again               3,175             3,126
SLVT cells                      20                37
Cell area                       6,446.2 um2       6,447.2 um2
Wire length                     408,745 um        408,671 um
Power at TT                     109.4 mW          109.4 mW
=============================== ================= =================

The recorded figures that changed (``runs/signoff.csv``) are setup and
hold slack, cell area and wire length. The picture shows R15's ECO
database with its 599 added cells in red (``make picture-eco``).

.. image:: r15e_eco.png
   :alt: Layout of R15's ECO: cells, macros, the keep-out and the wires on M2 to M7, with the ECO's added cells in red

4 Wall times
============

Each level's stages and thread counts in this run. The machine has 15
cores and 47 GB; at most one detailed route ran at a time, since each
takes 21 to 25 GB.

============== ================================================ ======= ==========
Level          Stages                                           Threads Wall time
============== ================================================ ======= ==========
manaus_sf      sign-off, hand-off and checks (stages of R14)    8       22 min
manaus_sf_eco  patched synthesis, netlist stage, placement,     12      3 min
               repair
manaus_sf_eco  first route: hazard scan, global and detailed    12      1 h 2 min
               route (step 2; 58 min of detailed routing)
manaus_sf_eco  extraction, sizing round, its route (45 min of   12      51 min
               detailed routing)
manaus_sf_eco  extraction, buffering round, its route (31 min   12      45 min
               of detailed routing)
manaus_sf_eco  post-route repair, SLVT round, fill, GDS, views  12      5 min
manaus_sf_eco  sign-off, hand-off and checks                    8       17 min
manaus_sf_1g2  synthesis to global route                        7       22 min
manaus_sf_1g2  detailed route                                   14      54 min
manaus_sf_1g2  repair, GDS, views, sign-off, hand-off, checks   7, 8    21 min
============== ================================================ ======= ==========

The ECO took 3 hours 3 minutes from its patched synthesis to its checks.
A whole ``make signoff`` from an empty folder runs the closed level (2
hours 28 minutes in R14), the ECO, and the grade's route and later stages
(1 hour 15 minutes) one after the other, about 6 hours 45 minutes in all,
with the grade's stages to global routing beside them. In R15 those ran
beside the closed level's sign-off and the ECO's first stages, 27 threads
on 15 cores for about 15 minutes, and the grade's route ran beside four
short global-route probes of section 3 and a sign-off run at 3 threads.
Sign-off itself ran at ``-j 8``.

5 What is open
==============

- Release 1.1 has not been built in one uninterrupted ``make signoff``:
  the closed stages came from R14, and the ECO ran in a second make after
  the fix. No make has yet gone from an empty folder through all three
  levels to exit status 0.
- GRT-0228 is a fault of the global router; the workaround changes the
  order in which it routes the nets of one round, and a second failure
  still stops the stage.
- The ECO's estimates missed again: the sizing round's by 48.6 ps (+19.5
  ps estimated, -29.1 ps routed) and the buffering round's by 0.8 ps
  (-4.7 ps estimated, -3.9 ps routed). The post-route repair and the SLVT
  round closed the level; no estimate was changed (record E5).
- The grade's mutant draw at seed 3 leaves a survivor in the SECDED
  decoder of way 1 (``sf_secded_dec.sv`` line 51, ``syndrome[5]`` stuck at
  1 in a column compare), not analysed, and without a new case since the
  bench is locked for the grade.
