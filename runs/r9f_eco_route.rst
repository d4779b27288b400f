.. ============================================================================
.. r9f_eco_route.rst   ECO route with the held wiring seen by global routing
.. ============================================================================

==========================================================
R9F, the ECO route with the held wiring counted as usage
==========================================================

Run R9E's route of the late change stopped at 494 markers after ten
iterations, and its second attempt did not converge. R9F repeats the route
on the same placed ECO database (run R9b's closed database, the ECO's
netlist and placement of R9E), at 6 threads, to find the cause and judge
the fixes before the release run.

1 Cause
=======

Global routing counts the regular wire of a net as used tracks and ignores
the special wires of a signal net. The held nets had their regular wires
detached for the whole route stage, because the detailed router destroys
the regular wire of a special net, so global routing saw none of the held
wiring. With the wires attached, its resources on M2 fell from 558,369 to
410,214 for the same database:

.. code-block:: text

   held wires detached (R9E)           held wires attached (R9F)
   M2   776433   558369   28.09%       M2   574977   410214   28.66%
   M3   988411   736497   25.49%       M3   688898   502354   27.08%
   M4   767840   570225   25.74%       M4   590191   425953   27.83%

The route stage now keeps the held wires attached through the global
route and detaches them only for the detailed route (commit df1a750).

2 First attempt
===============

The first attempt routed the same 6,490 nets as R9E's (the ECO's 918 and
the 5,572 whose wires passed over a new cell), with 37,421 nets held.
Global routing needed seven extra iterations and ended without overflow.

============ ==================================================== ========
Run          Markers by iteration                                 Time
============ ==================================================== ========
R9E          10,102; 3,320; 3,025; 1,185; 906; 819; 750; 711;     84 min
             570; 567; 494
R9F          6,913; 1,964; 1,905; 294; 173; 107; 50; 49; 36; 34;  48 min
             4
============ ==================================================== ========

3 Later attempts
================

The four markers left lay between routed nets and held clock and signal
wires, three of them beside the root nets of the poison clock gates in
``u_err_iso``, close to the ECO's cells. Routing only the markers' eight
nets again made it worse, since their neighbours stayed held:

=============================================== ============================
Second attempt                                  Markers by iteration
=============================================== ============================
The markers' 8 nets (the committed rule then)   150; 71; 68; 41; 37; 37;
                                                ...; 21; 20 at the end
The markers' nets and every net with a wire     1,771; 618; 725; 104; 55;
within 3 um of a marker (1,216 nets)            12; 11; 11; 11; 6
Again, around those 6 markers (595 nets)        968; 285; 234; 23; 7; 6; 6;
                                                1; 1; 1; 1
Again, around that marker (542 nets)            1,191; 412; 287; 63; 26; 21;
                                                21; 2; 2; 2; 2
=============================================== ============================

The three attempts with neighbours ran on the database of the attempt with
the markers' nets alone, since the first attempt's database had been
replaced by it. Each left fewer than ten markers, but at new places: nets
released for one marker are long and meet held wires elsewhere. The last
two markers were a short between ``net5615`` and a VDD via stack on M3 at
(77.8, 47.2) and a short between two released nets on M2 at (82.0, 77.4).

4 Changes for the release run
=============================

- ``eco/eco_route.tcl``: the held wires are attached for the global route
  and detached for the detailed route.
- ``eco/eco_hold.py``: a later attempt routes the markers' nets and every
  net with a wire within ``ECO_ROUTE_RADIUS`` (3 um) of a marker.
- ``eco/eco.mk``: up to 5 attempts of 20 iterations each. The first attempt
  above went from 34 markers to 4 in its last two iterations.

The release run (record *R10, the release run*) took the route further
and changed the later attempts again.

5 Not run
=========

The trial stopped at its route. Extraction, repair, GDS and the sign-off
of the ECO were left to the release run, which routes the ECO again from
its placement with these changes.
