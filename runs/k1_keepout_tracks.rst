.. ============================================================================
.. k1_keepout_tracks.rst   Keep-out obstructions moved onto the M3 tracks
.. ============================================================================

===============================================
K1, keep-out obstructions on the M3 track grid
===============================================

Run R6 ended its detailed route with one short on M3 between ``_18957_``
and ``net7926`` at the keep-out's north-east corner. This record traces it
to the keep-out's west and east edges, which lay 28 nm short of an M3
track, and tries the change on a cut-down copy of R6's global-routed
database. No full detailed route has used the change yet.

1 The marker
============

The short is not the marker that the router kept. From the 8th iteration
to the 39th, its one marker was an M2 spacing marker, and every report
from the 10th to the 35th iteration names ``net7926`` against the
keep-out's obstruction, with the same 14 nm gap at the east edge and a
different height each time. Only the 40th and last iteration left the
short instead:

.. code-block:: text

   5_route_drc.rpt-10.rpt  Metal Spacing  obstruction net:net7926
                           (155.3570, 51.6780) - (155.3710, 51.6960) on Layer M2
   5_route_drc.rpt-35.rpt  Metal Spacing  obstruction net:net7926
                           (155.3570, 53.8740) - (155.3710, 53.8920) on Layer M2
   5_route_drc.rpt         Short  net:_18957_ net:net7926
                           (155.5200, 70.8910) - (155.5380, 71.0240) on Layer M3

``net7926`` is a branch of ``scan_en`` from flops west of the keep-out to
the clock gate ``gen_way[4].u_way.u_cg_word.u_icg`` at (156.55, 51.30) um
on its east side. ``_18957_`` runs from an OR2 at (158.92, 63.72) um to an
AND5 west of the keep-out. Both pass the north-east corner, and their
global-route guides share the M3 gcells of the column x 155.04 to
155.61 um there, ``net7926`` going south to y 51.30 um and ``_18957_``
north to y 75.24 um. In the routed database the two wires overlap on the
M3 track at x 155.529 um:

.. code-block:: text

   net7926  M2  (146.484, 71.001) - (155.538, 71.019)   VIA23 at (155.529, 71.010)
            M3  (155.520, 51.912) - (155.538, 71.019)
   _18957_  M4  (155.517, 70.896) - (159.096, 70.920)   VIA34 at (155.529, 70.908)
            M3  (155.520, 70.899) - (155.538, 71.982)

2 Cause
=======

The keep-out spans x 130.357 to 155.357 um. M3 tracks lie at
0.009 + 0.036 k um, so the first track outside each side edge is 28 nm
away (130.329 and 155.385 um). The table gives the clearances of a wire
and of a via on that track to the obstruction.

================================= ============ ============= ==============
Shape on the first M3 track       Half-width   Clearance     Rule
================================= ============ ============= ==============
M3 wire                           9 nm         19 nm         18 nm
M2 pad of VIA23                   14 nm        14 nm         18 nm
M4 pad of VIA34                   20 nm        8 nm          72 nm (wide)
================================= ============ ============= ==============

A wire fits on that track but a via does not, so a net that enters it
beside the keep-out cannot leave it there. ``net7926`` was routed down
the east side on it and dropped to M2 toward its clock gate, and every
such drop gave the 14 nm marker. The router's final database holds no wire
on either of these tracks. Of the six M3 tracks that the keep-out leaves in
the column of gcells beside its east edge, this is one.

The keep-out's other edges and layers leave no such track. A scratch
computation of the tracks within 0.2 um of the keep-out, with the
clearances above and a wide-metal spacing of 72 nm to the 25 um
obstruction on M4 to M7, agrees with R6's route. Every track that it finds
room on for a wire and a via carries wires along the keep-out, and every
track that it rejects, the two at 28 nm among them, is empty.

