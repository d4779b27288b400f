.. ============================================================================
.. r14_rebuild.rst   Run R14: the closed level rebuilt, and the ECO's inputs
.. ============================================================================

=======================================================
R14, the closed level rebuilt and the ECO route's input
=======================================================

Run R14 is ``make signoff-closed JOBS=8`` on commit f03a85f, in a clone
with an empty build folder, on a machine on which nothing had been built.
It ran beside the 1.2 GHz grade's runs G1 to G3 and CI. Its closed level
repeats R12 exactly, and it gave the closed database from which the ECO's
route input was built several times over to find why the ECO route of run
R13 did not repeat R12's.

1 Closed level
==============

The detailed route went through R12's marker counts (15,334; 2,786; 2,432;
240; 49; 6; 4; 4; 0) in 1 hour 36 minutes at 8 threads. Synthesis to the
global route took 26 minutes. Sign-off's figures equal R12's, and the
record check compares all 19 of them:

.. code-block:: text

   SIGNOFF PASS manaus_sf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

=============================== ===========================================
Figure (sign-off's)             R12 and R14
=============================== ===========================================
Setup WNS at SS                 func +9.4 ps
Hold WNS at FF                  func +8.4 ps, shift +5.6 ps
Clock pin slew at TT            35.5 ps
Synthesized / placed cells      32,366 / 43,088
Power at TT                     112.0 mW
=============================== ===========================================

2 The ECO route's input
=======================

R13's ECO route laid other wires than R12's from its track assignment on,
with the same figures up to its global route. To find whether the route's
input or the router differed, the ECO's stages up to the route's input
(``make eco-place``: netlist stage, placement, parasitics and repair) were
run twice from R14's closed database, in two build folders (builds A and
B, at the ECO's 12 threads), and their databases compared: byte by byte,
as DEF, and by the order of their nets and instances.

.. code-block:: text

   Stage output          bytes apart (A, B)   DEF      net order   instance order
   eco_2_netlist.odb                 2,331    equal    equal       equal
   eco_3_legal.odb                   2,331    equal    equal       equal
   eco_3_place.odb                 785,968    equal    differs     equal

The designs are the same, but after the repair their nets stand in another
order in the database. The netlist stage destroys the nets of the gates
that the change leaves dead, in the order of a Python set of their names,
and a set's order changes from one Python process to the next. The
database keeps the freed slots in the order in which they were freed, so
the repair's new nets (buffers, hold buffers) take other slots in each
run. The order of the nets is the order in which the global and detailed
routers meet them, so the ECO route differs from run to run although its
design is the same. The 2,331 bytes after the netlist stage are that list
of freed slots. Two probe runs of the repair stage alone, from one copy of
A's placed database, gave the same order of nets and instances after each
of its steps, so the repair itself repeats.

Commit bca20be destroys the nets in name order, and takes the nearest flop
of a chain in name order, where a tie would have been broken by the same
kind of set. Two builds E and F with that commit gave byte-identical
databases at every stage (0 bytes apart after the netlist stage, the
placement and the repair).

Both pairs of builds were then routed as the ECO's first route does (the
hazard scan, then ``eco/eco_route.tcl`` at 12 threads) up to the end of
track assignment. The scan listed the same four nets in all four builds,
and the route's own global route and its track assignment gave the same
figures in all four (24,717 um of global route; 208,067 vertical and
160,045 horizontal wires). The route's iterations were not compared: the
two routes of A and B were stopped in their first iteration, because with
the grade's detailed route beside them the machine ran out of memory and
the grade's route was killed (signal 9), and that route was given the
machine. So the runs show that the input differed from build to build and
no longer does with the fix, but they do not show the route's markers
following the input, which R12 and R13 showed in their first iteration
(5,570 and 5,531 markers).

A fresh clone of the repository over build E's folder, whose files all
carry new dates, ran ``make eco-place`` to its end without running any ECO
stage again, since the stages are held by content stamps.

3 What this means for release 1.0
=================================

The closed level rebuilds exactly: R10, R12, R13 and R14 gave the same
route and the same sign-off figures at 8 threads. The late change's level
does not. With the netlist stage of release 1.0 (commit 60a138a), each
build of the ECO gives the same design but another order of its nets, so
its routes, and with them its slack and markers, differ from one build to
the next, as R12's and R13's did. Release 1.0's ECO database cannot be
made again bit for bit, and each rebuild of that level has to be signed
off on its own. With commit bca20be the ECO's route input repeats exactly.
Its routed database has not yet been built and signed off with the fix.
