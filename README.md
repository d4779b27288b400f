<!-- ======================================================================== -->
<!-- README.md   Manaus-SF snoop filter slice                                 -->
<!-- ======================================================================== -->

# Manaus-SF

Manaus-SF is one slice of a server processor's error-isolating snoop filter.
It tracks 4,096 lines of the cores' private L2 caches in 16 ways of 256 sets,
answers the home agent's lookups at one a core cycle, and retires a way whose
error rate crosses a programmed threshold after back-invalidating every line
in it. It is written in SystemVerilog and implemented flat in ASAP7 at
1.067 GHz with 17 SRAM macros, using OpenROAD-flow-scripts.

![Layout of runs R9 and R10: cells (blue stipple), macros (grey), the monitor keep-out (red) and the wires on M2 to M7](runs/r9_final.png)

Release 1.0 is commit 60a138a, the commit of run R12 (record *R12, both
levels from an empty build folder*). R12 is `make signoff-record` from a
clean checkout with an empty build folder, and it built both levels to
GDS. **Both levels give SIGNOFF PASS** on it: the closed design
`manaus_sf`, and the late change's level `manaus_sf_eco` made as an ECO on
that closed database. `signoff run --release` passed on both (29 checks
on `manaus_sf`, 30 on `manaus_sf_eco`), with the locked limits and the
recorded figures compared, and the project's scan shift, reset, clock and
Vt checks pass on both databases. The run was made in four steps on
commits 486a4a0 to 60a138a, since the first two stopped on faults of the
Makefile (a fill step run beside the route, and no rule for the closed
SPEF that the ECO reads) and the third was stopped in the ECO's sign-off.
The closed stages were not run twice. The RTL is frozen at commit 2df606b
and the outline is fixed. The earlier release of the closed level alone
was commit 927f980 (run R10).

