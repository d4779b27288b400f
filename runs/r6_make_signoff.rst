.. ============================================================================
.. r6_make_signoff.rst   Run R6: first make signoff to a verdict
.. ============================================================================

===========================================
R6, first make signoff run to a verdict
===========================================

Run R6 was started with ``make signoff`` (``JOBS=6``) from an empty build
folder on commit cb1a30c: the grid of record *R4, a denser grid, stopped at
global route* with two-cut stacks on the ways, cell rows that stop 1.08 um
short of the keep-out, and a detailed route capped at 40 iterations. The
threshold-voltage repair of record *E2, threshold-voltage swaps on R3's
routed database* changed while the run was routing, so the first ``make``
stopped after the route at the repair stage's old recipe. The run was taken
on from its routed database with ``make signoff-record`` on the flow of
commit 1ad83a9, and it is the first run of ``make signoff`` that reached a
verdict.

1 Implementation
================

The figures up to the detailed route are the flow's own.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Result
   * - Placement
     - design area 16,998 um2, 53% utilization
   * - Clock tree and repair
     - setup +24.9 ps, hold -8.25 ps; 1,203 hold buffers; 54% utilization
   * - Global routing and repair
     - no overflow; setup +25.1 ps, TNS 0, no slew violation; 597 hold
       buffers; 18,096 um2, 56% utilization
   * - Detailed routing
     - 2 h 10 min at 8 threads; markers 14,586, 2,256, 1,843, 93, 28, 28,
       then 2, and 1 from the 8th iteration to the 40th and last
   * - Repair on the routed database
     - setup -10.0 ps (TNS -35 ps) to +7.9 ps with 5 swaps from RVT to
       LVT; hold +0.9 ps by the flow's own figure

The global route had more room on M5 to M7 than R5's, whose ways had
stacks as wide as the strap:

.. code-block:: text

   M5   676518   77080   11.39%   0 / 0 / 0      (R5: 634057)
   M6   606644  125329   20.66%   0 / 0 / 0      (R5: 605902)
   M7   576930   27009    4.68%   0 / 0 / 0      (R5: 516446)

2 Sign-off
==========

.. code-block:: text

   SIGNOFF FAIL manaus_sf (not signed off): 21 passed; failed: routing, ir,
   drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The ``ir`` and ``electrical`` checks failed only on their pending rows,
under which nothing failed any more. The table compares the figures with
run R3's.

============================ ================ ==================
Figure                       R3               R6
============================ ================ ==================
Setup WNS at SS (func)       -33.0 ps         +7.9 ps
Hold WNS at FF               -6.4 ps (14)     -2.3 ps (3)
Slew pins over 320 ps        3                0
IR drop VDD / VSS            6.2% / 5.6%      1.85% / 1.27%
V6 spacing markers           1,679            0
Router markers (shorts)      0                1
Clock pins over 60 ps at TT  0                5
M7 width markers             0                18
============================ ================ ==================

The misses, from the command's own lines:

.. code-block:: text

   fail hold/func/FF: -0.002276 ns (at least 0), u_csr.reg_read_data[12]$_SDFF_PP0_/QN
        to u_axi.s_axi_rdata[12]$_SDFFCE_PN0P_/D; 3 of 15897 endpoints miss
   fail shorts: 1 shorts: _18957_ to net7926 on M3 at 155.529 70.959 um
   fail rule/M7.W.2: 18 of 'Max. horizontal width of M7 : 640nm' at (19.44, 61.01)
   fail slew/func/TT: 64.478 ps (at most 60), gen_way[5].u_way.capture_entry[56]$_DFF_P_/CLK;
        5 of 7252 pins over

The project's clock report failed in shift mode at SS: the port register
``gen_way[7].u_way.data_e2[23]`` is 34.9 ps ahead of the clk mean (limit
30 ps). The scan shift simulation (16 chains, 7,244 flops), the reset
simulation and the Vt share (SLVT 0 of 44,808 cells) passed.

3 Diagnosis
===========

- **Hold.** The three paths go from ``u_csr.reg_read_data`` on clk to
  ``u_axi.s_axi_rdata`` on axi_clk through two RVT gates. The flow read
  +0.9 ps there, 3.2 ps above sign-off's figure, so its 3 ps margin did not
  catch them. The repair now also moves a hold path's launching flop from
  LVT to RVT (about 24 ps more from clock to output at SS) where its setup
  slack exceeds 60 ps, with an 8 ps margin. See section 4.
