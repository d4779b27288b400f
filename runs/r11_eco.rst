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
R10's; R11c to R11e named their ECO folder with ``ECO_FLOW``.

=========== ========== =======================================================
Build       Commit     What ran
=========== ========== =======================================================
R11a        22c02b8    the ECO from its netlist stage, sign-off, hand-off
                       and checks
R11b        ed91c4d    the same from the netlist stage, with the fixes of
                       section 3; ``signoff run --record`` again on 479b4b9,
                       whose frozen exceptions are R11b's
R11c        a76fdbb    the ECO from the repair stage on R11b's netlist and
                       placement stages, in a folder of its own; sign-off
                       without ``--record``
R11d        cd37fca,   R11c's folder copied, and the sizing round on R11c's
            f10b24f    route with its own route (variant ``sized``);
                       ``signoff run --record`` on dd650e4
R11e        6b8afa0    R11d's folder, and the buffering round on R11d's
                       second route with its own route (variant
                       ``buffered``)
R11f        af242fb    R11e's folder, with the SLVT round after the
                       variant ``buffered``'s post-route stages;
                       ``signoff run --record`` and ``--release`` on e9497fb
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

.. image:: r11b_eco.png
   :alt: Layout of R11b: cells, macros, the keep-out and the wires on M2 to M7, with the ECO's added cells in red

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

5 Third build, R11c
===================

The repair, now with the flow's dont-use list, and the route:

.. code-block:: text

   ECO repair before  setup WNS  -271.5 ps  hold WNS    6.4 ps
   ECO repair setup   setup WNS    -1.5 ps  hold WNS    6.4 ps
   ECO repair hold    setup WNS    -1.5 ps  hold WNS    8.2 ps
   [INFO FLW-0962] eco_repair: 34 cells added, 34 unchanged cells sized, 13 swapped to another threshold voltage, 19 moved
   [INFO FLW-0954] eco_route: 1036 ECO nets routed, 1047 other nets changed by the router

With the DRT-1231 pin listed from the start, the route converged in its
first attempt, in 93 minutes at 12 threads (5,576; 1,851; 1,715; 83; 24;
19; 18; 18; 0 markers). The post-route repair read -34.1 ps at SS, -23.6
ps after its threshold-voltage phase, and +0.9 ps only with the size
changes that the ECO does not apply. Sign-off on a76fdbb, without
``--record``, gave SIGNOFF FAIL with 27 checks passed: setup -23.6 ps at
SS (``u_axi.reg_write`` to ``u_err_iso.retire_refused[8]``, 8 endpoints,
78.7 ps in all), and ``frozen``, whose except list was R11b's while R11c's
repair moved other cells (``_43433_``, ``_45064_``, ``place5820`` and
more). The worst paths end in new gates that drive long single-load wires:
``eco_gate_374``, an AND2x2, drove 18.2 fF, and ``eco_gate_420``, an
AOI21x1, 12.6 fF at 151 ps of slew. The placement estimates of the repair
had put this path at -1.5 ps.

6 Fourth build, R11d: sizing on the route
=========================================

``eco/eco_size.tcl`` reads R11c's route with its extraction, runs
``repair_timing -setup -setup_margin 20`` without buffering, cloning or
buffer removal, legalizes the cells that changed size with every other
cell locked, and lists the nets of every changed cell and every net whose
wire the repair took. ``eco/eco_route.tcl`` routes them in the variant
``sized``; extraction, threshold-voltage swaps, finish and GDS follow
there.

.. code-block:: text

   ECO sizing before  setup WNS   -34.1 ps  TNS   -298.7 ps  hold WNS    7.6 ps
   ECO sizing setup   setup WNS    16.1 ps  TNS      0.0 ps  hold WNS    7.6 ps
   [INFO FLW-0973] eco_size: 15 cells sized, 139 swapped to another threshold voltage, 8 moved, 12 with inputs swapped; 373 nets to route (359 unwired by the repair)
   [INFO FLW-0954] eco_route: 374 ECO nets routed, 642 other nets changed by the router
   Post-route before  setup WNS   -15.0 ps  TNS    -32.3 ps  hold WNS    4.3 ps

