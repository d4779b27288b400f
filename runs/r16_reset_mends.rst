.. ============================================================================
.. r16_reset_mends.rst   Run R16: AXI reset mends and hand-off fixes
.. ============================================================================

===================================================
R16, the AXI reset mends laid out on three levels
===================================================

Release 1.1 (commit c58d2a0) has two faults of the AXI slave, present in
every level, and two faults of the hand-off set. Run R16 mends all four
and builds the levels again from an empty build folder on a new machine,
with one set of RTL, constraints and flow: the closed level and the grade
as new runs, and the late change as an ECO on the new closed database.

1 Faults and mends
==================

The AXI slave registered its readies from ``core_in_reset``, which rises
one ``clk`` edge after the core domain takes its reset, so the first
``axi_clk`` edge after the third ``clk`` edge still saw AWREADY, WREADY
and ARREADY at 1. A write of THRESHOLD presented from edge k+2 was
accepted at k+3 or k+4, answered SLVERR and not done. The slave's readies
now also see the core synchronizer's first plain flop (``rst_n_ahead``),
which falls one edge before the domain's reset. It is a clocked flop, so
no asynchronously cleared stage enters the slave's logic (design review
row C3). ``refuse`` and ``finish`` still use ``core_in_reset``, because
the core performs a request accepted before its reset.

BVALID and RVALID were registers of the AXI domain and fell on the third
``axi_clk`` edge after ``axi_rst_n``. The two ports are now ANDed with the
AXI synchronizer's second stage, which ``axi_rst_n`` clears
asynchronously; nothing inside the domain uses it. A separate flop for
the gate (commit 7bd02dd) was merged into the first stage by synthesis,
which has the same inputs, and the first stage feeding logic breaks the
synchronizer's structure in sign-off's crossing check. The second stage
is the synchronizer's last, so the check accepts it. Yosys names its
register after the wrapper's new output, so the ``[[crossing]]`` entries
of the three levels name ``u_rst_sync_*.rst_n_async``.

The path from ``axi_rst_n`` to the two ports got a ``set_max_delay`` in
each mode SDC, 500 ps inside the block plus the ports' output delay. The
first early run found that it matched nothing:

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed, 82 s
           fail paths: 2 of 8 exceptions match no path in any mode: set_max_delay at constraints/manaus_sf_func.sdc:82, set_max_delay at constraints/manaus_sf_shift.sdc:67

OpenSTA times no path through a clear or preset arc unless
``sta_preset_clear_arcs_enabled`` is set. The environment SDC sets it, and
the early run then passes (excepted endpoints 48 to 76). The bound is now
the worst path of the shift mode at SS (+287.6 ps, against +7,487 ps of
the scan paths before).

The hand-off abstract was written with ``-bloat_occupied_layers`` and
obstructed M1 to M7 over the whole core, the monitor's box included.
``scripts/abstract_keepout.py`` now cuts the box out of those layers'
obstructions, and ``scripts/check_abstract.py`` fails on any obstruction
in the box. The mode SDCs sourced the environment file by a project path,
so they could not be read from a hand-off folder. They now source it from
their own folder, and ``scripts/check_handoff_sdc.tcl`` reads each
delivered mode SDC from an empty working folder against the set's netlist.

Two bench cases cover the RTL faults. ``transfer_held_into_core_reset``
(run ``reset_core``) holds a write and a read of THRESHOLD from edge k+2
at four phases of ``rst_n`` and both ``axi_clk`` alignments, and
``response_held_across_axi_reset`` (run ``reset_axi``) holds B and R
across a 10-cycle ``axi_rst_n`` at four phases. On release 1.1, plain and
with the late change's patches:

.. code-block:: text

   CASE transfer_held_into_core_reset FAIL: write with rst_n 0.10 clk after edge k-1 (on an axi_clk edge): AW W accepted at clk edge k+3, with the core domain in reset
   BENCH FAIL: 1 named cases failed (test reset_core, cycle 17810)
   CASE response_held_across_axi_reset FAIL: write held, axi_rst_n 0.3 clk after an axi_clk edge: response valid 1 just after the fall, and 1 at 3 of 10 edges in the reset
   BENCH FAIL: 1 named cases failed (test reset_axi, cycle 3122)

