.. ============================================================================
.. r17_design_rules.rst   Run R17: design rules measured over the whole die
.. ============================================================================

=====================================================
R17, design rules measured over the whole die
=====================================================

Release 1.2's three layouts (runs R16, R16E and R16G) break the kit's
design rule manual at the PLRU store's supply stacks, though sign-off's
``drc`` check passed on each of them. Run R17 mends the grid and the
route, adds a deck of the project's own that measures the rules in
question over the whole die, and builds the closed level and the grade
again from an empty build folder on a new machine. The late change's ECO
was not built again.

1 Faults
========

**M5.W.3.** The manual (M4-M5 design rules) forbids an M5 width across
the track that is an even multiple of the 24 nm minimum. The supply grid
joined the PLRU store's M4 pins to the M9 straps by stacks five cuts wide
at a cut pitch of 0.114 um, whose M5 pads were 4 x 114 + 24 = 480 nm wide
(20 x 24) and 46 nm tall: 55 pads over the store, the first at x 12.96 um.
The flow's deck codes the rule (``M5.W.3``), and sign-off runs that deck,
but on a die of over 36 windows of 10 um it reads 36 windows or a fifth of
them. This die has 338 windows, and the windows drawn in R16's sign-off
runs held none of the 55 pads.

**Other rules coded too narrowly.** The flow's deck codes W.3 of M4 to M7
only for shapes shorter than 481 nm along the track, and the gaps of M2
and M3 whose minimum depends on the edge lengths (S.1 to S.5 of the M1-M3
design rules) by marker polygons that touch no edge of another length
class. A gap between two wires touches their corners, and so their other
edges, so the deck drops nearly every such gap. A layout drawn to break
each rule once (``scripts/drm_cases.py bad``) shows it: the flow's deck
reports M2.S.6 and M3.S.6 there and none of M2.S.1 to S.5, M3.S.1 to S.5,
or the W.3 of any long wire.

**Gaps at the grid's pads.** The technology LEF gives M2 and M3 an
end-of-line rule of 18 nm for edges under 25 nm, where the manual asks
25 nm from a tip (an edge of 36 nm or less) to a side (S.2), and the
router judges end-of-line rules on its own shapes only. On the flow's
small example design ``gcd``, routed by the stock flow in a scratch
folder, the own deck found 8 M3.S.2 gaps of 21 nm, each between a signal
wire and the 34 nm edge of a supply stack's M3 pad; the flow's deck
reported none of them. The same scratch route with ``flow/route_pre.tcl``
(below) had none, and its router ended at 0 markers.

2 Mends
=======

- ``flow/pdn.tcl``: the PLRU store's stacks are four cuts wide, with M5
  pads of 366 nm (two-cut stacks, elsewhere, have 138 nm) and M7 pads of
  374 nm.
- ``flow/route_pre.tcl``, sourced before each detailed route of every
  level (``PRE_DETAIL_ROUTE_TCL`` in ``flow/flow.mk``, and in
  ``eco/eco_route.tcl``):

  - the end-of-line rule of M2 and M3 covers edges up to 36 nm and asks
    25 nm; the end-to-end spacing stays 31 nm;
  - every via pad of the supply grid on M3 to M7 gets a routing
    obstruction beyond its edges (M3 13 nm beside the tips and 7 nm
    beyond the long edges; M4 and M5 16 nm, M6 8 nm and M7 10 nm along
    the track), so that a wire at the router's spacing from it keeps the
    manual's from the pad; ``flow/route_post.tcl`` takes them out after
    the route;
  - each supply via whose M4 or M6 pad is an even multiple of the minimum
    tall gets a copy with the pad one minimum lower: the PLRU store's 55
    stacks land on its 96 nm M4 pins with 72 nm pads.

- ``scripts/drm_full.drc``, an own deck in the ``[decks] own`` list of all
  three configurations, so that sign-off runs it on the whole GDS of each
  level: W.3 of M4 to M7 on every polygon, S.1 to S.6 of M2 and M3 with
  the edges sorted by length, and S.2 of M4 to M7 (40 nm along the track
  regardless of the edge lengths). Its markers are items
  ``own/drm_full/RULE``. CI runs it on the layout drawn to break each of
  its 20 rules, where each must have a marker and no other rule one, and
  on the same shapes drawn at the rules' values, where none may
  (``make check-drm-deck``); the comparison itself must fail when told to
  expect no marker on the first.