The ECO in R12 added 593 cells (44 scan flops), removed 194, resized 198
closed cells and moved 20 (sign-off's counts), and routed 3,175 nets
again. Setup is met by 15.4 ps at SS and hold by 8.7 ps at FF, with 20
SLVT cells. The `[frozen]` check holds outline, pins, pin order and
placement to the closed database, with every changed cell listed from the
change record. The ECO's cells are marked in the picture of the R12 record.

A second part, the 1.2 GHz speed grade `manaus_sf_1g2`, implements release
1.0's function as shipped (the frozen RTL with the late change) from RTL
at 0.833 ns, in the same outline and pins. Its run G5 gives SIGNOFF PASS,
with setup +5.1 ps at SS and hold +4.7 ps at FF.

Release 1.1 is commit c58d2a0, the commit that records run R15 (record *R15,
release 1.1: three levels in one build folder*), which carries the grade
beside release 1.0's two levels. R15 built the three levels in one build
folder of a clean checkout, on commits 61c4765 and 376588f, whose flow
inputs equal release 1.1's: the closed level's stages from R14 (built from
an empty folder, with equal content stamps), the grade from nothing, and
the late change's ECO with the netlist stage's fix of commit bca20be.
**All three levels give SIGNOFF PASS** on it, with `--record` and with
`signoff run --release` (29 checks on `manaus_sf`, 30 on `manaus_sf_eco`
and 30 on `manaus_sf_1g2`), the locked limits and the recorded figures
compared, and the project's scan shift, reset, clock and Vt checks pass on
all three databases. The grade repeated G5's route and GDS. The ECO gives
setup +20.3 ps at SS and hold +8.6 ps at FF. The ECO stopped once, on a
fault of the global router that commit 376588f works round, so the run
took two makes and not one. Section *1.2 GHz grade* below gives the
grade's figures.

Release 1.1 has two faults of the AXI slave in every level (readies still
1 at the first ``axi_clk`` edge after the core domain takes its reset, and
BVALID and RVALID held for three edges after ``axi_rst_n`` falls) and two
in its hand-off sets (an abstract that obstructs M1 to M7 over the monitor
keep-out, and mode SDCs that cannot be read from the hand-off folder).
Commits f655283 to 64d3676 mend them, with bench cases and hand-off checks
that fail on release 1.1. Run R16 (record *R16, the AXI reset mends laid
out on three levels*) built the mended design from an empty folder on
commit 64d3676: **`manaus_sf` gives SIGNOFF PASS** (28 checks, setup
+9.0 ps at SS, hold +2.5 ps at FF in shift) and **`manaus_sf_1g2` gives
SIGNOFF PASS** (29 checks, setup +5.1 ps, hold +5.5 ps), each with
`--record`, new hand-off sets and the project's checks passing. The late
change's ECO on R16's closed database had not finished when this was
written, so **`manaus_sf_eco` is not signed off on the mended design**.
The tables below give release 1.1's figures; R16's are in its record and
in `runs/signoff.csv`.

![Layout of run R16, the closed level with the AXI reset mends](runs/r16_final.png)

## Targets and results

The table gives each target of the specification and the figure measured
on the closed design, with the run that gave it. Run R10 (commit 927f980)
repeated R9b's database and every one of its sign-off figures, and run R12
(commit 60a138a) repeated R10's, power aside (112.0 mW at TT in both). SRAM timing rests on
typical-only views with a 10% derate, so every timing figure is an
estimate. The late change's level is held to the same targets, and the
second table gives what has been measured on it, in run R12 on commit
60a138a unless another run is named.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 0.937 ns (1.067 GHz) at SS | setup +9.4 ps at SS (TNS 0), +197.8 ps at TT, +282.7 ps at FF | run R10, sign-off |
| Hold | SS and FF, 8 ps uncertainty | func: FF +8.4 ps, SS +31.3 ps; shift: FF +5.6 ps | run R10, sign-off |
| Shift mode | 10 ns on both clocks | setup +7,487 ps at SS | run R10, sign-off |
| Lookup rate | 1.067 G lookups/s | 1.067 (1000 lookups per 1000 cycles) | bench `workload`, run R10 |
| Lookup latency | at most 7 cycles | 6 cycles | bench `workload`, run R10 |
| Retirement walk | at most 5,000 cycles | 4,116 cycles for two ways together (`workload`), 4,116 for 9 ways, 4,884 for 15 ways (`retire`) | bench, run R10; 9 and 15 ways at commit 2c4547e |
| Port budgets | 375 / 420 / 470 / 900 ps | met in every mode and corner | run R10, sign-off |
| Port registers | within 30 ps of the mean | func 14.0 ps at SS; shift 34.9 ps at SS, listed without a limit (the budgets are the functional interfaces') | run R10, sign-off and `scripts/clock_report.tcl` |
| axi_clk balance | at clk's mean insertion | 15.9 ps after clk at SS, 10.5 ps at TT | run R10, `scripts/clock_report.tcl` |
| Clock pin slew | at most 60 ps | 35.5 ps at TT, none over | run R10, sign-off |
| Signal slew | 320 ps (Liberty) | 299 ps at SS, none over | run R10, sign-off |
| Outline | 2:1, 52% starting utilization | 259.74 x 129.87 um (33,732 um2), fixed at RTL freeze | run R10 |
| Keep-out | 25 x 25 um, M1 to M7 blocked | placed and checked | floorplan check, run R10 |
| Layers | signals M1 to M7, supply M8 and M9 | met | run R10, sign-off routing |
| SLVT share | at most 25% of cells | 0 of 43,088 | run R10, `scripts/vt_share.py` |
| Static IR drop | at most 2% per rail | VDD 1.47%, VSS 1.53% | run R10, sign-off |
| DRC and LVS | no error beyond a stock block's | no router marker; no deck marker on sign-off's draw and on seeds 2 and 3; LVS clean | run R10, sign-off; seeds 2 and 3 on R9b's database, which R10 repeated |
| Size | about 48,000 cells | 32,366 synthesized, 43,088 placed, 6,390 um2 (56.2% with macros and taps) | run R10 |

| Target | Specification | Late change level (`manaus_sf_eco`) | Source |
|---|---|---|---|
| Function | the change's rules (interface, sections 6.4 and 7) | bench 16 of 16 runs with the 12 cases of the change; lines 100%, branches 99.6%; mutants 30 of 30, 20 of 20 in control; gate-level runs pass | run R12, sign-off |
| UE to retiring | goal at most 4 cycles | 4 cycles (`bench_ue_retire_cycles`) | run R12, sign-off goals |
| Cell count | goal at most 43,950 placed | 43,487 (593 added, 194 removed, 198 resized, 20 moved) | run R12, sign-off goals and frozen |
| Core clock | 0.937 ns at SS | setup +15.4 ps at SS (R11f +16.9) | run R12, sign-off |
| Hold | SS and FF | func and shift +8.7 ps at FF | run R12, sign-off |
| Signal slew and load | 320 ps (Liberty) | 299 ps at SS, none over | run R12, sign-off |
| Clock pin slew | at most 60 ps | 37.8 ps at TT | run R12, sign-off |
| SLVT share | at most 25% of cells | 20 cells (0.05%) | run R12, `scripts/vt_share.py` |
| Static IR drop | at most 2% per rail | VDD 1.47%, VSS 1.53% | run R12, sign-off |
| Outline, pins, placement | unchanged from the closed database | held; frozen passes with the 194 removed and 20 moved cells of the change record listed | run R12, sign-off |
| DRC and LVS | no error beyond a stock block's | no router or deck marker; no open or short | run R12, sign-off |
| Equivalence | patched RTL | pass, and the RTL comparison passes | run R12, sign-off |

## Verification

| Check | Result | Source |
|---|---|---|
| Testbench, 16 runs, RTL and netlists | all pass | run R12, sign-off bench and gatesim |
| Line and branch coverage | 100% of lines, 99.6% of branches | run R12, sign-off coverage |
| Mutants | 30 of 30, 20 of 20 in control logic (R10: 19 of 20) | run R12, sign-off mutants |
| Equivalence, RTL to netlists | pass | run R10, sign-off equiv |
| Clock-domain crossings | pass, with the reset crossings listed | run R10, sign-off crossings |
| Scan shift, 16 chains | all pass, 7,086 flops | run R10, `scripts/scan_shift_sim.py` |
| Four-state reset simulation | no unknown control output | run R10, RTL and netlist |
| Reference model tests | 58 pass, the late change's option included | `python3 -m pytest model` |
| Message protocol model | no error in 1,394,823 states, 61 s | `make model`, 2 threads |
| Pipeline model | no error in 1,719,467 states, 153 s, at a cut-down size | `make model`, 2 threads |
| Floorplan check | 11 of 11, with the late change's region and spares | `scripts/check_floorplan.py`, in CI |

R10's one surviving mutant (`rtl/sf_issue.sv`, the guard that delays a
scrub while the walk holds its set) is caught since commit b443001 by the
case `upper_ways_retire` of the retire run. The walk there finds an
uncorrectable entry, whose scrub must wait for the set, and a lookup that
waits behind the scrub issues at an edge that the guard decides. The table
gives sign-off's mutant check at three draws on commit 06d0967, with the
counts on commit b443001 in parentheses where they differ. The remaining
survivor is listed under open items.

| Draw | All modules | Control logic |
|---|---|---|
| default seed | 30 of 30 | 20 of 20 |
| `--seed 2` | 30 of 30 | 20 of 20 (19) |
| `--seed 3` | 29 of 30 | 20 of 20 (19) |

On commit 06d0967 the closed level covers 100% of lines and of branches
(253 of 253, where commit c993df7 left the saturating arm of
`rtl/sf_err_iso.sv` line 100), and the late change's level catches 30 of
30 and 20 of 20 at the default seed with 100% of lines and of branches.
The case `alloc_fail_saturates` lengthens the retire run from about 54,500
to 229,600 cycles. In sign-off runs made one after the other on a loaded
machine, the twelve runs took 4.7 s of simulation on the closed level
(3.2 s on commit c993df7) and 6.4 s on the late change's level, and the
mutant check at the default seed took 192 s with three threads (154 s on
commit c993df7).

## Late change

The late change (interface, sections 6.4 and 11) makes one uncorrectable
error retire its way at once and records the failing set and way in
UE_CAPTURE. It is kept as RTL and bench patches in `eco/`, which `make`
applies to a copy, and it is signed off as the level `manaus_sf_eco`
(`signoff/manaus_sf_eco.toml`, the same limits). Its function checks pass
in CI: the bench's 16 runs with the 12 cases of the change, 100% of lines
and 99.6% of branches, mutants 30 of 30 and 19 of 20 in control, and the
early run of its constraints (CI on commit 6c084b9). The bench gives
`bench_ue_retire_cycles` = 4, the cycles from the read that finds the
error to the way's acceptance, against the level's goal of at most 4; the
goals check itself runs only in the whole sign-off run.

The physical ECO (`make eco`) runs on the closed database: the patched
netlist's new flops and changed cones are brought in by
`eco/eco_netlist.py`, placed in free sites of the late change region with
every other cell locked (`eco/eco_place.tcl`), sized and buffered on the
closed design's extraction with estimates for the ECO's own nets
(`eco/eco_parasitics.py`, `eco/eco_repair.tcl`), and routed incrementally
(`eco/eco_route.tcl`). Before each route, a scan of the route's input
(`eco/eco_hazards.tcl`) lists the kept nets whose wire ends can stop the
router with DRT-1231, and the route destroys and reroutes them with the
ECO's nets. Two rounds then work on the routed extraction, each
with a route of its own: a sizing round (`eco/eco_size.tcl`, variant
`sized`), and a buffering round (`eco/eco_buffer.tcl`, variant
`buffered`), which puts buffers beside new gates that drive long wires and
judges each one on the extraction with the old net's network moved to the
buffer's output (`eco/eco_spef_buffer.py`). Extraction and
threshold-voltage swaps follow as in the closed flow, then SLVT swaps on
the worst path (`eco/eco_slvt.tcl`), finish and GDS. In run R12 the
netlist stage added 544 cells (44 scan flops), removed 194 dead gates and
reconnected 47 flops. The repair added 34 buffers, sized 34 closed cells,
swapped the threshold voltage of 13 and moved 19 to legal sites. The
sizing round sized 17 cells, swapped the threshold voltage of 146 and the
inputs of 16, and moved 8. The buffering round added 15 buffers, the
post-route repair swapped 5 flops to RVT for hold, and the SLVT round
swapped 20 cells. Each of the three routes converged in its first attempt.
The scan shift simulation passes all 16 chains of the ECO database (7,130
flops), and so do the reset, clock and Vt checks. The ECO's picture, with
its cells in red, is in the run's record.

Release 1.1's ECO (run R15, with the netlist stage's name order of commit
bca20be) took the same netlist, placement and repair figures. Its sizing
round sized 14 cells, swapped the threshold voltage of 149 and the inputs
of 13, and moved 7; the buffering round kept 21 of 34 buffers; the
post-route repair swapped 2 flops to RVT for hold and the SLVT round 37
cells. Sign-off counts 599 cells added, 194 removed, 201 closed cells
resized and 20 moved, and 3,126 nets routed again; setup is met by
20.3 ps at SS and hold by 8.6 ps at FF. Its picture is in record *R15,
release 1.1: three levels in one build folder*.

