.. ============================================================================
.. runs.rst   Implementation runs of manaus_sf
.. ============================================================================

==================
Manaus-SF runs
==================

1 Runs
======

Each run below was made with ``make place`` (ORFS, 8 threads) on the commit
named. Slack is read at SS in ``func`` with the functional SDC, ideal clocks
and placement parasitics; hold is read with both corners loaded. Routing
has not been run yet, so overflow and DRC counts do not exist.

===== ========= ========= ======= ======= ======= ======== ===== ============
Run   Commit    Stage     WNS ps  TNS ps  Hold ps Overflow DRC   Area um2
===== ========= ========= ======= ======= ======= ======== ===== ============
P1    b8286c5   placement -12.4   -28.3   +5.0    not run  not   16,678 (52%)
                                                           run
P2    b8286c5+  placement +4.4    0.0     +8.1    not run  not   16,968 (53%)
      depth 24                                             run
P3    be8b8db   placement -24.5   -34.5   +13.5   not run  not   16,968 (53%)
                                                           run
P4    be8b8db+  placement -24.5   -34.5   +13.5   not run  not   16,968 (53%)
      regions                                              run
===== ========= ========= ======= ======= ======= ======== ===== ============

The area is that of the placed standard cells, taps and macros, with the
utilization over the core that ORFS reports after placement repair.

2 Records
=========

The runs that decided something have a record each.

- *P1 and P2, first placements* (``p1_p2_first_placement.rst``)
- *P3, placement of the committed RTL* (``p3_placement.rst``)
- *P4, inclusive regions for the way registers* (``p4_way_regions.rst``)
