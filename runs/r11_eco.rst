.. ============================================================================
.. r11_eco.rst   Run R11: the late change's ECO, repaired and routed again
.. ============================================================================

==================================================
R11, the late change's ECO with repair and route
==================================================

Run R11 traced every miss of the ECO level in run R10, changed the ECO
scripts, and built the ECO again on R10's closed build folder, which was
not touched (the closed level stays as R10 signed it off). The closed
database, its SPEF and the patched synthesis were R10's. Each build was
``make eco ECO_JOBS=12`` followed by ``make signoff-eco
SIGNOFF_ARGS=--record JOBS=12`` in one checkout, whose build folder was
R10's.

=========== ========== =======================================================
Build       Commit     What ran
=========== ========== =======================================================
R11a        22c02b8    the ECO from its netlist stage, sign-off, hand-off
                       and checks
R11b        ed91c4d    the same from the netlist stage, with the fixes of
                       section 3; ``signoff run --record`` again on 479b4b9,
                       whose frozen exceptions are R11b's
=========== ========== =======================================================

1 Causes of R10's misses
========================

Each miss of run R10 was traced on R10's own ECO databases.

================================ ============================================
R10 miss                         Cause
================================ ============================================
equiv: ``u_issue.walk_due``;     The netlist stage moved the loads of 17
rtl: 101 registers and 16        closed nets onto gates that add the new
macro ``ce_in`` pins             trigger term, and judged each move by random
                                 patterns. ``walk_due``'s data input reads
                                 the retirement acceptance, which differs
                                 only when no way is retiring, a state that
                                 no pattern reached. ``walk_due`` was not
                                 copied, and the read enables of every way
                                 follow it.
14 overlaps, 7 padding faults,   The post-route repair's
9 opens, 5 shorts                ``repair_timing -sequence vt_swap`` also changed 14 sizes
                                 (for example ``u_csr.threshold[2]``
                                 SDFHx1 to SDFHx2, ``eco_gate_367`` AND3x1
                                 to AND3x2), and the swaps were applied to
                                 the routed database: the wider cells
                                 overlapped their neighbours and their pins
                                 moved under the routed wires. ``check_placement``
                                 passes on the routed database and fails on
                                 the database after the swaps.
366 corner spacing markers       Every wire that the ECO kept was held as
(M2, M3)                         special wiring, and the router does not
                                 judge corner spacing against it.
setup -161.6 ps, slew 346 ps     The copied cones were placed as synthesis
                                 left them, unsized and unbuffered, and the
                                 new flops loaded the scan enable nets.
hold -24.4 ps at FF              The new flops joined the leaf nets of the
                                 register tree, whose flops were clocked up
                                 to 20 ps later, and no hold repair ran
                                 after the placement.
================================ ============================================

2 Changes
=========

- ``eco/eco_netlist.py``: a flop whose patched data cone reads a new flop
  is changed and gets its cone copied, however rarely patterns tell the two
  apart. No closed net's loads are moved; the copies insert the new term
  themselves. The final comparison also requires every flop's data input
  to read the same new flops as in the patched netlist. ``signoff run
  --only equiv`` passed on the netlist stage's database (17 s), and failed
  on ``walk_due`` with the loads moved (51 s).
- ``eco/eco_place.tcl`` removes all fill, legalizes the new cells with
  every other cell locked and writes placement estimates as SPEF.
  ``eco/eco_parasitics.py`` merges them, for the ECO's nets, into the
  closed design's extraction. ``eco/eco_repair.tcl`` reads the merged SPEF
  in a session of its own and repairs slew and capacitance, then setup,
  with every unchanged net dont_touch, then hold with unchanged signal nets
  open to hold buffers. An unchanged cell may take another size when a new
  load needs it; such cells are legalized with the new ones and listed.
- ``eco/eco_route.tcl`` routes without held wiring: the ECO's nets lose
  their wires, the global router routes every net without a wire, and the
  detailed router keeps every other wire, which it may move.