## 1.2 GHz grade

The grade (plan, section 13; interface, section 12) keeps release 1.0's
cycle timing and its limits, except the clocks (0.833 ns and 1.666 ns),
the port budgets, which keep manaus_sf's share of the period (334.1,
374.1, 418.2 and 801.4 ps), the macro power of the IR drop check and the
lookup rate of 1.2 G/s. `signoff/manaus_sf_1g2.toml` includes the locked
limits, reads the late change's patched RTL and bench, and holds outline,
pins and pin order to manaus_sf's closed database in its `[frozen]` table.
Its flow settings (`flow/config_1g2.mk`, read after `flow/config.mk`) and
build folder (`build/flow_1g2`) are its own, and release 1.0's content
stamps are unchanged by them.

The grade's floorplan is manaus_sf's without the late change region's
fence, which in run G1 packed the error isolation cells into the west zone
and overflowed the global route at its edge, and with a ring of partial
blockage around the keep-out for global placement. Its pins are replayed
from manaus_sf's pin placement. Synthesis and placement use LVT and RVT
cells, and the repairs from the clock tree on may also swap cells on
failing paths to SLVT. No logic was changed and no stage added. Run G5
took the grade to GDS and sign-off (records *G1 to G3, the 1.2 GHz grade
to global routing* and *G4 and G5, the 1.2 GHz grade to sign-off*), and
**`manaus_sf_1g2` gives SIGNOFF PASS** on it (30 checks, the locked limits
and its recorded figures compared). The table gives G5's
sign-off figures (flow of commit e43d79e, signed off on commit 7104a3b
and again after its pending rows were removed), unless another source is
named.