The other suspects were checked in R6's database. The rows beside the
keep-out end at x 156.438 um (tap cells at 156.438 to 156.546 um) and the
first full row starts at y 72.090 um, so no cell or rail lies within
1.08 um of the corner. The nearest supply stack, from the rail at
y 72.090 um to the M9 VDD strap over the corner (x 154.72 to 156.32 um),
blocks M3 from x 155.443 to 155.597 um at y 72.07 to 72.11 um.
``_18957_`` leaves the track at x 155.529 um at y 71.973 um, just short of
it, but the stack is not one of the marker's shapes.

3 Change
========

``flow/floorplan.py`` now writes the M1 to M3 obstructions with their west
and east edges on the next M3 track outside the keep-out (x 130.329 to
155.385 um). The tracks at 28 nm are covered, and the first free track is
36 nm from the obstruction, where a VIA23 clears it by 22 nm. M4 to M7 and
the placement blockage keep the keep-out's own box, and the rows are
unchanged. ``scripts/check_floorplan.py`` accepts a routing obstruction
that covers the keep-out and reaches at most one M3 pitch (0.036 um)
beyond it.

Every track that carried wires beside the keep-out in R6 is still free.
Moving every layer's edges onto its own tracks also leaves no such track,
and gave no marker at the edges in the trial below, but it covers the
track next to the keep-out on M7 at the west and east, M6 at the north and
south, and M2 and M4 at the south. R6 used most of these along the
keep-out's whole side, so that choice was not taken.

4 Trial on a cut-down database
==============================

R6's ``5_1_grt.odb`` was cut to the window x 140 to 170 um, y 45 to 75 um.
The 1,551 nets whose guides touch the window were kept with their guides.
The other 43,876 nets were removed, and so were the 46,656 cells that lie
more than 5 um from the window and on no kept net. The macros stayed. The
copy was routed by ``detailed_route`` at 2 threads (at most 40 iterations,
a report after each), once with R6's obstructions and once with those of
the new ``floorplan.tcl``. The table gives the markers after each
iteration.

========= ================== ===================== ================== =====================
Iteration R6's obstructions  of them at the        New obstructions   of them at the
          all markers        keep-out's edges      all markers        keep-out's edges
========= ================== ===================== ================== =====================
0         982                not reported          980                not reported
1         149                3                     146                0
2         82                 2                     74                 0
3         2                  1                     1                  0
4         2                  1                     1                  0
5         0                  0                     0                  0
========= ================== ===================== ================== =====================

With R6's obstructions the markers at the edges were the same 14 nm M2
gaps as in R6, on ``net7926``, ``net7851`` and, at the west edge,
``_02387_``:

.. code-block:: text

   Metal Spacing  obstruction net:net7851  (155.3570, 46.2780) - (155.3710, 46.2960) on Layer M2
   Metal Spacing  obstruction net:_02387_  (130.3430, 48.1320) - (130.3570, 48.1500) on Layer M2

With the new obstructions no report held a marker against the keep-out.
The one other marker left in the 3rd and 4th iterations of both routes is
an M6 spacing marker against VDD above way 3 at (136.00, 41.79) um, outside
the window. Both routes ended clean in their 5th iteration, 26.7 and
24.0 minutes.

The new ``floorplan.tcl`` was also run on R6's ``2_1_floorplan.odb``. It
placed the 17 macros and cut the 566 rows exactly as R6's
``2_2_floorplan_macro.odb`` holds them. The floorplan check passed DEFs of
R6's placement with R6's and with the new obstructions, and failed, with
exit code 1, on copies without the M5 obstruction, with an M3 obstruction
28 nm short of each side edge, and with one two M3 tracks beyond them.

5 Not verified
==============

- The cut-down copy keeps the routes that pass the window but not the
  congestion elsewhere along them. With R6's obstructions its router
  cleared the edge markers in five iterations, where R6's kept one for 32,
  and the short at the corner did not appear. The trial shows that the
  edge markers are gone, not that a full route ends clean.
- No global route was run with the new obstructions, which are 28 nm
  wider on M1 to M3 at each side edge. How the global router's capacity
  beside those edges changes was not measured.
- Other keep-out positions can leave a track with room for a wire but not
  for a via on M5 to M7. With the outline fixed, the keep-out does not
  move.