- **Short.** At the keep-out's north-east corner (155.36, 70.94 um), M3
  of ``_18957_`` runs north from an M4 via at (155.529, 70.908) on the
  first free track east of the keep-out, where ``net7926`` (a branch of
  ``scan_en``) turns from M2 up to M3. R5 kept a marker at the same corner.
  The rows' 1.08 um margin did not change it, since both are routes that
  pass the corner.
- **M7 width.** The PLRU store's stacks span the 1.6 um strap, so their M7
  pads are wider than the 640 nm that the deck allows on M7. The ways'
  two-cut stacks have no marker. The deck ran on 68 of the die's 338
  windows.
- **Clock slew at TT, shift-mode port register and IR hot spot.** Many
  clock buffers stand in two columns just outside the rows' margin around
  the keep-out (x 128.3 and 156.55 um), far from their sinks. The leaf
  buffer of ``gen_way[5].u_way.clk_capture`` that drives the five slow
  clock pins stands at (158.2, 45.6) um, 50 um from its flops at x 107 to
  115 um. The VDD worst node (1.85%) is the
  ``clkbuf_0_gen_way[4].u_way.clk_word`` buffer in the same column. The
  tree builder's log reports ``12 blockages from hard placement blockages
  and placed macros``. A scratch run of the builder on R6's placement
  (same settings, no legalization) put 52 of its 1,681 buffers inside the
  keep-out or the rows' margin, among them
  ``clkbuf_3_2_0_gen_way[5].u_way.clk_capture`` at (141.6, 45.9) um, 30 um
  from its sinks already before legalization moved it 16.5 um further.
  The sinks of that gated tree lie on both sides of the keep-out, and the
  tree's branch points fall inside it. With the rows' margin added as a
  placement blockage, 12 buffers stayed on its edge, and legalization
  still moved 35 buffers more than 5 um (33 without it), so that blockage
  alone is no fix.

4 Repair of hold and a second sign-off (R6b)
============================================

Commit 3bbcb5a adds the hold swaps to the repair. ``make signoff-record``
was run again on R6's routed database; only the repair, the final stage,
the hand-off views and the checks ran again. The repair listed 5 setup
swaps (RVT to LVT) and 8 hold swaps (``u_csr.reg_read_data`` flops from LVT
to RVT), and sign-off gave:

.. code-block:: text

   SIGNOFF OPEN manaus_sf (not signed off): 24 passed; open: routing, drc,
   lvs, clocks; not applicable: frozen, antenna, rebuilt, levels, faults,
   record

============================ ================ ==================
Figure                       R6               R6b
============================ ================ ==================
Setup WNS at SS (func)       +7.9 ps          +7.9 ps
Hold WNS at FF               -2.3 ps (3)      +5.0 ps
Hold WNS at SS               met              +31.7 ps
Setup at TT / FF (func)      met              +196.2 / +277.0 ps
Shift mode setup at SS       met              +7,488 ps
IR drop VDD / VSS            1.85% / 1.27%    1.85% / 1.27%
Power at TT (workload)       111.2 mW         111.2 mW
============================ ================ ==================

Every miss left is on the pending list: the M3 short (routing and LVS),
the 18 M7 width markers, the 5 clock pins over 60 ps at TT, and the
project's clock report in shift mode at SS (34.9 ps against 30 ps). The
figures of R6b are recorded in ``runs/signoff.csv``.

5 What followed
===============

The PLRU store's stacks are now five cuts wide (``flow/pdn.tcl``), which
gives an M7 pad of 488 nm; the scratch analysis on R3's placement reads
1.47% on VDD and 1.53% on VSS for that grid. No run has used it yet. The
short at the keep-out's corner and the clock buffers around the keep-out
need a change to routing or to the tree that no run has tried yet. A
reroute of the two shorted nets on R6's routed database (their wires
removed, the fill taken out, then a detailed route of the whole block at 7
threads) ended its first two iterations at 920 and 893 markers and stopped
in the third on ``DRT-1231``, a pin without an access point on an
untouched net (``u_binv.gen_entry[1].line[9]``), as the trials of record
*E1, trials of a repair on the routed database* did.
Record *K1, keep-out obstructions on the M3 track grid* traces the short
to an M3 track beside the keep-out's east edge that has room for a wire
but not for a via.

.. figure:: r6_final.png
   :width: 100%

   R6 after the final stage: the ways in two rows, the PLRU store at the
   west edge, the keep-out (red) and the M9 straps.