Both pass on the mended RTL, plain and patched, and no other run changed.
On the hand-off checks, every hand-off target runs each check once on a
bad input: the abstract check on ORFS's abstract, and the SDC check on a
copy of the func SDC with the old project-path source. CI runs the
abstract check on a small LEF with the box still obstructed on M7.

2 Closed level
==============

Commit 64d3676 (RTL and constraints of 5f990ae), from an empty folder.
Synthesis to global route took 26 minutes at 8 threads, beside the grade's
stages and a CI run, with no overflow and +25.3 ps of setup at the global
route's estimate. The detailed route, now at 14 threads, took 1 hour 16
minutes with a peak of 23.4 GB:

.. code-block:: text

   markers 15,808; 3,119; 2,522; 293; 82; 33; 23; 23; 2; 2; 2; 0
   Post-route repair: 18 cells to swap

Repair, GDS, views, sign-off with ``--record``, hand-off and checks took
28 minutes at 8 threads, beside the grade's route:

.. code-block:: text

   SIGNOFF PASS manaus_sf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   handoff-views: failed as expected      (abstract check on ORFS's abstract)
   check_abstract: manaus_sf: M1 to M7 free in the keep-out, x 130.3570 to 155.3570 um, y 45.9415 to 70.9415 um
   handoff-views: failed as expected      (func SDC with the project-path source)
   PASS manaus_sf_func.sdc: read from /var/cache/manaus_sf/build_main/handoff without a warning
   PASS manaus_sf_shift.sdc: read from /var/cache/manaus_sf/build_main/handoff without a warning
   scan shift: 16 of 16 chains pass, 7086 flops, 62 s
   reset simulation: pass (RTL and netlist)
   PASS SLVT share 0.00% (limit 25%)

The table compares the sign-off figures with release 1.1's closed level
(runs R12 to R15, which repeat each other).

======================== ============== ==============
Figure                   Release 1.1    R16
======================== ============== ==============
Setup, func SS           +9.4 ps        +9.0 ps
Setup, shift SS          +7,487 ps      +287.6 ps
Hold, func FF            +8.4 ps        +7.9 ps
Hold, shift FF           +5.6 ps        +2.5 ps
Synthesized cells        32,366         32,093
Placed cells             43,088         43,036
Cell area                6,390 um2      6,372 um2
Wire length              397,371 um     408,257 um
Power at TT              112.0 mW       112.1 mW
IR drop, worst rail      1.53%          1.53%
Clock pin slew, worst    35.5 ps (TT)   40.0 ps
Router and deck markers  0              0
======================== ============== ==============

The new layout is shown below.

.. image:: r16_final.png

3 Grade
=======

The grade was built from nothing on the same commit, 7 threads to global
route (no overflow, +25.0 ps at the estimate) and 14 for the detailed
route, which took 59 minutes with a peak of 23.6 GB (markers 14,108;
2,456; 1,891; 128; 12; 2; 2; 0). Sign-off with ``--record`` ran beside
the ECO's first route:

.. code-block:: text

   SIGNOFF PASS manaus_sf_1g2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   handoff-1g2-views: failed as expected      (abstract check, then SDC check on bad inputs)
   PASS manaus_sf_1g2_func.sdc: read from /var/cache/manaus_sf/build_main/handoff_1g2 without a warning
   PASS manaus_sf_shift.sdc: read from /var/cache/manaus_sf/build_main/handoff_1g2 without a warning
   scan shift: 16 of 16 chains pass, 7130 flops, 68 s
   reset simulation: pass (RTL and netlist)
   PASS SLVT share 2.31% (limit 25%)

======================== ============== ==============
Figure                   Release 1.1    R16
======================== ============== ==============
Setup, func SS           +5.1 ps        +5.1 ps
Setup, shift SS          +470.7 ps      +286.9 ps
Hold, func FF            +5.5 ps        +6.0 ps
Hold, shift FF           +4.7 ps        +5.5 ps
Synthesized cells        32,304         32,129
Placed cells             43,755         43,504
Cell area                6,440 um2      6,436 um2
Power at TT              122.5 mW       122.6 mW
IR drop, worst rail      1.72%          1.72%
SLVT share               1.99%          2.31%
Router and deck markers  0              0
======================== ============== ==============

4 Late change (ECO)
===================

The ECO started on the new closed database at 10:17 UTC, at 12 threads,
beside the grade's sign-off, with the scripts of release 1.1. Each of its
three routes converged in its first attempt:

.. code-block:: text

   first route     6,234; 2,159; 1,967; 360; 202; 158; 127; 81; 12; 4; 4; 1; 1; 1; 1; 0
   sizing round    3,109; 918; 840; 112; 105; 55; 40; 16; 16; 1 (x16); 0
   buffering round (first make) converged, setup -58.7 ps before the post-route repair

Its sign-off failed on three checks:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 92 s
           fail slew/func/SS: 9 pins over; worst eco_gate_2/B 0.3463 ns (at most 0.32), eco_gate_394/B 0.3427 ns (at most 0.32)
   FAIL  frozen       3 of 5 items passed, 106 s
           fail placement: 207 changes: _40457_ (was 156.978 76.68 R0, is 156.978 75.87 MX), ...
           fail listed: 209 frozen.except names that match no change: _45583_, _45613_, _45614_, _45615_, _45644_ and 204 more
   FAIL  clocks       14 of 16 items passed, 220 s
           fail slew/func/TT: 63.386 ps (at most 60), u_csr.capture_set[1]$_SDFFE_PN0P_/CLK; 9 of 7170 pins over
   SIGNOFF FAIL manaus_sf_eco (not signed off): 26 passed; failed: frozen, clocks, electrical

The frozen list of ``signoff/manaus_sf_eco.toml`` names the gates that the
ECO removes, by the closed synthesis's names, and was still the list of
release 1.1's closed database. Printed again by ``eco/frozen_except.py``
from R16E's change record (188 removed, 24 moved), it passed sign-off's
frozen check on the same database.

The nine slew misses lay on three nets whose drivers are LVT SDFHx1 flops:
``u_csr.capture_overflow`` (new) and ``u_err_iso.retire_refused[5]`` and
``[11]`` (closed, with new loads), each driving about 50 um of wire to new
gates. The flow's own timing of the sizing round's route gave the same
figures (346.1 ps at ``eco_gate_2/B``). The post-route repair mends a
slew only by swapping its driver to LVT, and these drivers were LVT
already, so nothing repaired them after the route. The nine clock pins
were the new flops ``u_csr.capture_set[0-3,5-7]`` and
``u_csr.capture_way[0,1]``, 48 to 51 um from the buffer of
``clknet_leaf_3_clk_regs`` at x = 30.6 um. The netlist stage hangs a new
flop on the leaf of the nearest closed flop by the flop's estimated place
(here ``u_err_iso.log_set``, on that leaf), and legalization set the flops
near x = 78 um, where the leaves 7 to 13 of the same tree have their
buffers.

Commit c131951 adds two sections to the buffering round, the ECO's last
stage before its last route, so that only that round and the stages after
it run again. Each net that a new cell drives or loads, with a pin over
256 ps at SS (80% of Liberty's limit), takes a buffer beside its driver,
judged on the extraction like the round's other buffers. A new flop more
than 20 um from its leaf buffer moves to a compact leaf of the same tree
(every pin within 20 um of its buffer) whose buffer is within 20 um and
whose mean arrival is within 25 ps of the flop's own. A trial of the
second rule on the same extraction without the compactness bar took
``clknet_leaf_4_clk_regs``, whose arrival is late for the same reason
(15 pins, 46 um), so the bar was added before the run. The second make
(``make signoff-eco SIGNOFF_ARGS=--record JOBS=8``, 15:55 to 17:28 UTC)
ran the buffering round and every stage after it:

.. code-block:: text

   slew: _00606_ of u_err_iso.retire_refused\[5\]$_SDFF_PN0_ (SDFHx1_ASAP7_75t_L, 345.1 ps) buffered with BUFx10_ASAP7_75t_L, 83.3 ps
   slew: u_csr.capture_overflow__SDFF_PN0__q of u_csr.capture_overflow$_SDFF_PN0_ (SDFHx1_ASAP7_75t_L, 346.1 ps) buffered with BUFx6f_ASAP7_75t_L, 119.1 ps
   [INFO FLW-0988] eco_buffer: 10 of 10 nets over 256.0 ps buffered
   clock: u_csr.capture_set\[1\]$_SDFFE_PN0P_ from clknet_leaf_3_clk_regs (51.2 um) to clknet_leaf_11_clk_regs (5.6 um, arrival -9.2 ps)
   clock: u_csr.capture_valid$_SDFF_PN0_ stays on clknet_leaf_4_clk_regs, 46.0 um from its buffer, with no compact leaf of clk_regs in reach
   [INFO FLW-0989] eco_buffer: 9 new flops moved to a nearer clock leaf
   [INFO FLW-0985] eco_buffer: 44 of 51 trials kept, 9 clock pins moved; 90 nets to route
   route           1,546; 729; 679; 109; 86; 16; 16; 2; 2; 0 (91 nets listed, 642 others changed by the router)
   Post-route before  setup WNS   -60.5 ps  TNS    -77.8 ps  hold WNS    7.7 ps
   Post-route setup   setup WNS   -11.1 ps  TNS    -11.1 ps  hold WNS    7.7 ps
   ECO SLVT after   setup WNS    17.2 ps  TNS      0.0 ps  hold WNS    7.7 ps
   [INFO FLW-0993] eco_slvt: 61 cells swapped from LVT to SLVT
   SIGNOFF PASS manaus_sf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   handoff-eco-views: failed as expected      (abstract check, then SDC check on bad inputs)
   check_abstract: manaus_sf: M1 to M7 free in the keep-out, x 130.3570 to 155.3570 um, y 45.9415 to 70.9415 um
   PASS manaus_sf_func.sdc: read from /var/cache/manaus_sf/build_main/handoff_eco without a warning
   PASS manaus_sf_shift.sdc: read from /var/cache/manaus_sf/build_main/handoff_eco without a warning
   check-fails-eco-netlist: failed as expected
   check-fails-eco-hazards: failed as expected
   scan shift: 16 of 16 chains pass, 7130 flops, 67 s
   reset simulation: pass (RTL and netlist)
   PASS SLVT share 0.14% (limit 25%)

Four capture flops (``capture_overflow``, ``capture_valid`` and
``capture_way[2,3]``) stay 27 to 46 um from their leaf buffers, since no
compact leaf lies within reach; the worst clock pin slew is now 45.5 ps at
``u_csr.capture_valid``. The table compares R16E's two sign-offs with
release 1.1's ECO (run R15).

======================== ============== ============== ==============
Figure                   Release 1.1    R16E, first    R16E
======================== ============== ============== ==============
Setup, func SS           +20.3 ps       +18.0 ps       +17.2 ps
Hold, FF                 +8.6 ps        +7.6 ps        +7.5 ps
Signal slew, worst SS    none over      346 ps (9      293 ps
                                        over)
Clock pin slew, TT       38.0 ps        63.4 ps (9     45.5 ps
                                        over)
Frozen                   pass           fail (list)    pass
Cells added / removed    599 / 194      not counted    593 / 188
Placed cells             43,493         43,431         43,441
SLVT cells               37             59             61
Nets routed again        3,126          not counted    3,107
Power at TT              109.4 mW       109.5 mW       109.5 mW
IR drop, worst rail      1.53%          1.53%          1.53%
Router and deck markers  0              0              0
======================== ============== ============== ==============

The ECO's cells are marked in red below.

.. image:: r16e_eco.png

5 Release bars
==============

``signoff run --release`` ran on each level's build folder: the closed
level and the grade side by side from 15:20 UTC, on commit 79fc241 (the
flow of 64d3676), and the ECO after its second make.

.. code-block:: text

   SIGNOFF PASS manaus_sf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS manaus_sf_1g2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS manaus_sf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

6 Not run
=========

No single ``make signoff`` ran from an empty folder through the three
levels: the levels ran as makes of their own, and the ECO in two. The ECO
was built once, so its repeatability on this database was not checked.
Sign-off's draws of mutants at seeds 2 and 3 and of the DRC deck's other
windows were not made on R16. No ECO or metal-change script of release 1.1
became unused: the ECO scripts run on the new closed database, with the
buffering round's two new sections.
