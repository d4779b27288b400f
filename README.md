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

![Routed layout of run R6](runs/r6_final.png)

The design is **not signed off**. The latest whole sign-off run (run R6b:
`make signoff` from an empty build folder to the routed database in run R6,
then the repair stage of commit 3bbcb5a and sign-off again) gave SIGNOFF
OPEN with 24 checks passed. Setup and hold are met in both modes at every
corner, and the static IR drop is under 2%. The four open checks stand in
`signoff/pending` with their figures: one M3 short at the keep-out's
north-east corner (routing and LVS), 18 M7 width markers in the PLRU
store's supply stacks, and five clock pins over 60 ps at TT. The project's
clock report also misses in shift mode at SS. The RTL is frozen at commit
2df606b, after the walk change of review finding L2 (2c4547e), and the outline
is fixed.

## Targets and results

The table gives each target of the specification and the figure measured,
with the run that gave it. SRAM timing rests on typical-only views with a
10% derate, so every timing figure is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 0.937 ns (1.067 GHz) at SS | setup +7.9 ps at SS, +196.2 ps at TT, +277.0 ps at FF | run R6b, sign-off |
| Hold | SS and FF, 8 ps uncertainty | SS +31.7 ps, FF +5.0 ps | run R6b, sign-off |
| Shift mode | 10 ns on both clocks | setup +7,488 ps at SS, hold as in func | run R6b, sign-off |
| Lookup rate | 1.067 G lookups/s | 1.067 (1000 lookups per 1000 cycles) | run R6b, bench `workload` |
| Lookup latency | at most 7 cycles | 6 cycles | run R6b, bench `workload` |
| Retirement walk | at most 5,000 cycles | 4,116 cycles for two ways together (`workload`), 4,116 for 9 ways, 4,884 for 15 ways (`retire`) | bench on commit 2c4547e |
| Port budgets | 375 / 420 / 470 / 900 ps | met; port skew 20.1 ps (func, SS) | run R6b, sign-off |
| Port registers | within 30 ps of the mean | func 20.1 ps at SS; shift 34.9 ps at SS, listed without a limit (the budgets are the functional interfaces') | run R6b, `scripts/clock_report.tcl` |
| axi_clk balance | at clk's mean insertion | 28.1 ps after clk at SS | run R6b, `scripts/clock_report.tcl` |
| Clock pin slew | at most 60 ps | 64.5 ps at TT, 5 pins over (miss) | run R6b, sign-off |
| Outline | 2:1, 52% starting utilization | 259.74 x 129.87 um (33,732 um2), fixed at RTL freeze | run R6b |
| Keep-out | 25 x 25 um, M1 to M7 blocked | placed and checked | floorplan check, run R6b |
| Layers | signals M1 to M7, supply M8 and M9 | met | run R6b, sign-off routing |
| SLVT share | at most 25% of cells | 0 of 44,808 | run R6b, `scripts/vt_share.py` |
| Static IR drop | at most 2% per rail | VDD 1.85%, VSS 1.27% | run R6b, sign-off |
| DRC and LVS | no error beyond a stock block's | one M3 short (router, LVS); 18 M7 width markers in the PLRU store's stacks (miss) | run R6b, sign-off |
| Size | about 48,000 cells | 33,062 synthesized, 44,808 placed | run R6b |

## Verification

| Check | Result | Source |
|---|---|---|
| Testbench, 12 runs, RTL and netlists | all pass | run R6b, sign-off bench and gatesim |
| Line and branch coverage | 100% of lines, 99.6% of branches | sign-off coverage on commit 2c4547e |
| Mutants | 30 of 30, 19 of 20 in control logic | sign-off mutants on commit 2c4547e |
| Equivalence, RTL to netlists | pass | run R6b, sign-off equiv |
| Clock-domain crossings | pass, with the reset crossings listed | sign-off crossings on run R6b |
| Scan shift, 16 chains | all pass, 7,244 flops | run R6b, `scripts/scan_shift_sim.py` |
| Four-state reset simulation | no unknown control output | run R6b, `scripts/reset_sim.py` on RTL and netlist |
| Reference model tests | 44 pass | `python3 -m pytest model` |
| Message protocol model | no error in 1,394,823 states, 61 s | `make model`, 2 threads |
| Pipeline model | no error in 1,719,467 states, 153 s, at a cut-down size | `make model`, 2 threads |
| Floorplan check | 9 of 9 | `scripts/check_floorplan.py`, in CI |

The one surviving mutant (`rtl/sf_issue.sv`, the guard that delays a scrub
while the walk holds its set) changes no port behaviour that the
specification fixes: the set hold already orders the walk's next read
behind the scrub's write. It is listed here as a known survivor.

## Open items

- One M3 short between `_18957_` and `net7926` at the keep-out's
  north-east corner, which the router kept from its 8th iteration to its
  40th and last (run R6). R5 kept a marker at the same corner. Stopping
  the rows 1.08 um short of the keep-out did not remove it.
- 18 M7 width markers (M7.W.2) in the PLRU store's supply stacks, which
  were as wide as the strap. The stacks are now five cuts wide
  (`flow/pdn.tcl`); no run has used that grid yet.
- Five clock pins of `gen_way[5].u_way.clk_capture` over 60 ps at TT, and
  the shift-mode port register `gen_way[7].u_way.data_e2[23]` 34.9 ps ahead
  of the clk mean at SS (limit 30 ps). Many clock buffers stand in two
  columns just outside the keep-out's row margin, far from their sinks;
  the VDD worst node (1.85%) is one of them (record *R6, first make
  signoff run to a verdict*). The tree stage now clones each clock gate
  whose registers lie on two sides of the keep-out, and buffers the clk
  pin; at the tree stage on R7's placement no clock pin is then over 60 ps
  at TT, and one buffer input is at 62.2 ps at SS (record *C3, clock gates
  split at the keep-out*). No run has yet taken this through sign-off.
- The flow's repair on the routed database swaps cells between RVT and LVT
  only, which moves no wire: LVT on setup paths, and RVT for the launching
  flop or an LVT gate of a hold path whose setup slack allows it (records
  *E2, threshold-voltage swaps on R3's routed database* and *R6, first make
  signoff run to a verdict*). Slew misses and hold misses without such a
  cell have no repair after routing, since they need new cells and routes;
  a trial of that stopped on a pin without an access point (`DRT-1231`,
  record *E1, trials of a repair on the routed database*).
- The edge at which a way retires is now stated in the interface
  specification (section 6.3), taken from the RTL; the bench observes
  retirement through register polls, not at that edge.
- The late change (one uncorrectable error retires its way at once, and a
  capture register) has not been started.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking testbench and its macro models |
| `model/` | the Python reference model and its tests; `model/murphi/` the protocol models |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC |
| `flow/` | ORFS configuration, floorplan generator, scan, grid, clock tree, routing repair and check hooks |
| `scripts/` | floorplan check, scan shift and reset simulations, clock report, Vt share, layout picture, tool installation |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification (`plan.rst`), interface, design review, model checking |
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
their checks, a run of the floorplan check on a bad input that must fail,
`signoff run --early` on the placed database, the scan shift simulation of
the placed design, the four-state reset simulation, and both simulations on
bad inputs that must fail.

    make signoff

rebuilds the level from synthesis to GDS and the hand-off views in
`build/handoff` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC),
then runs `signoff run signoff/manaus_sf.toml` and the project's own checks
(`scan-sim`, `reset-sim`, `clock-report`, `vt-share` and their bad-input
cases). It takes a few hours and runs outside CI. `make signoff-record`
does the same and renews `runs/signoff.csv`. `make model` runs the Murphi
models, also outside CI.