| Target | Specification | Measured on the grade | Source |
|---|---|---|---|
| Core clock | 0.833 ns at SS | setup +5.1 ps at SS (TNS 0), +164.9 ps at TT, +235.3 ps at FF | run G5, sign-off |
| Hold | SS and FF, 8 ps uncertainty | func +5.5 ps at FF, +31.7 ps at SS; shift +4.7 ps at FF | run G5, sign-off |
| Shift mode | 10 ns on both clocks | setup +470.7 ps at SS | run G5, sign-off |
| Lookup rate | 1.2 G lookups/s | 1.2005 (1000 lookups per 1000 cycles) | run G5, sign-off goals |
| Lookup latency, UE to retiring | at most 7; goal at most 4 | 6 cycles; 4 cycles | run G5, sign-off bench and goals |
| Retirement walk | at most 5,000 cycles | 4,116 for two ways (`workload`), 4,116 for 9 ways, 4,884 for 15 ways (`retire`) | sign-off bench at 0.833 ns, commit 436e63c; bench and gate simulation pass in G5 |
| Port budgets | at least 40.1%, 44.9%, 50.2%, 48.1% of the period | 334.1, 374.1, 418.2 and 801.4 ps, met in every mode and corner | run G5, sign-off |
| Port registers | within 30 ps of the mean | 26.3 ps at SS | run G5, `scripts/clock_report.tcl` |
| axi_clk balance | at clk's mean insertion | 2.6 ps after clk at SS | run G5, `scripts/clock_report.tcl` |
| Clock pin slew | at most 60 ps | 38.5 ps at TT | run G5, sign-off |
| SLVT share | at most 25% of cells | 869 of 43,755 (1.99%) | run G5, `scripts/vt_share.py` |
| Static IR drop | at most 2% per rail, 2.82 and 1.69 mW macros | VDD 1.65%, VSS 1.72% | run G5, sign-off |
| Outline, pins, pin order | manaus_sf's | 0 changes against R14's closed database | run G5, sign-off frozen |
| DRC and LVS | no error beyond a stock block's | no router or deck marker (sign-off's draw, and seeds 2 and 3 in R15); LVS clean | run G5, sign-off; R15 |
| Function | bench unchanged, mutants and coverage as release 1.0 | bench and gate simulation pass; lines and branches 100%; mutants 100%, control 100% | run G5, sign-off |
| Size | about 48,000 cells | 32,304 synthesized, 43,755 placed, 6,440 um2 (56.3%); power 122.5 mW at TT | run G5, sign-off |

