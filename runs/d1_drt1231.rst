.. ============================================================================
.. d1_drt1231.rst   Run D1: cause of DRT-1231 in the ECO route
.. ============================================================================

==============================================
D1, DRT-1231 at a kept scan-enable wire
==============================================

The ECO route of runs R11a and R11b stopped in its third iteration with
DRT-1231 at ``u_issue.tag_e4[27]$_DFF_P_/SE``, a pin that the ECO does not
touch. This record traces the error to the closed route's own wire on that
pin and to the worker grid of the router's third iteration. The ECO changes
nothing around the pin. The same hazard sits on two more pins of the closed
database. The inputs were copies of run R12's ``6_final.odb`` and
``eco_3_place.odb``, and every OpenROAD session ran at 2 threads. No full
detailed route was run. The scripts are in ``scripts/drt1231``.

1 Where the router raises it
============================

DRT-1231 comes from ``FlexDRWorker::initNet_term_helper``, while a
detailed-route worker builds its nets. It does not come from pin access. The
worker keeps only those access points of a pin that lie inside its route
box, and it stops if none is left. On a routed database the first three
iterations run in incremental mode, and a net that already has wires gets
its pins from ``initNets_searchRepair``. That function adds every pin of the
net that a truncated wire end or a via inside the route box touches. A pin
can therefore be added through a wire end inside the box while all of its
access points lie outside it.

Worker boxes are 7 gcells of 0.57 um, and the box edges are shared. The
third iteration starts its boxes at gcell offset -5, so its edges lie on
gcell lines whose index is 2 modulo 7. Iterations 0 and 1 use offsets 0 and
-2. From iteration 1 on, a worker runs only if it holds a marker.

2 The pin and its wire
======================

The flop is an ``SDFHx1_ASAP7_75t_L`` at (108.648, 47.250) in MX. Its SE pin
has an M2 shape from x = 108.859 to 109.877 um. The M1 and M2 tracks lie at
x = 9 + 36k nm, so the pin's westmost track is x = 108.873 and the next one
west (108.837) is off the pin. The closed route reaches the pin on M2 from
the west and splits the wire at x = 108.870, which is gcell line 191 (191 =
7 x 27 + 2):

.. code-block:: text

   pin_shape M2 108859 47466 109877 47484
   PATH M2   POINT 108801 47475   POINT_EXT 108870 47475 ext 0
   PATH M2   POINT 108870 47475   POINT_EXT 108873 47475 ext 0
   pref_ap   design 108873 47403 M1

In the third iteration the worker west of that line has the route box
(104.880, 45.030) to (108.870, 49.020). The truncated end at x = 108.870
lies inside that box, so the worker adds the SE pin. All access points of
the pin lie at x = 108.873 or further east, so none is inside the box and
the router stops. The worker to the east holds both the wire end and the
access points. Neither of the first two iterations has a box edge between
them.

3 What differs around the pin
=============================

The two databases were compared within 3 um of the flop. The comparison
found no difference beyond the names of the fill cells:

- The window holds 481 instances (256 logic cells, 220 fill cells and 5 tap
  cells), with the same masters and positions in both databases.
- Of the 465 nets with wiring in the window, every one has the same shapes
  there.
- There are no blockages or obstructions in the window.
- The ECO route destroys two of those nets' wires, ``_00001_`` and
  ``_08415_``, and keeps the pin's own net, ``net6376``, whole.
- No new, moved or resized cell lies in the west worker's box or within
  8 um of the flop.

The access points did not change either. After fill removal and the cleared
pin access of ``eco_route.tcl``, ``pin_access`` gave the same totals as the
release ECO route (443 unique instances, 12,324 access points, no pin
without one). The SE pin kept its preferred point at (108.873, 47.403) on
M1. All 124 access points of the SE pin of ``SDFHx1_ASAP7_75t_L``, over
every instance class, have the same positions in both databases.

4 Reproduction
==============

The router's first three iterations were run with ``detailed_route
-single_step_dr`` and ``drt::step_dr`` at offsets 0, -2 and -5, with
incremental ripup, on cut-down copies of the databases. Each copy kept only
the wires of nets with a shape near the pin under test. A marker was forced
in some runs with an M4 obstruction over a kept wire of another net inside
the worker box. The copies were cut from databases that had been through
the same fill removal and pin access as ``eco_route.tcl``. The following
table gives the result of the third iteration.

====================================================== ======= ===============================
Cut-down database                                      Markers Third iteration (offset -5)
====================================================== ======= ===============================
ECO, net6376 kept                                      12      DRT-1231 at ``tag_e4[27]/SE``
ECO, net6376 kept, obstruction                         15      DRT-1231 at ``tag_e4[27]/SE``
ECO, net6376 destroyed (present fix), obstruction      15      ends with 15 markers
Closed ``6_final`` without the ECO, net6376 kept       12      DRT-1231 at ``tag_e4[27]/SE``
ECO around ``entry_data[63]/SI``, obstruction          4       DRT-1231 at that SI pin
ECO around ``entry_data[63]/SI``, no obstruction       0       ends with no marker
====================================================== ======= ===============================