- ``eco/eco.mk`` keeps only threshold-voltage swaps from the post-route
  repair, since those keep every pin where it was.

3 First build, R11a
===================

The repair before the route (no margins) gave these figures on the merged
parasitics:

.. code-block:: text

   ECO repair before  setup WNS  -271.5 ps  hold WNS    6.4 ps
   ECO repair setup   setup WNS    -9.3 ps  hold WNS    6.4 ps
   ECO repair hold    setup WNS    -9.3 ps  hold WNS    8.3 ps
   [INFO FLW-0962] eco_repair: 10 cells added, 39 unchanged cells sized, 17 swapped to another threshold voltage, 23 moved

The first route stopped in its third iteration:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 4214.
   [INFO DRT-0199]   Number of violations = 1474.
   [ERROR DRT-1231] Pin u_issue.tag_e4\[27\]$_DFF_P_/SE does not have access point

No new or moved cell lies within 1 um of the pin, and its preferred
access point was the same before and after the router computed pin access
afresh (98 of 138,767 pins changed theirs). The second attempt, with that
pin's net rerouted too, converged in 56 minutes at 12 threads (4,241;
1,477; 1,335; 66; 8; 8; 0 markers).

Sign-off then gave SIGNOFF FAIL with 20 checks passed. Equivalence, the
RTL comparison, placement, DRC, electrical and frozen passed, but 554 nets
had no wire: every net that the netlist stage or the repair created. The
incremental global route (``global_route -start_incremental`` and
``-end_incremental``) routes only nets that change in its own session, so
these nets had no guide, and the detailed router, which reports no
unrouted net as a marker, left them alone. A scratch session on the routed
database confirmed it: the incremental route gave 554 of 554 such nets no
guide, and a whole ``global_route`` gave every one a guide. Its other
figures (setup +10.2 ps, hold -5.5 ps at FF) rest on those nets without
wires and are not results.

Two more faults came to light in R11a:

- ``make`` deleted the repair's own ``resized`` rows from the change
  record when it appended the post-route swaps.
- ``check-fails-eco-netlist`` passed its bad input: the first copied gate's
  first input already carried the function of the flop output that the
  check connected to it.

Fixes for R11b: a whole global route after the ECO's wires are destroyed,
and a check that fails the route stage on any net left without a wire;
the repair's rows kept; the bad input chosen among inputs whose function
differs (the check then failed as it must, on
``u_csr.capture_overflow``); and slew and capacitance margins of 30% and
20% in the repair, which took the worst ECO path before the route from
-9.3 ps to +10.2 ps (an AOI21x1 drove 17.5 fF at 235 ps of slew).

4 Second build, R11b
====================

The repair before the route, now with margins, and the route:

.. code-block:: text

   ECO repair before  setup WNS  -271.5 ps  hold WNS    6.4 ps
   ECO repair setup   setup WNS    10.2 ps  hold WNS    6.4 ps
   ECO repair hold    setup WNS    10.2 ps  hold WNS    8.3 ps
   [INFO FLW-0962] eco_repair: 26 cells added, 40 unchanged cells sized, 14 swapped to another threshold voltage, 23 moved
   [INFO GRT-0014] Routed nets: 1039
   [ERROR DRT-1231] Pin u_issue.tag_e4\[27\]$_DFF_P_/SE does not have access point
   [INFO FLW-0954] eco_route: 1040 ECO nets routed, 1050 other nets changed by the router

The whole global route routed only the 1,039 nets without a wire and
counted the others' wires as used tracks. The same pin as in R11a stopped
the first attempt in its third iteration, and the second attempt converged
in 70 minutes at 12 threads (5,547; 1,876; 1,676; 142; 32; 18; 17; 17; 0
markers). Every net has a wire.

The post-route repair read setup -134.1 ps at SS, as sign-off did. Its
setup repair reached +5.3 ps only by changing sizes, which the ECO does
not apply on a routed database, so 16 threshold-voltage swaps were kept.