The scan shift simulation passes all 16 chains of G5's database (7,130
flops), and so do the reset simulations.

Run R15 (record *R15, release 1.1: three levels in one build folder*)
built the grade from nothing in the release build folder on commit
61c4765. Every stage to the clock tree gave G5's database byte for byte,
the detailed route went through G5's marker counts, and the GDS equals
G5's in every record but its dates. Sign-off with `--record` wrote G5's
figures again, so every figure in the table is R15's as well, and
**`signoff run --release` gives SIGNOFF PASS** on R15's grade (30 checks,
the locked limits and the recorded figures compared), as it does on G5's
from a checkout of 61c4765. The grade's hand-off set (`build/handoff_1g2`)
was written by R15.

Release 1.1 is commit c58d2a0, which records R15. In R15 the late change's level
stopped in its sizing round's route on a fault of the global router
(GRT-0228: an edge's usage counter taken below zero). Commit 376588f
routes again in a seeded net order on that fault only, and a second make
(`make signoff-eco SIGNOFF_ARGS=--record JOBS=8`) ran the ECO again from
its first route, which gave the same database byte for byte, to SIGNOFF
PASS with exit status 0. The ECO's figures are in the record.

Wall times of each level, at the thread counts that its stages pin, on
this machine (15 cores, 47 GB):

| Level | Stages | Threads | Wall time | Run |
|---|---|---|---|---|
| manaus_sf | synthesis to global route | 8 | 26 min | R14 |
| manaus_sf | detailed route | 8 | 1 h 36 min | R14 |
| manaus_sf | repair, GDS, views, sign-off, hand-off, checks | 8 | 26 min | R14 |
| manaus_sf | sign-off, hand-off and checks alone | 8 (`JOBS`) | 22 min | R15 |
| manaus_sf_eco | patched synthesis, netlist stage, placement, repair | 12 | 3 min | R15 |
| manaus_sf_eco | first route (hazard scan, global and detailed route) | 12 | 1 h 2 min | R15 |
| manaus_sf_eco | sizing round and its route | 12 | 51 min | R15 |
| manaus_sf_eco | buffering round and its route | 12 | 45 min | R15 |
| manaus_sf_eco | post-route repair, SLVT round, GDS, views | 12 | 5 min | R15 |
| manaus_sf_eco | sign-off, hand-off and checks | 8 (`JOBS`) | 17 min | R15 |
| manaus_sf_1g2 | synthesis to global route | 7 | 22 min | R15 |
| manaus_sf_1g2 | detailed route | 14 | 54 min | R15 |
| manaus_sf_1g2 | repair, GDS, views, sign-off, hand-off, checks | 7, `JOBS` 8 | 21 min | R15 |

Each detailed route takes 21 to 25 GB, so no two run side by side, and a
whole `make signoff` from an empty folder takes about 6 hours 45 minutes
(the sum of the rows of R14 for the closed level and of R15 for the
others): the closed level, then the ECO, then the grade's route, with the
grade's stages to global routing beside the others. That is more than a
session on this machine; a make that is stopped resumes from the stamps.

![Layout of run G5, the 1.2 GHz grade: cells, macros, the keep-out and the wires on M2 to M7](runs/g5_final.png)

## Open items

- The late change's ECO on R16's closed database (R16E) was in its sizing
  round's route when R16 was recorded. Its sign-off, hand-off set and
  checks, `signoff run --release` on all three levels, and README tables
  of R16's figures are still to come. Until then the late change's level
  is not signed off on the mended design.
- Run R12 gave both levels in four steps, not in one uninterrupted
  `make`. Run R13, one `make signoff-record JOBS=8` from an empty build
  folder on commit c993df7, and run R14, `make signoff-closed JOBS=8` on
  commit f03a85f on a new machine, rebuilt the closed level exactly (route
  markers 15,334 to 0 and every sign-off figure of R12; SIGNOFF PASS). The
  closed level took 26 minutes to the global route, 1 hour 36 minutes of
  detailed routing at 8 threads, and 26 minutes from the route's end
  through GDS, views, sign-off and checks in R14 (2 hours 28 minutes in
  all, beside other runs).
  R13's ECO route laid other wires than R12's. Record *R14, the closed
  level rebuilt and the ECO route's input* finds the cause: the netlist
  stage destroyed dead nets in the order of a Python set, which changes
  from run to run, so the repair's new nets took other slots in the
  database and the router met the nets in another order. Two builds of the
  route's input were 785,968 bytes apart with the same design, and two
  builds with the fix (commit bca20be) are byte-identical. Release 1.0's
  ECO database (commit 60a138a) therefore cannot be rebuilt bit for bit,
  and each rebuild of that level is signed off on its own. In run R15 the
  ECO with the fix was built twice from the same placed and repaired
  database (steps 1 and 2 of record *R15, release 1.1: three levels in one
  build folder*), and its first route gave the same database byte for
  byte. Its sizing round's route stopped on a fault of the global router
  (GRT-0228) that the route script now works round (commit 376588f), and
  the rebuilt ECO gives SIGNOFF PASS with setup +20.3 ps at SS and hold
  +8.6 ps at FF (R12: +15.4 and +8.7 ps). No single `make` has yet gone
  from an empty build folder through all three levels to exit status 0:
  R15 took the closed stages from R14 and a second make for the ECO.
- The ECO's estimates on the routed database missed the routed result by
  31 ps (the sizing round, R11d) and 10 ps (the buffering round, R11e),
  and by 44 ps and 6.8 ps in R12's two rounds (+18.6 ps estimated,
  -25.4 ps routed; +9.4 ps estimated, +2.6 ps routed). Record *E5, the
  sizing round's estimate against its route* splits R12's 44 ps: 15 ps
  from pin swaps, whose nets keep the first route's wire to the old pin,
  and 28 ps from the new routes of the nets at the sized and swapped cells,
  which the second global route put on lower layers. Timing the listed
  nets from that global route gives -19.8 ps. No ECO script was changed
  for it, and the buffering round's miss was not split. In R15 the sizing
  round missed by 48.6 ps again (+19.5 ps estimated, -29.1 ps routed) and
  the buffering round's estimate (-4.7 ps) was within 0.8 ps of its route;
  the post-route repair and the SLVT round closed the level. The SLVT round
  keeps every wire, so its estimate is the extraction's.
