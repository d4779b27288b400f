.. ============================================================================
.. design_review.rst   Faults found in the plan and their cover
.. ============================================================================

=========================
Manaus-SF design review
=========================

1 Scope
=======

The plan was read against the requirements, with concrete cases worked
through it step by step: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans and the
design's own hazards. Each row below is a fault shown by such a case, the
fix that the plan or the specification took, and the test or run that
covers it. A row
is closed only when its test exists and passes, and its status then names
the run that showed it.

2 First review
==============

The first review found the following faults.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 20 10

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R1
     - serious
     - A back-invalidate of line X to cluster 1 is outstanding. Cluster 2 allocates X into another way, and a lookup of X is answered with the tracker's vector alone, so cluster 2 is reported absent.
     - Answer pending with the OR of the hit's vector and every matching tracker entry's vector (rule 5).
     - bench run pending, victim and walk paths; inclusion in the message model
     - closed, bench pending (be8b8db) and message model inclusion
   * - R2
     - serious
     - A double-bit upset corrupts the entry of line Z held by cluster 3. The way retires, the walk cannot address the entry, and Z is reported absent.
     - Never choose an uncorrectable entry as victim, poison its set, and answer error with every cluster present (rule 6).
     - bench run errors; pipeline model
     - closed, bench errors (be8b8db) and pipeline model poison check
   * - R3
     - serious
     - One flipped bit in a long-held entry is corrected on every read and never written back, so every lookup adds 1 and a healthy way retires after about 8,200 cycles.
     - Scrub through a one-entry register and count an error when the register takes it (rule 7).
     - bench run errors, a transient error read many times and a stuck bit
     - closed, bench errors (be8b8db)
   * - R4
     - serious
     - Two ways cross in one cycle and are walked one after the other; the second retires about 8,200 cycles after its crossing.
     - One shared walk serves every retiring way.
     - bench run workload, retire_walk_cycles with two ways crossing together
     - closed, 4,116 cycles in bench workload (be8b8db)
   * - R5
     - serious
     - With 14 ways retired, ways 14 and 15 cross together and both leave victim selection; an allocate that misses has no victim.
     - Accept crossings in way order while one way stays in service; an allocate with no candidate answers allocate-failed and poisons the set.
     - bench run retire
     - closed, bench retire (be8b8db)
   * - R6
     - serious
     - rst_n alone clears the tracker and credit counter with ten back-invalidates outstanding; credits and completions that arrive later overrun the counter or free reused entries.
     - The mesh stop is reset by rst_n; the credit count starts at 8 and saturates; a completion for a free entry is dropped and logged.
     - bench run reset_core, with a stray completion and a stray credit
     - closed, bench reset_core (be8b8db)
   * - R7
     - minor
     - A back-invalidate needs the victim's 38-bit tag, which never reaches the tracker.
     - Shared tag return path, selected one-hot at E4 and registered at E5.
     - bench checks the line address of every back-invalidate
     - closed, bench basic (be8b8db)
   * - R8
     - minor
     - On a 262 x 131 um core a channel mouth lies under the keep-out, and 14 um channels fill to 66% before hold buffers.
     - Channels of at least 18 um; macro backs meet under the keep-out; an east strip for spares and hold buffers.
     - floorplan check in CI; channel density in the placement run record
     - closed, 20.9 um channels, check 9 of 9 (run P3)
   * - R9
     - minor
     - The core was sized for 43,500 cells and gives 54% utilization at 48,000.
     - Size the core from 48,000 cells and re-derive it from the first synthesis.
     - utilization at the first floorplan
     - closed, 52.0% (run P3)

3 Second review
===============

