.. ============================================================================
.. e1_eco_trials.rst   Trials of a repair on the routed database of run R3
.. ============================================================================

==============================================
E1, trials of a repair on the routed database
==============================================

Run R3 ended 33.0 ps short of setup at SS, 6.4 ps short of hold at FF and
with three pins over the slew limit, all after detailed routing. A repair
stage on the routed database was tried on a copy of R3's routed database
(``5_route.odb``), in OpenROAD sessions started from it. None of these
trials gave a routed result, so the flow has no such stage yet; runs R4
and R5 repair with margins before routing instead.

1 The repair
============

One session extracted the routed wires with the platform's rules, as the
flow's final report does, then removed the fill, repaired slew, setup and
hold, legalized only the new and resized cells (all others locked), destroyed
the wires of every net whose pins or cells had changed, ran an incremental
global route and a detailed route. Its own report before repair equalled
sign-off's setup figures:

.. code-block:: text

   ECO before repair: setup WNS -33.0 ps, TNS -598.2 ps, hold WNS -5.5 ps,
   slew violators 3, capacitance violators 0
   [INFO RSZ-0034] Found 43 slew violations.
   [INFO RSZ-0038] Inserted 36 buffers in 43 nets.
   [INFO RSZ-0094] Found 102 endpoints with setup violations.
   [INFO RSZ-0051] Resized 40 instances: 8 up, 0 up match, 0 down, 32 VT
   [INFO RSZ-0046] Found 140 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 137 hold buffers.
   ECO: 213 new or resized instances
   ECO: 482 nets to route again

The repair ended at +8.2 ps of setup against an 8 ps margin, with the
changed nets estimated by wire load (``EST-0027``), so that figure is not a
result.

2 The detailed route
====================

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Session on R3's routed database
     - Router markers in iteration 0
   * - Repair as above, then detailed route
     - 625,103 at 30%
   * - The same without the incremental global route
     - 624,202 at 30%
   * - One net's wire destroyed, nothing else
     - 397 at 30%
   * - Fill removed, nothing else
     - 361 at 40%
   * - R3's own detailed route, for comparison
     - 3,241 at 30%

The first two were stopped. The last two were stopped too, to keep the
memory for run R5; they show that the router keeps a routed database's
wires when nothing else has touched them, though its first iteration
still visits the whole block (about 3 minutes for each tenth at 5 or 6
threads).

3 Diagnosis
===========

The wires were counted after each step of the repair (entries of every
net's ``dbWire``):

.. code-block:: text

   WIRES start: nets 44538 length 2158916
   WIRES extracted: nets 44538 length 395520
   WIRES spef: nets 44538 length 395520
   WIRES repair_design: nets 44538 length 395520
   WIRES hold: nets 44538 length 395520

``extract_parasitics`` rewrote the wires of the database it extracted, and
the detailed router then met them as broken routes. Reading a SPEF and
repairing left the wires as they were.

4 Extraction in a session of its own
====================================

The last trial extracted in a session that wrote only the SPEF, and
repaired in a fresh session that read it, with the same repair as above.
The detailed route then behaved as a route should:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2927.    (iteration 0, 19:39)
   [INFO DRT-0199]   Number of violations = 968.     (iteration 1, 20:35)
   [ERROR DRT-1231] Pin gen_way\[15\].u_way.word_e3\[38\]$_DFF_P_/SI does
   not have access point

It stopped in the third iteration on a pin without an access point, on a
net that the repair had not touched. Each of the first iterations visits
the whole block and takes about 20 minutes at 6 threads, so a repair on
the routed database costs about an hour here, against 100 minutes for the
first detailed route. The next trial destroys the wires of the nets that
DRT-1231 names as well, and routes again. Until it succeeds the flow has
no such stage.

An incremental global route in a session started from a routed database
can also write new guides for nets that it did not reroute: moving one cell
changed the guides of 4,205 of 44,572 nets. In the repair above it changed
none, but the stage keeps every untouched net's old guides to be sure.