- The ECO route stopped on DRT-1231 at `u_issue.tag_e4[27]$_DFF_P_/SE`,
  a pin that the ECO does not touch, in the third iteration of the first
  attempt of R11a and R11b. Since commit a76fdbb that pin's net is routed
  from the start, and every later route converged in its first attempt.
  Record *D1, DRT-1231 at a kept scan-enable wire* traces the cause to a
  closed M2 wire split on a worker boundary of the router's third
  iteration, and finds the same hazard at three more pins of the closed
  database. Since commit 2e43d1d each of the three ECO routes runs that
  scan on its own input first (`eco/eco_hazards.tcl`,
  `scripts/drt1231/scan_hazards.py`), reroutes every net that it lists,
  and records them with the reason `hazard` in `eco_rerouted.txt`. A scan
  that cannot run stops the stage.
  On R12's first-route input it lists `net6376`, `net7162`, `net6271` and
  `net4509`. Record *D2, hazard scan before each ECO route* shows that the
  cut-down case at `entry_data[63]/SI` then passes the third iteration
  without DRT-1231. In run R15 the first full ECO route with the scan
  (the same four nets listed) converged in its first attempt (5,533;
  1,833; 1,671; 125; 22; 9; 3; 3; 0 markers, against R12's 5,570 to 0
  without the scan) in 58 minutes of detailed routing at 12 threads, and
  the sizing round's scan listed one net (`net4509`), and R15's ECO gives
  SIGNOFF PASS. The scan step adds its
  own pin access to each route (about 3 minutes at 12 threads, estimated
  from R12's route logs). Release 1.0 (commit 60a138a) and run R12 route
  without the scan.
- One mutant of sign-off's draws at seeds 2 and 3 survives on the closed
  design, at seed 3: `rtl/sf_issue.sv` line 283, `head_go` stuck at 1 in
  `tree_read`, which reads the replacement store whenever an allocate waits
  at the queue head. By a reading of the RTL and the bench's macro model,
  it cannot be seen at the ports. The store's read data
  is taken only by the register `tree_e2` of `sf_plru`, at the edge after an
  allocate issues, and the read at that issue edge is enabled in both
  designs at the same address (`head_set[7:2]`). A read does not write the
  bench's model of the macro, so the extra reads change only the macro's
  read pins and its output in cycles that nothing samples. This rests on
  reading the RTL and that model. No proof was run, and sign-off's check
  leaves it a survivor. The two other survivors are caught since commit
  7bdb439, as sign-off's draws at seeds 2 and 3 on commit 06d0967 show. The
  saturation of ALLOC_FAIL (`rtl/sf_err_iso.sv` line 100, seed 2) is caught
  by the case `alloc_fail_saturates` of the retire run, whose 65,551 failed
  allocates take about 175,000 cycles. No port sequence counts faster,
  because each failed allocate takes a read and a write slot of the tag
  array, and the uncorrectable entry that leaves its set without a candidate
  is found and scrubbed again and again, two more slots each time. The CSR
  handshake that performs a request again one clk cycle later
  (`rtl/sf_csr.sv` line 98, seed 3) is caught by the case
  `error_log_clear_beside_error` of the axi run. A clear of ERR_LOG bit 31
  meets a counted error at 24 offsets, and where the error is taken in the
  clear's own cycle, the second perform clears bit 31 again and leaves the
  error's set and way, which one clear cannot give. The interface now
  states the outcome of an error counted in the clear's cycle (taken as a
  first error, as the RTL does), and the case accepts only that outcome or
  the error counted before the clear.
