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

![Placement of run P3](runs/p3_place.png)

The design is **not signed off**. It has been taken through placement; the
clock tree, routing, GDS and a whole sign-off run have not been made yet.

## Targets and results

The table gives each target of the specification and the figure measured so
far, with the run that gave it. Timing figures are from placement with ideal
clocks and rest on typical-only SRAM views, so they are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 0.937 ns (1.067 GHz) | WNS -24.5 ps, TNS -34.5 ps at SS | run P3 (placement) |
| Hold | at SS and FF, 8 ps uncertainty | +13.5 ps | run P3 (placement) |
| Lookup rate | 1.067 G lookups/s | 1000 lookups per 1000 cycles | bench `workload`, commit be8b8db |
| Lookup latency | at most 7 cycles | 6 cycles | bench `workload`, commit be8b8db |
| Retirement walk | at most 5,000 cycles | 4,116 cycles, two ways together | bench `workload`, commit be8b8db |
| Outline | 2:1, 52% starting utilization | 259.74 x 129.87 um, 52.0% | run P3 (floorplan) |
| SLVT share | at most 25% of cells | 0% (no SLVT cell placed) | run P3 (placement) |
| Port budgets | 375 / 420 / 470 / 900 ps | constrained; met at placement | run P3, `signoff --early` |
| Static IR drop | at most 2% per rail | not measured | |
| Size | about 48,000 cells | 32,836 synthesized cells | run P3 (synthesis) |

The synthesized design is smaller than the planned 48,000 cells with the
queue at its largest depth (24). The outline is sized from the real
netlist, and no logic was added to reach the planned size.

## Verification

| Check | Result | Source |
|---|---|---|
| Testbench, 12 runs | all pass | `signoff run --only bench`, commit be8b8db |
| Line and branch coverage | 100% of lines, 99.6% of branches | `signoff run --only coverage` |
| Mutants | 30 of 30, 19 of 20 in control logic | `signoff run --only mutants` |
| Reference model tests | 40 pass | `python3 -m pytest model` |
| Early sign-off on the placed database | lock, placement, constrained, exceptions, sdc pass | `signoff run --early` |
| Floorplan check | 9 of 9 | `scripts/check_floorplan.py` on run P3 |
| Message protocol model | no error in 1,394,823 states, 54 s | `make model` |
| Pipeline model | no error in 1,408,921 states, 93 s, at a cut-down size | `make model` |

The one surviving mutant (`rtl/sf_issue.sv`, the guard that delays a scrub
while the walk holds its set) changes no port behaviour that the
specification fixes: the set hold already orders the walk's next read
behind the scrub's write. It is listed here as a known survivor.

## Open items

- Clock tree, routing, fill, GDS, hand-off views and the whole `signoff run`
  have not been run, so gate-level simulation, equivalence, crossings,
  routing, power, IR drop, DRC and LVS are not yet judged.
- Stage R (SRAM read and SEC-DED decode) misses by 24.5 ps at placement,
  because the way logic of the eastern ways is placed in the spine and not
  in its channel (run record P3).
- The Murphi models found seven counterexamples (*Manaus-SF model
  checking*). Their proposed rules are modelled but not yet written into the
  interface specification or checked against the RTL and testbench. At the
  size that runs in five minutes the pipeline model does not reach the
  start-set case (C1) or the walk starved by an allocate (C4).
- Scan chains are stitched by the flow but not yet flushed by a shift
  simulation, and the four-state reset simulation is not yet written.
- Started from a random state (Verilator's `+verilator+rand+reset+2`), the
  RTL's one-hot hit assertion in `sf_select` fires before the reset has
  acted, and the Yosys-read design shows `req_ready` at 1 on the fourth edge
  of a core reset. Gate-level simulation from random starts may show the
  same; neither has been analysed yet.
- The M8 straps run over the macros only; the rows are fed from the M9
  straps through via stacks.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking testbench and its macro models |
| `model/` | the Python reference model and its tests; `model/murphi/` the protocol models |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC |
| `flow/` | ORFS configuration, floorplan generator, scan, grid and check hooks |
| `scripts/` | floorplan check, layout picture, tool installation |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification (`plan.rst`), interface, design review, model checking |
| `runs/` | run table and run records |
| `tests/cases/` | the trace that the reference model writes for the testbench |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys
(with `read_slang`), OpenROAD, Verilator, KLayout and Python 3 with pytest.
`make model` also needs the Debian package rumur. `scripts/install_tools.sh`
installs what can be installed and fails on what is missing.

## Commands

The test command, which CI runs through `.ci/run`:

    make test

It runs the model tests, `signoff run signoff/manaus_sf.toml --only
lock,design,bench,coverage,mutants`, synthesis, floorplan and placement with
their checks, a run of the floorplan check on a bad input that must fail, and
`signoff run --early` on the placed database. `make model` runs the Murphi
models, outside CI.