=============================== ============== ==============================
Figure (sign-off's)             R10            R11b
=============================== ============== ==============================
Setup WNS at SS, func           -161.6 ps      **-134.1 ps** (16 endpoints)
Setup WNS at SS, shift          +470.9 ps      +470.9 ps
Hold WNS at FF, func / shift    -19.1 / -24.4  +7.7 / +7.7 ps
Signal slew and capacitance     13 pins over   none over
Clock pin slew at TT            53.4 ps        38.3 ps
Opens, shorts                   9, 5           0, 0
Router and deck markers         219            0 (stock rules not judged)
Equivalence, RTL comparison     fail           pass
Placement, frozen               fail, fail     pass, pass (on 479b4b9)
Static IR drop                  1.53%          1.53%
Cells added / removed           518 / 96       570 / 194
Cells resized / moved           283 / 0        66 / 23
Nets routed again               5,715          2,449
Placed cells                    43,510         43,464
=============================== ============== ==============================

The first sign-off on ed91c4d gave SIGNOFF FAIL with 19 checks passed and
slack open. Every failed check but ``frozen`` failed only because its
pending row found nothing left to fail. ``frozen`` failed because the except list was
R11a's: the repair of R11b moved three other cells (``_43420_``,
``_43424_``, ``_43425_``). With R11b's list and the pending rows removed
(479b4b9), ``signoff run --record`` on the same database gave the result
below. The project's checks passed on the ECO database: scan shift 16 of
16 chains (7,130 flops), the reset simulation, the clock report at every
corner and mode, SLVT 0%, and ``check-fails-eco-netlist`` failed as it
must.

.. code-block:: text

   SIGNOFF OPEN manaus_sf_eco (not signed off): 28 passed; open: slack; not applicable: antenna, rebuilt, levels, faults, record

The setup misses all run from ``u_axi.reg_write`` into the copied cones
of ``u_csr.capture_set`` and ``capture_way``. Two of the repair's buffers
on that path are HB1xp67 cells, which the flow bars: ``load_design`` does
not apply the dont-use list, and each stage of the flow does it itself.

.. code-block:: text

   0.9298 ^ eco_gate_27/Y (AOI21x1_ASAP7_75t_L)
   1.0468 ^ wire14029/Y (HB1xp67_ASAP7_75t_L)    11.7 fF, 222 ps slew
   1.1139 ^ wire14028/Y (BUFx3_ASAP7_75t_L)
   ...
   1.3083 ^ split/Y (HB1xp67_ASAP7_75t_R)        8.4 fF, 196 ps slew
   1.3651 ^ u_csr.capture_set[0]$_SDFFE_PN0P_/D
   -0.1341   slack (VIOLATED)

Commit a76fdbb sets the dont-use list in the repair session. On the same
netlist and placement the repair then ended at -1.5 ps on its own
parasitics, with 34 cells added (a scratch session, not a build). It also
keeps the pins of DRT-1231 for later routes, since the same pin stopped
both builds.

5 Not run
=========

- Build R11c, the ECO with commit a76fdbb, was started on R11b's netlist
  and placement stages (``make eco ECO_FLOW=<build>/eco_flow_r11c``) and
  had not ended when this record was written. Its result is not known.
- The closed level was not built again. A checkout at another path gives
  the closed stages other content stamps, because the stamps hash file
  names with their paths, and a ``make eco`` from such a checkout began to
  rebuild the closed synthesis before it was stopped. The stamps were
  written again from the release checkout and dated before the stage
  results, and the closed results were not changed.
- The incremental route visits the whole block in each of its first
  iterations (about 12 minutes each at 12 threads), as the flow's route
  does; it is not faster than a route of the whole block.
- ``signoff run --release`` was not run on R11b, since the level fails.
- The hand-off set of R11b (``build/handoff_eco``) holds the report of the
  first sign-off on ed91c4d, not that of the run on 479b4b9.
- The structural comparison that ``eco/eco_netlist.py`` adds to its final
  check was not run on a bad input of its own. The bad input of
  ``check-fails-eco-netlist`` fails the pattern comparison first.