A second reading of the plan found the following cases. Each was settled in
the interface specification before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 20 10

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - C1
     - serious
     - Way 9 is accepted while the walk read of set 40 for way 3 alone is in flight. Set 40 of way 9 counts as walked but was never read, and its line is never back-invalidated.
     - A way's start set is the first set whose walk read includes it; the set's pending ways are latched when its first walk read issues.
     - bench run walk_join; pipeline model
     - bench passes (be8b8db); pipeline model passes but does not reach this case
   * - C2
     - serious
     - Cores 0 and 1 of cluster 0 both hold X. Core 0 evicts X and the release clears the cluster's bit while core 1 keeps X.
     - A release states that no L2 of the cluster holds the line, and is sent only then (interface 3.1).
     - message model with two L2 caches a cluster
     - closed, message model with two L2 caches a cluster
   * - C3
     - serious
     - axi_rst_n falls just before an edge. The asynchronous synchronizer output reaches synchronous reset inputs inside their setup window, some flops clear and the write strobe does not, and the core writes a wrong register.
     - Each synchronizer is followed by two plain flops whose output is the only reset used, so assertion reaches the whole domain on one edge.
     - bench runs reset_axi and reset_both
     - closed, bench reset_axi and reset_both (be8b8db)
   * - C4
     - serious
     - A stream of allocates takes every tracker entry freed by a completion, so the walk never gets one; nine retiring ways on eight credits never progress.
     - A due walk read gets freed entries and credits before allocates. Since L2 the walk's waiting entries take them first.
     - bench run walk_join; pipeline model
     - bench passes (be8b8db); pipeline model passes but does not reach this case
   * - C5
     - serious
     - An uncorrectable entry is never repaired and nothing marks it as counted, so three lookups of its set retire a healthy way.
     - The scrub writes the invalid codeword over an uncorrectable entry, and every error is counted when the scrub register takes it.
     - bench run errors
     - closed, bench errors (be8b8db)
   * - C6
     - serious
     - A walk read of ways 3 and 9 finds two valid entries, but one tag return path serves one tag a cycle and the next read overwrites both channels.
     - Walked entries are held in their channels and returned one a cycle. Since L2 they wait there for a free return cycle, tracker entry and credit.
     - bench runs walk_join and workload
     - closed, bench walk_join and workload (be8b8db)

4 Review of the late change
===========================

The late change (plan, section 11) was read against the requirements, the
specification and the built design's RTL, and each row's case was worked
through the RTL cycle by cycle before the fix was taken. L2 is a fault of
the closed design that the change makes easy to reach, so it is fixed
before the design closes. The other rows belong to the late change.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 20 10

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - L1
     - serious
     - A stuck correctable bit in way 2 and a double-bit upset in way 5 share set 0x21. The scrub register always takes way 2, so a trigger on the scrub register never retires way 5.
     - The trigger is a registered vector of the uncorrectable errors found by any read at E4 in ways in service, independent of the scrub register (interface, section 6.4).
     - ECO level bench run errors, cases ue_beside_stuck_correctable, ue_scrub_busy and ue_found_by_scrub; each fails on the frozen RTL
     - closed, ECO level bench run errors (0ba341c)
   * - L2
     - serious
     - Ways 0 to 8 retire together. A walk read reads only as many ways as it can reserve credits for (8), so each set takes two reads and the walk about 8,192 cycles against 5,000.
     - One walk read a set reads every retiring way; walked entries wait in their ways until a return cycle, a tracker entry and a credit are free; the set stays held and the pointer stays until the last is in the tracker (interface, section 6.3).
     - bench run retire (9, 14 and 15 ways) against 5,000 cycles; pipeline model
     - closed, 4,116, 4,104 and 4,884 cycles in bench retire (2c4547e); pipeline model passes
   * - L3
     - serious
     - The ECO recipe has no timing repair, no provisions in the database, and no answer to DRT-1231 on incremental routing.
     - Provisions built into the closing flow; the ECO repairs in its own session on a separate extraction and reroutes the nets that the router names.
     - the ECO's sign-off run and its trial records
     - closed: the ECO repairs sizes, buffers and hold in its own session on the closed extraction before the route, reroutes what DRT-1231 names, then sizes and buffers on the routed extraction with a route after each round and swaps the worst path's LVT cells to SLVT; run R11f gives SIGNOFF PASS for the ECO level (setup +16.9 ps at SS, from -134.1 ps in R11b, -23.6 ps in R11c, -15.0 ps in R11d and -10.4 ps in R11e); run R12 repeats the ECO from an empty build folder and gives SIGNOFF PASS on 60a138a (setup +15.4 ps, hold +8.7 ps); run R16E, release 1.2's ECO, gives SIGNOFF PASS (setup +17.2 ps, hold +7.5 ps) after its buffering round also buffers nets over 256 ps of slew and moves far new flops to nearer clock leaves
   * - L4
     - serious
     - Copying the fan-in cones of changed registers moves and removes start cells that the frozen placement check reports, and loses their threshold-voltage swaps.
     - The ECO is additive where it can be, and the frozen check's exceptions come from the ECO's change record.
     - the ECO level's frozen check and change record
     - closed: frozen passes on run R10's ECO database with the 96 removed gates of its change record listed (bf447f9), on run R11b's with its 194 removed gates and the 23 closed cells that its repair sized up and moved (479b4b9), on runs R11d's to R11f's with 194 removed gates and 20 moved cells (dd650e4, 6b8afa0, e9497fb), and on run R12's with 194 removed gates and 20 moved cells (60a138a), and on run R16E's with 188 removed gates and 24 moved cells
   * - L5
     - serious
     - A trigger in the cycle that clears UE_CAPTURE bit 31 is lost, and a read-then-clear race clears a later overflow.
     - Bits 31 and 30 are separate W1C bits; a trigger while bit 31 is 0, or in its clear cycle, loads set and way (interface, section 7).
     - ECO level bench run errors, cases ue_capture_clear_cycle and ue_capture_read_then_clear; each fails on the frozen RTL
     - closed, ECO level bench run errors (0ba341c)