The markers are those left after iterations 0 and 1, and ``entry_data[63]``
stands for ``u_req_queue.gen_entry[14].entry_data[63]$_DFF_P_``. Each run
took 5 to 16 minutes.

Iterations 0 and 1 ended in every run. The closed database alone fails in
the same way, so the hazard is in the closed route and not in the ECO.
Without the obstruction, the west worker of ``tag_e4[27]`` still held
markers. These were M1 and M2 spacing markers between the clock net
``clknet_0_u_write_path.clk_scrub_e4`` and VSS at (108.88, 46.99), which
the ECO keeps. They would put that worker to work in the third iteration of
every ECO route, which fits both R11 builds stopping at this pin. The
closed flow's own route ended at 0 markers, and these markers were not
traced.

.. code-block:: text

   step: iteration 1 offset -2 finished, 15 markers
   step: iteration 2 offset -5
   [ERROR DRT-1231] Pin u_issue.tag_e4\[27\]$_DFF_P_/SE does not have access point

5 Other pins
============

``scan_hazards.py`` lists every kept wire end (a truncated end or a via)
that lies on a pin of its own net and not on one of that pin's access
points. At each of the seven offsets of the router's schedule, it then
looks for a worker box that contains such an end but none of the pin's
access points. On the ECO route's database and on the closed database it gives
the same result. The following table lists it.

=========================================================== ======== ================
Pin                                                         Grade    Wire end (um)
=========================================================== ======== ================
``u_issue.tag_e4[27]$_DFF_P_/SE``                           certain  108.870, 47.475
``u_req_queue.gen_entry[14].entry_data[63]$_DFF_P_/SI``     certain  9.120, 48.483
``u_req_queue.gen_entry[1].entry_data[54]$_DFF_P_/SE``      certain  17.100, 102.105
``u_binv.gen_entry[3].presence[14]$_DFF_P_/D``              possible 88.920, 79.497
=========================================================== ======== ================

"Certain" means that no access point of any instance class lies in the box.
"Possible" means that the pin's preferred point is outside the box but
another class's point is inside it. All four ends are M2 splits on gcell
lines of the third iteration's grid, and all four pins are on
``SDFHx1_ASAP7_75t_L`` flops. The run above confirmed the ``entry_data[63]``
pin with the router. The other hazards stay latent while their worker
boxes hold no marker in the third iteration, as ``entry_data[63]`` did
without the obstruction. That was evidently the case in R11c to R11f and in
the release ECO route, which all converged (the release route with 5,570;
1,805; 1,669; 109; 15; 7; 7; 0 markers).

6 Fix
=====

Listing ``tag_e4[27]/SE`` in ``eco/access_pins.txt`` is enough for this
closed database and this ECO. In the cut-down copies this pin's worker
always held markers from clock wiring that the ECO keeps, while the other
hazards need a marker in their own worker box. The fix does not remove the
cause, however. Another ECO that puts a new wire or marker into the box of
``entry_data[63]/SI``, ``entry_data[54]/SE`` or ``presence[14]/D`` will stop
in the same way. A closed database routed again can also leave such splits
at other pins, which a fixed list does not follow.

A distance rule around ECO cells does not fit the cause. The four pins lie
8 to 34 um from the nearest new, moved or resized cell, and a rule of only
1 um would already reroute 5,700 of the 42,838 kept nets (10 um, 19,925).
The rule that follows from the cause is to destroy the wires of every net
that ``scan_hazards.py`` lists on the route's own database before the
route. The scan takes about 30 s and here adds ``net7162``, ``net6271`` and
``net4509``. Merging each kept net's collinear M2 pieces at such a split
should remove the cause as well, since a wire end inside the box is then no
longer truncated, but it was not tried. No flow or ECO script was
changed.

7 What was not checked
======================

- No full detailed route was run, with or without the listed nets.
- ``entry_data[54]/SE`` and ``presence[14]/D`` were not run through the
  router.
- The guide-tile and stubborn-tile iterations (5 onward) use boxes of any
  gcell extent. The scan tests only each end's own gcell for them, and it
  found the same three pins.
- In the run that stands for the present fix, ``net6376`` was left without
  a wire or guide instead of being routed again.
- The spacing markers of ``clknet_0_u_write_path.clk_scrub_e4`` against VSS
  were not traced.
- The router's source was read from the public OpenROAD repository, since
  the installed build carries none. The reproduction agrees with it.
- The databases of trials E1 and E3 and of the R6 reroute no longer exist.
  Their DRT-1231 pins were scan pins of flops as well, but the same cause
  was not checked for them.