- Sign-off's draw at seed 3 on release 1.1's grade (R15) leaves two
  mutants of 30 alive (control 100%; seed 2: 30 of 30, and no deck marker
  at either seed): the closed design's known `head_go` survivor above,
  and `rtl/sf_secded_dec.sv` line 51 of the late change's RTL,
  `syndrome[5]` stuck at 1 in the column compare of way 1's decoder
  (`data_error`). The second was not analysed and has no case yet: the
  bench is locked for the grade's job.
- In the model that sign-off's mutant check simulates, `rst_n` falling in
  the low phase of `clk` did not clear the reset synchronizer's second
  stage at once, so the case `transfers_across_core_reset` drops `rst_n` a
  quarter period after a rising edge. The cause in that model is not
  traced. The run `reset_both` draws the phase of each core reset at
  random and passes on the RTL and in gate simulation.
- The pipeline model no longer reaches the case of review row P3 (status
  taken at compare), which rests on its bench case alone (*Manaus-SF model
  checking*).
- The flow's repair on the routed database swaps cells between RVT and LVT
  only, which moves no wire. A slew or hold miss on a cell without such a
  twin has no repair after routing (record *E1, trials of a repair on the
  routed database*).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking testbench and its macro models |
| `model/` | the Python reference model and its tests; `model/murphi/` the protocol models |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC |
| `flow/` | ORFS configuration, floorplan generator, scan, grid, clock tree, routing repair and check hooks |
| `scripts/` | floorplan check, scan shift and reset simulations, clock report, worst paths, Vt share, layout pictures, tool installation |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification (`plan.rst`), interface, integration notes, design review, model checking |
| `eco/` | the late change: RTL and bench patches, the ECO's netlist, placement, repair, sizing, buffering, hazard scan and route scripts, the frozen exceptions' printer, and their make targets |
| `runs/` | run table, run records and the recorded sign-off figures |
| `tests/cases/` | the trace that the reference model writes for the testbench |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys
(with `read_slang`), OpenROAD, Icarus Verilog, Verilator, KLayout and
Python 3 with pytest. `make model` also needs the Debian package rumur.
`scripts/install_tools.sh` installs what can be installed and fails on what
is missing.