The deck does not measure M1 (the kit's cells draw it), M8 and M9, the
vias, W.4 (the manual's rule on the number of tracks a wide polygon spans,
which the flow's deck does not code either), or S.3 to S.5 of M4 to M7
between adjacent tracks, which stock blocks break and sign-off does not
judge.

3 Closed level
==============

Commit 0fd3180, from an empty build folder on a new machine. Synthesis to
global route took 56 minutes at 8 threads, beside the grade's stages, with
no overflow and +25.6 ps of setup at the global route's estimate. The
detailed route, at 14 threads, took 2 hours 53 minutes with a peak of
26.3 GB, against 1 hour 16 minutes for R16's:

.. code-block:: text

   route_pre: obstructions around the supply grid's via pads: M5 30440 M4 25985 M7 30440 M6 30440 M3 21530
   route_pre: 55 supply vias with trimmed pads
   markers 18,308; 3,061; 2,390; 281; 68; 19; 19; 0
   Post-route before  setup WNS    -7.8 ps  TNS    -16.7 ps  hold WNS    6.7 ps
   Post-route setup   setup WNS     6.1 ps  TNS      0.0 ps  hold WNS    6.7 ps

Each of the first three iterations took 30 to 40 minutes, about twice
R16's, at much the same marker counts. Whether the obstructions or the
wider end-of-line rule cost the time was not measured. Repair, GDS, views,
sign-off with ``--record``, hand-off and checks followed at 8 threads:

.. code-block:: text

   PASS  drc          4 of 4 items passed, 1641 s
           note: the deck ran on 68 of the die's 338 windows; --seed draws others
           note: 48503 markers lie in 16 rules that stock blocks break too, and are not judged
   SIGNOFF PASS manaus_sf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own/drm_full: pass, 20 rules ran
   scan shift: 16 of 16 chains pass, 7086 flops, 104 s
   reset simulation: pass (RTL and netlist)
   PASS SLVT share 0.00% (limit 25%)
   PASS manaus_sf_func.sdc: read from /var/cache/manaus_sf/build_main/handoff without a warning
   PASS manaus_sf_shift.sdc: read from /var/cache/manaus_sf/build_main/handoff without a warning

The own deck, run alone on the final GDS at one thread, took 93 s and
643 MB and found no marker. A copy of it in a scratch folder, with S.1 of
M2 and M3 set to 19 nm and W.3 asking for odd multiples, found 102,419
M2.S.1, 131,900 M3.S.1 and 110 M4.W.3 markers on the same GDS (the last
at the trimmed 72 nm pads), so the deck reads the routed shapes.

The table compares the sign-off figures with R16's. The worst static IR
drop lies at the PLRU store (VSS, 11.5 mV at 16.17, 64.85 um), whose
stacks have four cuts where R16's had five. Where R16's worst drop lay
was not read.

======================== ============== ==============
Figure                   R16            R17
======================== ============== ==============
Setup, func SS           +9.0 ps        +6.1 ps
Setup, shift SS          +287.6 ps      +287.6 ps
Hold, func FF            +7.9 ps        +7.6 ps
Hold, shift FF           +2.5 ps        +7.6 ps
Synthesized cells        32,093         32,093
Placed cells             43,036         42,992
Cell area                6,372 um2      6,367 um2
Wire length              408,257 um     407,889 um
Power at TT              112.1 mW       112.0 mW
IR drop, worst rail      1.53%          1.64%
Clock pin slew, worst    40.0 ps        35.4 ps
Router and deck markers  0              0
M5 pads of 480 nm        55             0
======================== ============== ==============

.. image:: r17_final.png

4 Grade
=======

R17G is the grade on the same commit, 7 threads to global route beside
the closed level's stages (no overflow, +25.0 ps at the estimate) and 14
for the detailed route, which took 2 hours 27 minutes with a peak of
27.6 GB (markers 15,457; 2,443; 1,771; 123; 7; 3; 3; 0). The post-route
repair took setup from -11.5 to +6.2 ps with 16 swaps. Its sign-off with
``--record`` failed on the clock pin slew alone:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 450 s
           fail slew/func/TT: 65.218 ps (at most 60), u_write_path.tag_check_e4[6]$_DFF_P_/CLK; 2 of 7170 pins over
   PASS  drc          4 of 4 items passed, 1646 s
   SIGNOFF FAIL manaus_sf_1g2 (not signed off): 28 passed; failed: clocks; not applicable: antenna, rebuilt, levels, faults, record

The two pins belong to registers that the tree builder hung on trunk
nets of the register tree, whose farthest leaf buffers stand 147 and
122 um from the net's own buffer (Manhattan distance):

=================================== ========================= ======== ========
Register                            Net                       Slew, TT Wire cap
=================================== ========================= ======== ========
``u_write_path.tag_check_e4[6]``    ``clknet_3_3_0_clk_regs`` 65.2 ps  29.6 fF
``gen_way[6].u_way.correctable_e3`` ``clknet_3_7_0_clk_regs`` 61.2 ps  32.8 fF
=================================== ========================= ======== ========

In a timing session on the routed database with sign-off's TT extraction,
an SLVT twin of the first net's driver took its register only to 62.5 ps.
Commit acdaed7 adds ``flow/grade_cts_post.tcl``, the grade's post-tree
hook, which moves every register on such a net to the leaf of the nearest
buffer that the net drives, before ``flow/cts_post.tcl`` and its repairs.
On R17G's tree database it moves exactly these two, to leaves whose
buffers stand 5.1 and 10.2 um away. The closed level's tree has one such
register (``u_err_iso.retire_refused[4]``, 18.5 um from the nearest leaf
buffer), whose clock pin is within the level's worst of 35.4 ps, and the
closed flow is unchanged. The hook is in ``flow/config_1g2.mk``, which
the grade's synthesis stamp holds, so R17Gb rebuilt the grade from
synthesis.

R17Gb rebuilt the grade from synthesis on commit acdaed7, beside R17G's
sign-off. Synthesis to global route took 52 minutes at 7 threads, with no
overflow and +25.1 ps at the estimate. The tree's hook moved the same two
registers:

.. code-block:: text

   [INFO FLW-0995] grade_cts_post: gen_way\[6\].u_way.correctable_e3$_DFF_P_ moved from clknet_3_7_0_clk_regs to clknet_leaf_64_clk_regs, 10.2 um from its buffer
   [INFO FLW-0995] grade_cts_post: u_write_path.tag_check_e4\[6\]$_DFF_P_ moved from clknet_3_3_0_clk_regs to clknet_leaf_46_clk_regs, 5.1 um from its buffer

The detailed route took 2 hours 14 minutes at 14 threads with a peak of
26.8 GB (markers 16,170; 2,413; 1,844; 77; 18; 18; 0), and the post-route
repair took setup from -18.9 to +5.3 ps with 13 swaps. Repair, GDS,
views, sign-off with ``--record``, hand-off and checks took 47 minutes,
beside the ECO's first stages:

.. code-block:: text

   SIGNOFF PASS manaus_sf_1g2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   own/drm_full: pass, 20 rules ran
   slew/func/TT 29.121 ps (at most 60), gen_way[14].u_way.data_e2[32]$_DFF_P_/CLK; 0 of 7170 pins over
   check_abstract: manaus_sf: M1 to M7 free in the keep-out, x 130.3570 to 155.3570 um, y 45.9415 to 70.9415 um
   PASS manaus_sf_1g2_func.sdc: read from /var/cache/manaus_sf/build_main/handoff_1g2 without a warning
   PASS manaus_sf_shift.sdc: read from /var/cache/manaus_sf/build_main/handoff_1g2 without a warning
   scan shift: 16 of 16 chains pass, 7130 flops, 112 s
   reset simulation: pass (RTL and netlist)
   PASS SLVT share 2.00% (limit 25%)

The table compares the grade's sign-off figures.

======================== ============== ============== ==============
Figure                   R16G           R17G           R17Gb
======================== ============== ============== ==============
Setup, func SS           +5.1 ps        +6.2 ps        +5.3 ps
Hold, func FF            +6.0 ps        +9.0 ps        +9.1 ps
Hold, shift FF           +5.5 ps        +1.3 ps        +2.9 ps
Placed cells             43,504         43,453         43,397
Cell area                6,436 um2      6,433 um2      6,428 um2
Power at TT              122.6 mW       122.5 mW       122.5 mW
IR drop, worst rail      1.72%          1.84%          1.84%
Clock pin slew, worst    30.0 ps        65.2 ps        29.1 ps
SLVT share               2.31%          not read       2.00%
Sign-off                 PASS           FAIL (clocks)  PASS
======================== ============== ============== ==============

.. image:: r17gb_final.png

5 Late change (ECO)
===================

The ECO was not built on R17's closed database before this record was
written. Its first build (``make eco``) started after R17Gb's detailed
route, and its netlist stage, placement, repair and hazard scan ran. The
route then stopped in the router's hook:

.. code-block:: text

   route_pre: M3 end-of-line rule: edges under 37 dbu keep 25 dbu, end to end 31 dbu
   Signal 11 received
    2# odb::dbBox::create(odb::dbVia*, odb::dbTechLayer*, int, int, int, int) in /usr/local/bin/openroad.bin

The closed database already holds ``VIA45_1_4_114_114_trimmed``, and
beside it the original, unused, whose 96 nm M4 pad matches the trim step
again; the copy's name exists, so ``dbVia_create`` returned no via.
Commit 5cddaee has ``eco/eco_route.tcl`` take the hook's rules and
obstructions without its trim step, and check instead that no placed
supply via keeps an M4 or M6 pad of an even multiple of four or more
minimum widths. Run in a scratch session, the hook so read gave 55 placed
trimmed vias and the closed route's 138,835 obstructions on R17's final
database, and the check failed on the same level's global route database
(``FLW-0998``, the 96 nm pad). The closed level's and the grade's stamps
do not hold ``eco/eco_route.tcl``, so neither is built again.

The ECO's second build started at once and was in its first route when
this record was written. Until it is built and signed off, the level's
last layout is R16E's, on release 1.2's closed database, which has the 55
M5 pads of 480 nm. The level's ``[frozen]`` except list still names
R16E's change record, and must be printed again from the new one
(``eco/frozen_except.py``).

6 Not run
=========

No ``make signoff`` ran through the levels. Neither level was signed off
with ``--release``. The flow's deck ran on two draws of windows on the
closed level (the default seed and ``--seed 6``, the latter with ``--only
drc``) and on one on the grade. Sign-off's mutant draws at other seeds
were not made. Whether the routing obstructions or the wider tip rule
doubled the detailed route's time was not measured.