The route converged in its first attempt in 52 minutes at 12 threads
(3,559; 783; 696; 30; 9; 9; 1; 0 markers). The repair's estimate of +16.1
ps came out at -15.0 ps once its nets were routed again and extracted.
On the path to ``u_csr.capture_way[1]`` the flop's data arrived 7 ps later
than in R11c; ``eco_gate_4`` had its inputs swapped and its output slew
rose from 74.5 to 86.0 ps. The repair estimates the nets that it changes
again, and those estimates are not the routed extraction; the cause was
not traced further.

Sign-off on dd650e4 (``make signoff-eco SIGNOFF_ARGS=--record``, with R11d's
frozen exceptions):

.. code-block:: text

   SIGNOFF OPEN manaus_sf_eco (not signed off): 28 passed; open: slack; not applicable: antenna, rebuilt, levels, faults, record

=============================== ============== ==============================
Figure (sign-off's)             R11b           R11d
=============================== ============== ==============================
Setup WNS at SS, func           -134.1 ps      **-15.0 ps** (3 endpoints,
                                               25.9 ps in all)
Hold WNS at FF, func / shift    +7.7 / +7.7    +8.2 / +8.2 ps
Clock pin slew at TT            38.3 ps        38.6 ps
Opens, shorts, markers          0, 0, 0        0, 0, 0
Equivalence, RTL comparison     pass           pass
Placement, frozen               pass, pass     pass, pass (214 exceptions)
Static IR drop                  1.53%          1.53%
Cells added / removed           570 / 194      578 / 194
Cells resized / moved           66 / 23        189 / 20
Nets routed again               2,449          3,005
Placed cells                    43,464         43,472
=============================== ============== ==============================

.. image:: r11d_eco.png
   :alt: Layout of R11d: cells, macros, the keep-out and the wires on M2 to M7, with the ECO's added cells in red

The three endpoints are ``u_csr.capture_way[1]`` (-15.0 ps),
``capture_way[2]`` (-7.7 ps) and ``u_err_iso.retire_refused[8]`` (-3.2
ps). The first two are reached from ``u_axi.reg_write``, whose clock
arrives 402 ps after the edge against 347 ps at the capturing flop, and
the path ends in ``eco_gate_95``, an AOI21x1 at its largest size, which
drives 8.2 fF over about 50 um at 111 ps of slew. The project's checks
passed on the ECO database: scan shift 16 of 16 chains (7,130 flops), the
reset simulation, the clock report at every corner and mode, SLVT 0%, and
``check-fails-eco-netlist`` failed as it must.

A sizer of the project's own was also tried in a scratch session on
R11c's route: each trial a ``replace_cell``, which keeps the extracted
parasitics, judged by incremental timing. After a few trials and their
reversals the timer's figures went wrong (the worst setup slack read
-1,133 ps, and an endpoint's slack stopped changing between trials), so it
was not used.

7 Fifth build, R11e: buffers on the route
=========================================

``eco/eco_buffer.tcl`` reads R11d's second route with its extraction. On
the paths below 20 ps it tries a buffer (BUFx6f, BUFx10 or BUFx12f) beside
each new gate of the change record, weaker than x6, that drives at least
5 fF of wire to at most 8 loads. For each trial,
``eco/eco_spef_buffer.py`` moves the old net's extracted network to the
buffer's output net and leaves a short wire (0.4 fF, 10 ohms) between the
driver and the buffer's input, and the trial is read with ``read_spef`` on
top of the extraction. A trial is kept if it gains more than 1 ps at its
endpoint, does not lower the worst setup slack and keeps hold at or above
its floor; otherwise the loads go back to the old net and its network is
read back. Unchanged cells stay where they are; the buffers are legalized
alone.

.. code-block:: text

   ECO buffering before  setup WNS   -15.0 ps  TNS    -32.3 ps  hold WNS    4.3 ps
   ECO buffering pass 1  setup WNS    -0.3 ps  TNS     -0.3 ps  hold WNS    4.3 ps
   [INFO FLW-0985] eco_buffer: 13 of 23 trials kept; 26 nets to route
   [INFO FLW-0954] eco_route: 27 ECO nets routed, 297 other nets changed by the router
   Post-route before  setup WNS   -10.4 ps  TNS    -15.1 ps  hold WNS    4.2 ps

A BUFx6f or BUFx12f beside a weak driver (AOI21x1, NAND2x2, NOR2x2,
AO21x1 or BUFx2) that drove 5.5 to 12.5 fF gained 4.5 to 18.2 ps at its
endpoint. Ten of the 23 nets kept no
buffer, among them those of ``eco_gate_9`` (INVx4), ``eco_gate_58``
(INVx5) and ``eco_gate_105`` (AO21x2), where every buffer lost slack. The route converged in
its first attempt in about 40 minutes at 12 threads (586; 454; 459; 4; 0
markers). The estimate of -0.3 ps came out at -10.4 ps once routed. On
the path to ``u_csr.capture_way[1]`` the net from ``eco_gate_95`` to its
buffer carries 2.2 fF with the pins, where the trial gave it 0.4 fF of
wire, and the buffer's output net 9.4 fF, where the old net had 8.2 fF; the
other nets of the path were not compared.

Sign-off on 6b8afa0 (``make signoff-eco SIGNOFF_ARGS=--record``, the frozen
exceptions of R11d, since the round moves no unchanged cell):

.. code-block:: text

   SIGNOFF OPEN manaus_sf_eco (not signed off): 28 passed; open: slack; not applicable: antenna, rebuilt, levels, faults, record

=============================== ============== ==============================
Figure (sign-off's)             R11d           R11e
=============================== ============== ==============================
Setup WNS at SS, func           -15.0 ps       **-10.4 ps** (2 endpoints,
                                               15.0 ps in all)
Hold WNS at FF, func / shift    +8.2 / +8.2    +8.2 / +8.2 ps
Clock pin slew at TT            38.6 ps        38.6 ps
Opens, shorts, markers          0, 0, 0        0, 0, 0
Equivalence, RTL comparison     pass           pass
Placement, frozen               pass, pass     pass, pass (214 exceptions)
Static IR drop                  1.53%          1.53%
Cells added / removed           578 / 194      591 / 194
Cells resized / moved           189 / 20       188 / 20
Nets routed again               3,005          3,109
Placed cells                    43,472         43,485
=============================== ============== ==============================

.. image:: r11e_eco.png
   :alt: Layout of R11e: cells, macros, the keep-out and the wires on M2 to M7, with the ECO's added cells in red

Both endpoints, ``u_csr.capture_way[1]`` (-10.4 ps) and ``capture_way[2]``
(-4.6 ps), are reached from ``u_axi.reg_write``, whose clock arrives at 402
ps against 347 and 341 ps at the capturing flops. The closed logic takes the
path to 687 ps at ``place4810``, and ``eco_gate_4``, an AND3x4 at its
largest size, then drives 21.6 fF to 7 loads in 99 ps. Its buffer trials
lost slack (-1.5 ps at best, with a BUFx12f that takes all 7 loads). The
project's checks passed on the ECO database as for R11d.

8 Sixth build, R11f: SLVT swaps
===============================

An SLVT cell of ASAP7 has its LVT twin's footprint and pins, so a swap
keeps every wire and the routed extraction holds for every net; the design
had no SLVT cell, against the specification's limit of 25%. A scratch
session on R11e's routed database swapped the 23 combinational LVT cells of
the paths below 5 ps and read -10.4 ps to +16.9 ps, with hold unchanged.
``eco/eco_slvt.tcl`` now ends the post-route stages of the variant
``buffered``: each round swaps the combinational LVT cells of the worst
path below 15 ps to SLVT, the stage fails if hold falls below its floor,
and the swaps join the change record. The stages after it read the SLVT
views (``ASAP7_USE_VT`` on their command line alone). ``make eco`` on
af242fb ran R11e's post-route stages again, then the round, finish and GDS:

.. code-block:: text

   ECO SLVT before  setup WNS   -10.4 ps  TNS    -15.1 ps  hold WNS    8.1 ps
   ECO SLVT round 1 setup WNS    16.9 ps  TNS      0.0 ps  hold WNS    8.1 ps
   [INFO FLW-0993] eco_slvt: 19 cells swapped from LVT to SLVT

The 19 cells are the combinational LVT cells of the worst path, from
``place6183`` to ``eco_sizing_buffer_6`` ahead of ``u_csr.capture_way[1]``:
4 closed cells and 15 new ones. Sign-off on
e9497fb, with the pending list empty:

.. code-block:: text

   SIGNOFF PASS manaus_sf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=============================== ============== ==============================
Figure (sign-off's)             R11e           R11f
=============================== ============== ==============================
Setup WNS at SS, func           -10.4 ps       **+16.9 ps**
Hold WNS at FF, func / shift    +8.2 / +8.2    +8.2 / +8.2 ps
Clock pin slew at TT            38.6 ps        38.6 ps
Opens, shorts, markers          0, 0, 0        0, 0, 0
Equivalence, RTL comparison     pass           pass
Placement, frozen               pass, pass     pass, pass (214 exceptions)
Static IR drop                  1.53%          1.53%
Cells added / removed           591 / 194      591 / 194
Cells resized / moved           188 / 20       190 / 20
Nets routed again               3,109          3,109
Placed cells                    43,485         43,485
=============================== ============== ==============================

R11f's layout is R11e's: the swaps change no shape that the picture draws.

``signoff run signoff/manaus_sf_eco.toml --release`` on the same database
and commit (8 threads, its own output folder) gave:

.. code-block:: text

   SIGNOFF PASS manaus_sf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's checks passed on R11f's database: scan shift 16 of 16
chains (7,130 flops), the reset simulations, the clock report at every
corner and mode, SLVT 19 cells (0.04%, against 25%), and
``check-fails-eco-netlist`` failed as it must.

9 Not run
=========

- The closed level was not built again. A checkout at another path gives
  the closed stages other content stamps, because the stamps hash file
  names with their paths, and a ``make eco`` from such a checkout began to
  rebuild the closed synthesis before it was stopped. The stamps were
  written again from the release checkout and dated before the stage
  results, and the closed results were not changed.
- The incremental route visits the whole block in each of its first
  iterations (about 12 minutes each at 12 threads), as the flow's route
  does; it is not faster than a route of the whole block.
- ``signoff run --release`` was run on R11f alone; the earlier builds
  failed setup.
- ``make signoff`` from an empty build folder was not run with the ECO's
  final stages; R11f's stages come from R11b (netlist and placement), R11c
  (repair and route), R11d (sizing round), R11e (buffering round) and
  R11f (SLVT round), in one build folder.
- The hand-off set (``build/handoff_eco``) holds R11f's views and report;
  those of R11b, R11d and R11e were written over.
- Not tried, since the SLVT round closed setup: a buffer that takes only
  the loads off the critical path of a net such as ``eco_gate_4``'s, and
  placing the new cells nearer their loads in the netlist stage (the worst
  nets are single-load wires of 40 to 50 um between new gates and new
  flops).
- The sizing round's own estimate (+16.1 ps) was not compared net by net
  with the second route's extraction; only the path to
  ``u_csr.capture_way[1]`` was read.
- The structural comparison that ``eco/eco_netlist.py`` adds to its final
  check was not run on a bad input of its own. The bad input of
  ``check-fails-eco-netlist`` fails the pattern comparison first.