## Commands

The test command, which CI runs through `.ci/run`:

    make test

It runs the model tests, `signoff run signoff/manaus_sf.toml --only
lock,design,bench,coverage,mutants`, synthesis, floorplan and placement with
their checks, a run of the floorplan check on bad inputs that must fail,
`signoff run --early` on the placed database, the scan shift simulation of
the placed design, the four-state reset simulation, and both simulations on
bad inputs that must fail. For the late change it builds the patched RTL
and bench under `build/eco`, runs `signoff run signoff/manaus_sf_eco.toml
--only lock,design,bench,coverage,mutants` on them, synthesizes the patched
RTL and runs `signoff run signoff/manaus_sf_eco.toml --early` on its
netlist after the floorplan's scan swap. On the bare synthesized netlist no
flop has a scan input yet, and the functional mode's two exceptions on
`scan_in` and `scan_out` would match no path. For the 1.2 GHz grade it
runs `signoff run signoff/manaus_sf_1g2.toml --only lock,design`, and
`--early` on the grade's own synthesized netlist after its floorplan's
scan swap. The checks run three at a time. From a clean checkout with an
empty HOME, `.ci/run` took 15 minutes on commit 3545cf5, beside a
closed-level route at 8 threads and a grade build at 7, and 9.5 minutes on
commit fe7e4fd, beside the grade's tree and global route.

    make signoff

rebuilds every level from an empty build folder: the closed design from
synthesis to GDS, and the late change as an ECO on that database (`make
eco`: patched synthesis, netlist stage, placement, repair, route, the
sizing and buffering rounds with their routes, extraction and repair,
GDS). Once the closed database is built, the two levels go on side by side
(`make -k -j2 signoff-closed signoff-eco`). The 1.2 GHz grade follows
alone (`make signoff-1g2`): its flow to GDS in `build/flow_1g2`, its
hand-off set in `build/handoff_1g2`, `signoff run` on
`signoff/manaus_sf_1g2.toml` with the closed database as the frozen
reference, and the scan shift, reset, clock, Vt and worst-path checks on
its database. Every stage of every level is held by a content stamp of its
scripts and settings, so a `make` that was stopped, or a checkout laid
anew over the same build folder, resumes at the first stage whose inputs
changed. An ECO route that ends its
iterations with markers keeps its database (`eco_4_partial.odb`) and fails;
the next `make` routes again from the placed database. An ECO global
route that stops on the router's usage-counter fault (GRT-0228 or
GRT-0229) is run again at once in a seeded net order (record *R15,
release 1.1: three levels in one build folder*). It writes the layout, timing and netlist views of each,
runs `signoff run` on `signoff/manaus_sf.toml` and
`signoff/manaus_sf_eco.toml`, and completes the hand-off sets in
`build/handoff` and `build/handoff_eco` (GDS, LEF, Liberty at SS, TT and
FF, netlist, SPEF at each corner, the SDC of each mode, the sign-off
report, and for the ECO its change record). Then it runs the project's own
checks on both databases: `scan-sim`, `reset-sim`, `clock-report`,
`vt-share`, their bad-input cases, the bad inputs of the netlist stage
and of the route's hazard scan (`check-fails-eco-netlist`,
`check-fails-eco-hazards`), and `worst-paths`, the five worst setup paths
at SS and hold paths at FF with their floorplan zones. It takes several
hours and runs outside CI. `make signoff-record` does the same and renews
`runs/signoff.csv`. `make picture-final` and `make picture-eco` draw the
routed databases (cells, macros, keep-out and the wires on M2 to M7, the
ECO's added cells in red). `make model` runs the Murphi models, also
outside CI.

The grade's stages run alone with `make synth-1g2`, `floorplan-1g2`,
`place-1g2`, `check-floorplan-1g2`, `cts-1g2`, `grt-1g2`, `route-1g2`,
`final-1g2` and `gds-1g2`. `make path-classes-1g2 PATHS_STAGE=3_place`
lists a stage's setup endpoints at SS by path class (scrub to tracker, read
side, stage I, select and response, core ports, AXI ports, clk to axi_clk)
with the ten worst and their floorplan zones, and `PATHS_REPAIR=1` first
tries the flow's setup repair on the database in memory.
