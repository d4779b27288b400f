.. ============================================================================
.. g4_full_pass.rst   Runs G4 and G5: the 1.2 GHz grade to sign-off
.. ============================================================================

============================================
G4 and G5, the 1.2 GHz grade to sign-off
============================================

Run G4 is G3's database taken through detailed routing, post-route repair,
GDS and ``make signoff-1g2 JOBS=10``: the grade's hand-off views,
``signoff run signoff/manaus_sf_1g2.toml`` with run R14's closed database
as the frozen reference, and the project's checks. No input of the
grade's flow changed between G3 (commit 3545cf5) and the route, which ran
alone on the machine at the pinned 14 threads.

1 Route
=======

The detailed route converged in eight iterations, in 43 minutes 43
seconds at 14 threads with a peak of 24.5 GB:

.. code-block:: text

   14,022; 2,668; 2,035; 113; 20; 18; 18; 0

A first start of the same route was killed by the kernel for want of
memory in its second iteration, while four ECO route trials of record R14
ran beside it. The post-route repair read -8.6 ps of setup (TNS -237.8 ps)
and +0.9 ps of hold on the flow's own extraction, and swapped 26 cells to
LVT for setup (+7.0 ps) and 13 to RVT for hold.

2 Sign-off
==========

.. code-block:: text

   SIGNOFF FAIL manaus_sf_1g2 (not signed off): 27 passed; failed: frozen, slack, record
   fail hold/shift/FF: -0.000134 ns (at least 0), scan_in[9] to gen_way[3].u_way.hit_e3$_DFF_P_/SI
   fail pins: 224 changes: axi_clk (was M5 22.656 0.0 22.68 0.084, is M5 22.56 0.0 22.584 0.084) ...
   fail pin_order: 225 changes: axi_clk (was bottom edge after s_axi_wdata[2], is bottom edge after scan_in[10]) ...
   error run: runs/signoff.csv has no row for manaus_sf_1g2: run once with --record, and commit it

Every other check passed, among them bench, gate simulation, coverage
(100% of lines and branches), mutants (100%, and 100% in control logic),
equivalence, crossings, routing, DRC, LVS, IR drop, clocks and goals.

=============================== ===========================================
Figure (sign-off's)             G4
=============================== ===========================================
Setup WNS at SS                 func +7.0 ps, shift +470.1 ps
Hold WNS                        func +6.2 ps at FF, +32.5 ps at SS;
                                shift -0.13 ps at FF, +31.0 ps at SS
Clock pin slew at TT            51.1 ps (limit 60)
Static IR drop                  VDD 1.65%, VSS 1.72% (limit 2%), at the
                                replacement store
Power at TT                     122.6 mW (107.5 mW of it macros)
Synthesized / placed cells      32,304 / 43,338
Standard cell area              6,382 um2 (56.2% with macros and taps)
SLVT cells                      1,077 (2.49%)
Router and deck markers         0
Lookup rate                     1.2005 G/s (1,000 lookups in 1,000 cycles)
=============================== ===========================================

The project's checks passed on G4's database: the scan shift through all
16 chains (7,130 flops), the reset simulations of the RTL and the
netlist, all 24 rows of the clock report (port registers within 19.1 ps of
their clock's mean, ``axi_clk`` 10.8 ps after ``clk`` at SS) and the Vt
share. The worst setup paths still start at ``u_issue.scrub_e2`` and end
in tracker line registers in the spine (+7.0 to +9.0 ps), and the worst
hold paths run from ``bcmp_data`` into ``u_binv.completion_index``
(+6.2 ps at FF).

The pin placer had placed the grade's pins by its own cells, so 224 pins
stood elsewhere than on manaus_sf, all on their own edges. Since commit
e43d79e ``flow/grade_place.tcl`` replays the closed level's pin placement
before global placement, and the grade is placed again with it (run G5).
The hold miss of 0.13 ps is on the path from ``scan_in[9]`` to the first
flop of chain 9 in shift mode, which the flow's repair, reading only the
flow SDC, does not see. The record check fails until a run with
``--record`` gives the grade its row.

The layout of G4 is in ``runs/g4_final.png``.

3 Run G5
========

Run G5 is ``make gds-1g2`` on commit e43d79e, with the grade's pins
replayed from the closed level's pin placement, then ``make signoff-1g2
JOBS=12 SIGNOFF_ARGS=--record`` on commit 7104a3b. Global placement, the
tree and the global route gave G3's figures within a few picoseconds
(tree stage +24.8 ps setup and +12.3 ps hold, global route +25.1 ps and
+10.8 ps, no overflow). The detailed route converged in seven iterations,
in 50 minutes at 14 threads, with CI beside it in its first iteration:

.. code-block:: text

   14,398; 2,443; 1,992; 87; 14; 14; 0

The post-route repair read -8.3 ps of setup and -0.7 ps of hold on the
flow's extraction, and swapped 10 cells to LVT for setup (+5.1 ps) and 15
to RVT for hold. Sign-off found every check met except rows of
``tb/pending`` under which nothing failed any more: the pins, the pin order
and the shift-mode hold at FF, and the record, which that run wrote.

.. code-block:: text

   fail pending/pins: nothing fails under the pending row manaus_sf_1g2:frozen:pins: remove the row
   fail pending/hold/shift/FF: nothing fails under the pending row manaus_sf_1g2:slack:hold/shift/FF: remove the row
   note: 18 figures were written to runs/signoff.csv, not compared

The rows were removed, and ``signoff run signoff/manaus_sf_1g2.toml``
was run again on the same build folder (its own output folder) to give
the verdict of section 4.

=============================== ============================ ============================
Figure (sign-off's)             G4                           G5
=============================== ============================ ============================
Setup WNS at SS                 func +7.0 ps, shift +470.1   func +5.1 ps, shift +470.7
                                ps                           ps
Setup WNS at TT and FF          +166.5 ps, +234.4 ps         +164.9 ps, +235.3 ps
Hold WNS at FF                  func +6.2 ps, shift -0.13 ps func +5.5 ps, shift +4.7 ps
Hold WNS at SS                  func +32.5 ps, shift +31.0   func +31.7 ps, shift +29.7
                                ps                           ps
Clock pin slew at TT            51.1 ps                      38.5 ps
Static IR drop, VDD and VSS     1.65%, 1.72%                 1.65%, 1.72%
Power at TT                     122.6 mW                     122.5 mW
Placed cells                    43,338                       43,755
Standard cell area              6,382 um2 (56.2%)            6,440 um2 (56.3%)
Pins and pin order              224 and 225 changes          0 changes
Router and deck markers         0                            0
=============================== ============================ ============================

The project's checks passed on G5's database: the scan shift through all
16 chains (7,130 flops), the reset simulations, all clock report rows
(port registers within 26.3 ps of their clock's mean at SS, ``axi_clk``
2.6 ps after ``clk``) and the Vt share. The layout of G5 is in
``runs/g5_final.png``.

4 Verdict
=========

``signoff run signoff/manaus_sf_1g2.toml -j 10`` on G5's build folder,
from the checkout of commit 7104a3b with ``tb/pending`` removed (the
landing commit), with the locked limits compared and the record just
written:

.. code-block:: text

   PASS  frozen       3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS manaus_sf_1g2: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff run --release`` has not been run on the grade, and release 1.1
(``make signoff`` of all three levels in one build) is not made.