5 Review of the 1.2 GHz grade
=============================

Section 13 of the plan, the grade's locked limits, the released constraints
and flow settings and the locked testbench were read against each other,
and each budget of the plan was computed again from the period and the
shares. Each row below was checked against the files that it names. S1 and
S2 changed the plan's levers, and the minor rows its text and settings.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 20 10

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - S1
     - serious
     - A seventh pipeline stage, the plan's spare latency cycle, answers a lookup after 7 cycles. The locked bench checks 6 (``idle_lookup_latency``), takes the walk cases' issue edge as the sample edge minus 5 and requires 4 cycles from the read to retiring (``ue_retires_at_once``), so bench, gate simulation and mutants fail.
     - The grade keeps release 1.0's cycle timing and adds no stage. Closure rests on synthesis, logic within the stages, threshold voltage and the floorplan (plan, section 13.2).
     - the locked bench, unchanged, on the grade's RTL and netlists
     - closed: bench passes at 0.833 ns on the RTL (commit 436e63c) and on the netlists of runs G4 and G5 (gate simulation), latency 6, 4 cycles to retiring
   * - S2
     - serious
     - A walk set takes max(16, 4 + n) cycles, 256 x 19 = 4,864 for 15 ways. One more stage between a walk read and its tracker fill gives 256 x 20 = 5,120 against 5,000.
     - As S1, no stage is added.
     - the retire run's 9- and 15-way cases on the grade
     - closed: 4,116 and 4,884 cycles at 0.833 ns (commit 436e63c), and the retire run passes in run G4's gate simulation
   * - M1
     - minor
     - The plan's picosecond budgets were the shares rounded down, 1 ps or less under the share that the limits require.
     - The plan says "at least", and the SDC computes each delay from its share and the period, rounded up to 0.1 ps.
     - sign-off's sdc check of the grade, run by CI's early run
     - closed: 21 of 21 sdc items pass on the grade's floorplan (commit 436e63c)
   * - M2
     - minor
     - A 10% SLVT budget rested on leakage and IR drop, which SLVT barely moves in this kit at TT.
     - The plan uses the 25% limit and names hold at FF as SLVT's cost.
     - ``scripts/vt_share.py`` and sign-off's hold check on the grade's database
     - closed: run G5 has 869 SLVT cells (1.99%) and hold +5.5 ps in func and +4.7 ps in shift at FF (run G4 missed one shift-mode path by 0.13 ps)
   * - M3
     - minor
     - The plan had every path class lose 104 ps. A port path keeps its share of the period and loses 52 to 63 ps, an AXI port path 109 ps.
     - Plan section 13.3 gives each interface's loss.
     - the placement trial's path classes
     - closed: plan section 13.3, and the path classes of record G1
   * - M4
     - minor
     - The late change's goal of at most 4 cycles from the read to retiring was only in the ECO level's configuration.
     - The grade's configuration carries ``bench_ue_retire_cycles`` at most 4.
     - the goals check of the grade's sign-off
     - closed: goals check passes with 4 cycles in run G4
   * - M5
     - minor
     - Nothing held the grade's pin order to ``manaus_sf``'s at sign-off.
     - The grade's configuration has a ``[frozen]`` table that keeps outline, pins and pin order against ``manaus_sf``'s closed database.
     - the frozen check of the grade's sign-off
     - closed: run G4 failed it with 224 pins moved by the pin placer; since commit e43d79e the grade replays manaus_sf's pin placement, and run G5 passes with 0 changes
   * - M6
     - minor
     - The plan counted the grade's shortfall from the closed design's +9.4 ps, where the shipped function is the late change's database at +15.4 ps with 20 SLVT cells.
     - Plan section 13.3 starts from the late change's database.
     - the plan
     - closed in the plan
   * - M7
     - minor
     - The released flow carries 0.937 ns in the synthesis target, in the ECO level's bench period and in the flow SDC's shift cycles (ten ``clk`` periods for 10 ns).
     - The grade's settings file gives an 833 ps target, its design JSON the bench's 0.833 ns, and its flow SDC the whole periods that fit in 10 ns (12 of ``clk``, 6 of ``axi_clk``).
     - the grade's synthesis and placement checks
     - closed: synthesis read 833 ps and the placed database passed the flow SDC's checks (record G1)
