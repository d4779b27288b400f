.. ============================================================================
.. r3_signoff.rst   First whole sign-off run
.. ============================================================================

==============================
R3, first whole sign-off run
==============================

1 Run
=====

R3 is the frozen RTL (commit d64ed2f) taken to GDS with the flow of commit
65bd39c: placement and clock tree from run R2, then global routing by
resistance with repair, detailed routing (0 markers after the router's own
iterations), fill, the final report and GDS. ``signoff run
signoff/manaus_sf.toml --record`` then ran every check on it, and wrote the
main figures to ``signoff.csv``.

.. image:: r3_final.png

The verdict was SIGNOFF FAIL, with 22 checks passed::

    SIGNOFF FAIL manaus_sf (not signed off): 22 passed; failed: structure,
    crossings, ir, drc, slack, electrical

2 Misses
========

Each check that failed is listed below with its figure.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Check
     - Figure
     - Cause and next step
   * - structure
     - 5 constant outputs, 14 unread inputs
     - The reserved port bits of the specification. Listed under
       ``[[allow]]`` with their reason; the check passes on R3 since.
   * - crossings
     - 2 unlisted reset crossings
     - The raw resets into their synchronizers. Listed as ``reset``
       crossings; the check passes on R3 since.
   * - slack
     - setup -33.0 ps at SS (39 endpoints, -598 ps in all), hold -6.4 ps
       at FF (14 endpoints)
     - Setup on the tracker's line registers from the victim select, hold
       on AXI read data from the control registers. To be repaired on the
       routed database.
   * - electrical
     - 3 pins over the 320 ps slew limit, worst 352 ps
     - Inputs of buffers that placement repair put on long nets
       (``place7133``, ``place7294``). To be resized with the setup
       repair.
   * - ir
     - 6.2% on VDD and 5.6% on VSS (43.5 mV) at the PLRU store, limit 2%
     - The west zone has only the M9 straps above its rows, and the macros
       draw 95.6 mW (their Liberty power and the 2.5 or 1.5 mW of the
       limits). The grid needs M8 straps over the rows or a finer pitch.
   * - drc
     - 1,679 V6 spacing markers (V6.S.1-2-3)
     - The via stacks from the rails to M9 place V6 cuts 34 nm apart.
       ``add_pdn_connect`` needs a wider ``-cut_pitch``.

Every other check passed: lock, size, placement, grid, design, lvs,
parasitics, corners, equiv, bench, macros, exceptions, constrained, clocks,
sdc, coverage, routing, rtl, power, gatesim, mutants and goals.

3 Figures
=========

The main figures of the run are given below.

================================= ====================================
Figure                            Value
================================= ====================================
Setup slack, func, SS / TT / FF   -33.0 / +171.4 / +261.6 ps
Hold slack, func, SS / TT / FF    +20.3 / +6.9 / -6.4 ps
Setup slack, shift, SS            +457.4 ps
Clock latency, clk at SS          355.5 ps (mean)
Clock skew, clock pin slew        71.4 ps, 39.6 ps
Port skew                         22.9 ps
Placed cells                      43,947 (6,405 um2), 56.2%
Power at TT, workload             111.3 mW, of which macros 95.6 mW
Wire length                       375,897 um, no router markers
SLVT share                        0 of 43,947 cells
================================= ====================================

4 Own checks
============

The project's scripts ran on the same database. The scan shift simulation
passed on all 16 chains (475 and 476 flops on ``clk``, 107 on
``axi_clk``), and the four-state reset simulation passed on the RTL and the
synthesized netlist. ``scripts/vt_share.py`` gave 0% SLVT. The clock
report passed in ``func`` at every corner (port registers within 17.3 ps
of the mean, ``axi_clk`` 22.1 ps after ``clk`` at SS), and missed in
``shift`` at SS, where a chain-end register of way 6 is clocked 39.0 ps
ahead of the mean against 30 ps. Sign-off's clock check passed in both
modes.

The hand-off views were written from R3 by the steps of ``make handoff``,
run by hand: the abstract LEF, Liberty at SS, TT and FF (each corner in a
session of its own), the netlist, SPEF and SDC.
