.. ============================================================================
.. plan.rst   Manaus-SF specification, floorplan and clocking
.. ============================================================================

==============================
Manaus-SF block specification
==============================

1 Design
========

Manaus-SF is one slice of a server processor's snoop filter. The processor
carries 64 slices, one at each mesh stop beside a last-level-cache home
agent. A slice tracks 4,096 lines of the cores' private L2 caches in 16 ways
of 256 sets and answers the home agent's lookups at one a core cycle. It
isolates failing ways. A way whose error rate crosses a programmed threshold
is walked, every valid entry in it is back-invalidated, and the way is then
removed from hit and victim selection while lookups continue.

The block is implemented flat in ASAP7 with 17 SRAM macros and about 48,000
standard cells. The top module and the sign-off level are both named
``manaus_sf``. Ports, field maps, registers, ordering and resets are
specified in the interface document (*Manaus-SF interface*), which this
document does not repeat.

2 Targets
=========

The block is signed off against the following targets, at the slow corner
(SS, 0.63 V, 100 C) for setup and at the slow and fast (FF) corners for hold.

==================================== ==========================================
Target                               Value
==================================== ==========================================
Core clock ``clk``                   1.067 GHz (0.937 ns)
AXI clock ``axi_clk``                533 MHz, divided from ``clk``, synchronous
Scan shift                           100 MHz on both clock pins
Clock uncertainty                    28 ps setup, 8 ps hold
Request input delay                  375 ps, west edge
Response output delay                420 ps, west edge
Back-invalidate and completion delay 470 ps, north edge
AXI4-Lite delay                      900 ps, south edge
Lookup rate                          1 a cycle, 1.067 G lookups/s
Lookup latency                       at most 7 cycles
Retirement walk                      at most 5,000 cycles under full load
SLVT share                           at most 25% of cells
Static IR drop                       at most 2% per rail
Outline                              2:1, wider than tall, 52% starting
                                     utilization
==================================== ==========================================

3 Memories
==========

Each way is one macro, so a lookup reads all 16 ways in one cycle. The
memories are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 26 14 34

   * - Instance
     - Macro
     - Size (um)
     - Content
   * - gen_way[0..15].u_way.u_ram
     - fakeram_256x64, single port
     - 16.72 x 42.00
     - one 64-bit codeword a set
   * - u_plru.u_ram
     - fakeregfile_64x64, 1R1W, bit write mask
     - 8.36 x 28.00
     - 15-bit tree PLRU, four sets a word

Both macros have only a typical Liberty view. Their timing carries a 10%
derate in place of the 5% of every other cell, and every SRAM timing figure
in this document and in the run records is an estimate. All macro pins lie
on the left edge on M4, and every macro's pin edge faces its channel. The
south row is placed N and mirrored about the vertical axis (FN), and the
north row is also mirrored about the horizontal axis (S and FS). No macro
is turned by 90 degrees.

4 Pipeline
==========

4.1 Stages
----------

A request is accepted at edge E0. Each stage ends at the edge given in the
table, and its logic is placed as shown.

===== ===== ================================================ ==================
Stage Ends  Work                                             Placed
===== ===== ================================================ ==================
A     E0    request written into the queue                   west edge
I     E1    queue head, set hazard check, slot choice,       west zone
            address, enables and write data at the macro
            pins
R     E2    SRAM read (240 ps with derate), syndrome and     channel beside
            correction for each way                          each macro
M     E3    tag compare, state, retired and walked masks     channels; tracker
            for each way, tracker match                      in the west zone
S     E4    one-hot hit select, victim choice, bucket        west end of the
            updates, response fields                         spine
O     E5    response register; the victim's or walked        west edge,
            entry's tag returned to the tracker              tracker
===== ===== ================================================ ==================

The home agent samples the response at E6, so the lookup latency is 6
cycles against the bound of 7, which leaves one stage in reserve for the
read side. Correction and compare are done beside each macro, so only
16 x 21 bits (hit, state, presence, error flags) converge on the select
logic. The 38-bit tag of a victim or walked entry comes back one cycle
later on a shared tag return path, selected in its channel by the one-hot
way sent east at E4. A walk read of several ways keeps each walked entry in
its way's channel and returns the tags one a cycle in return cycles reserved
at issue.

4.2 Rules
---------

The pipeline follows these rules.

1. Issue is in order, and nothing stalls after issue. A request issues only
   when every resource that it can need is reserved, such as a tracker entry
   and a back-invalidate credit for an allocate that may evict a valid line.
2. A read-modify-write (allocate, release, scrub) holds its set from its
   read to its write, four cycles later. A request or walk read to that set
   waits until the write is sampled.
3. A walk read holds its set until every retiring way has been read there
   and their tags are in the tracker.
4. An allocate's victim is the one that applying the requests one at a time
   in order would give. Updates of the replacement tree still in flight are
   forwarded to a later request to the same set.
5. A lookup that matches an outstanding back-invalidate is answered with the
   pending flag and the OR of the array hit's presence vector and the vector
   of every matching tracker entry.
6. A lookup is answered with the error flag and every cluster present, on a
   hit as on a miss, when a way of its set that is not retired holds an
   uncorrectable entry or when the set is poisoned. An uncorrectable entry
   is never chosen as victim.
7. An error found by any read is taken into the one-entry scrub register if
   it is free, and counted then. The scrub takes the next free issue slot as
   a read-modify-write of its set under rule 2. It writes back the corrected
   word, or the invalid codeword for an uncorrectable entry.

4.3 Issue slots
---------------

One operation issues to the tag array a cycle, in this order of priority:
the write of an earlier read-modify-write, a due walk read, the scrub, and
the request at the queue head. With back-to-back lookups and no hazard one
lookup issues every cycle, which is the required rate of 1.067 G lookups/s.
An allocate or release takes a second slot for its write, taken from the
requests behind it.

5 Error isolation
=================

Each way has a saturating 8-bit leaky bucket. A counted correctable error
adds 1, a counted uncorrectable error adds 8, and one drain counter removes
1 from every bucket that is not empty at each programmed interval. An error
is counted when the scrub register takes it. Until the scrub has written the
entry the register is busy, and a read that finds the same entry again is
not counted, so the bucket measures the error rate and not the read rate. A
hard fault comes back after its scrub and keeps counting.

A bucket at or above the threshold asks for retirement of its way. The
requests are accepted in way order while at least one way would stay
neither retired nor retiring; the others are logged and stay in service. An
accepted way leaves victim selection at once.

One walk serves every retiring way. A walk read issues at most once every
16 cycles and reads the pointer's set in the retiring ways, as many as it
can reserve a tracker entry and a credit for. A back-invalidate with reason
retirement is sent for every valid entry found. A way accepted during a walk
starts at the first set whose walk read includes it, its walked sets are
masked from hits, and it is marked retired when the pointer returns to its
start set.

An uncorrectable entry cannot be addressed, so any read that finds one sets
the set's poison bit (256 bits in flops), and the scrub overwrites the entry
with the invalid codeword. Software clears poison bits.

6 Sizes and margins
===================

6.1 Walk
--------

A full pass reads 256 sets at one walk read every 16 cycles, 4,096 cycles,
plus about 20 cycles of pipeline. Against the bound of 5,000 cycles this
leaves about 880 cycles, so at most 55 walk reads may be delayed a full
interval by credit or tracker waits. The measured figure is
``retire_walk_cycles`` of the workload run.

6.2 Latency and port budgets
----------------------------

The port budgets below are counted from the mean clock arrival at the
registers, with 28 ps of setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 26 14 32 28

   * - Interface
     - Budget
     - Left inside the block
     - Registers at port
   * - Request in
     - 375 ps
     - 534 ps to the queue
     - queue entries
   * - Response out
     - 420 ps
     - 489 ps from the response register
     - response register
   * - Back-invalidate and completion
     - 470 ps
     - 439 ps
     - binv output register
   * - AXI4-Lite
     - 900 ps
     - 946 ps (on 1.874 ns)
     - AXI slave

6.3 Outline
-----------

The outline is sized for 52% utilization, counted as standard cells and
macros over the core area. The macros take 16 x 702.24 + 234.08 =
11,470 um2. At 48,000 cells of about 0.15 um2 the logic takes about
7,200 um2, so the core is (11,470 + 7,200) / 0.52 = 35,900 um2, or near
268 x 134 um for a 2:1 rectangle. The outline is re-derived from the first
synthesis and fixed at RTL freeze.

The first synthesis gave 30,135 cells at a queue depth of 16 and 32,836 at
24, the largest depth, which was taken. The logic then covers about
4,700 um2, and about 5,200 um2 once the flops are replaced by their scan
twins, each five sites wider. At 52% this gives a core of
255.42 x 125.55 um inside a die of 259.74 x 129.87 um, with channels of
20.9 um and an east strip of 6 um (run P3). The design stays below the
planned 48,000 cells, and that size is not reached by added logic.

6.4 RTL freeze
--------------

The RTL was frozen at commit d64ed2f, which gave 33,079 synthesized cells,
and the outline was fixed there. The walk change of review finding L2 (one
walk read reads every retiring way) moved the freeze to commit 2c4547e,
which gives 32,194 synthesized cells, and commit 2df606b rewrote one loop of
it for the Icarus simulator without changing its logic. The freeze stands
at 2df606b. The outline stays as it was fixed and no longer follows synthesis.

============================ =====================
Item                         Value
============================ =====================
Die                          259.74 x 129.87 um
Die area                     33,732 um2
Core                         255.42 x 125.55 um
Starting utilization         52.0%
============================ =====================

From the freeze on, an RTL change needs a reason from a report, a review
or a failing test.

7 Floorplan
===========

The floorplan follows the data flow from west to east.

- The 16 ways stand in two rows of eight along the north and south core
  edges in the east part, flush with those edges. Ways are paired across a
  shared logic channel of at least 18 um, pins facing it, which leaves room
  for each way's logic and its hold buffers. Backs of neighbouring pairs
  abut.
- The process and voltage monitor's keep-out, 25 x 25 um centred at 55% of
  the width and 45% of the height, blocks placement and M1 to M7. On M1 to
  M3 its west and east edges reach out to the next M3 track, so that the
  first free track beside it has room for a via. The rows are shifted so
  that two macro backs meet under its centre, and no channel mouth lies
  within 4 um of it. The cell rows stop 1.08 um short of it on
  every side, so that routes around its corners have room. A strip at the
  east edge is left for spare cells and hold buffers.
- The middle band is the spine. It carries address, tag and write data east
  and the per-way results west. It passes north and south of the keep-out,
  which leaves only M8 and M9 above it, and wires that do not fit beside it
  cross the macro rows on M5 to M7.
- The west zone holds the request queue and response register on the west
  edge, issue and select at the spine's west end, and the replacement store
  beside the select logic. The tracker and back-invalidate port sit against
  the north edge, the AXI slave, control registers and error isolation
  logic against the south edge.

Stage I, from the queue head to the farthest macro's enable pin, is the
longest reach and is expected to need LVT cells. SLVT is kept for the paths
that still fail after that. Setup paths that still fail after detailed
routing take LVT for RVT cells on the routed database. The two versions of
a cell differ only in implant layers, so no wire moves.

8 Clocks, resets and modes
==========================

The clocks are listed below.

========== ============= =========== ===================================
Clock      Port          Period      Notes
========== ============= =========== ===================================
clk        ``clk``       0.937 ns    core
axi_clk    ``axi_clk``   1.874 ns    divided by two outside the block,
                                     rising on every other ``clk`` edge
shift      both pins     10 ns       driven by the tester in shift mode
========== ============= =========== ===================================

The two functional clocks are timed together, so the transfer between the
AXI slave and the core registers is a synchronous two-to-one transfer. The
clock pins enter at the west end of the south edge (x = 22 um), and the
``clk`` tree's root buffer lies in the spine at the east edge of the west
zone (x = 88 um, y = 61 um in runs R2 and R3). Clock gates sit on the queue
entries, the way registers, the tracker entries and the control registers,
108 in all, and every way register is behind one of them.

The tree is built in three steps.

1. The tree builder clocks the registers and the clock gates, with leaves
   of at most 12 flops within 25 um, so that the clock pin slew stays
   under 60 ps at the typical corner. A gate whose registers lie on two
   sides of the keep-out is first cloned, one clone for each further side,
   so that no gated tree spans the keep-out (23 clones of 14 gates on run
   R7's placement). A buffer at the ``clk`` pin then drives one buffer for
   each of the two trees' roots.
2. Each SRAM clock pin is driven by a chain of one to three buffers from
   the clock input of the nearest clock gate. The chain is lengthened until
   the SRAM is clocked about 40 ps ahead of its own way's registers, which
   gives stage R the time that stage I can spare. Hung on the nearest free
   leaf instead, the eastern SRAMs were clocked up to 207 ps late, because
   no ungated register lies near them.
3. Delay buffers are put ahead of the ``axi_clk`` root until its mean
   insertion delay is within 15 ps of the ``clk`` tree's at SS.

The registers on port paths stay within 30 ps of their clock's mean
arrival, against which the port budgets are counted.

Each domain has its own active-low reset, asserted asynchronously into a
two-flop synchronizer whose output passes two more plain flops. Every other
flop uses that output synchronously, because no ASAP7 scan flop has an
asynchronous reset, and so that assertion reaches all flops of a domain on
one edge. The AXI slave's readies also see the core synchronizer's first
plain flop, so that no transfer is taken after the core domain's reset,
and its two response valids are gated at the ports by the AXI
synchronizer's second stage, which ``axi_rst_n`` clears asynchronously, so
that they are low from the fall of ``axi_rst_n`` (*Manaus-SF interface*, section 8). The modes are ``func`` (``scan_en`` = 0) and ``shift``
(``scan_en`` = 1, 10 ns on both clock pins).

9 Power
=======

VDD and VSS follow the cell rows on M1 and M2. The grid straps are on M9
only, with via stacks down to the rails and to the macros' M4 pins, so M1
to M7 stay free for signals (M8 is left empty) and the keep-out gets M9
alone. The macros take 16 x 2.5 + 1.5 = 41.5 mW and the logic an estimated
20 to 30 mW, near 2 W/mm2 over the core. The block is fed through pins on
its M9 straps. The drop limit is 2% per rail.

The straps are 1.6 um wide, a VDD strap every 6.48 um (24 rows) and a VSS
strap 3.2 um after each. The rails and the ways' M4 supply pins reach them
by stacks two cuts wide, and the PLRU store's pins by stacks four cuts wide.
Every stack has a cut pitch of 0.114 um, which the V6 and V8 spacing rules
need, so a stack n cuts wide has an M5 pad (n - 1) x 114 + 24 nm wide: 138 nm
for two cuts and 366 nm for four. The kit's design rule manual forbids an M5
width that is an even multiple of its 24 nm minimum (M4-M5 design rules,
M5.W.3), which five cuts (480 nm) would be, and caps M5 at 480 nm and M7 at
640 nm; the four-cut stack's M7 pad is 374 nm wide. The PLRU store
draws several mW on an 8.36 um wide footprint, so the floorplan puts it
under two VDD straps and the VSS strap between them. Run record *R4, a
denser grid, stopped at global route* compares the grids that were tried.
At the workload's activity, sign-off gave R3's grid (a strap every
12.96 um) 6.2% of drop at the PLRU store, and the present grid with stacks
as wide as the strap on the PLRU store 1.85% on VDD and 1.27% on VSS (run
R6b).

10 Test
=======

Every functional flop is a scan flop. There are 16 chains, 15 on ``clk``
and 1 on ``axi_clk``, stitched by location after placement, with the clock
gates' test enable on ``scan_en``. Only the reset synchronizers stay out of
the chains.

11 Late change provisions
=========================

The late change makes one uncorrectable error retire its way at once and
captures the failing set and way in a new register. The register map
reserves the capture register's offset (UE_CAPTURE), which reads zero until
the change. The change adds about 30 flops, a trigger bit for each of the 16
ways and the 14 bits of UE_CAPTURE (set, way, valid and overflow), and about
100 gates for the trigger enables, the OR into the retirement request, the
capture enables and the read leg.

The error isolation logic and the control registers are kept in one
placement region with at least 30% of its sites free. The region is the box
from x = 32.40 to 75.60 um and y = 32.40 to 79.92 um, where connectivity
alone put between 342 and 654 of their 785 registers and clock gates,
depending on the netlist. Their named cells join a group over the box
before global placement, and the region's spare kits join it after, so all
785 are placed there. Detailed placement keeps every other cell out of a
region that has a group, so the region holds these cells and their spares
alone, with about 82% of its sites free at placement (commit 2df606b's
netlist). Letting the other cells that global placement put in the box join
the group as well cost 19 ps of setup at placement. A partial placement
blockage that held the region to 51% cost 55 ps on the tag return path (run
P5), and padding on the instances cannot serve, because global placement
here ignores it.

Spare cells are added after global placement in kits, eight in the region
and one in the middle of each of the eight way channels, and detailed
placement legalizes them with the other cells. Each kit holds the cells
below, tied low at every input through one tie cell of its own, with every
output left open.

=================== ===== ================================================
Cell                Count Use in the change
=================== ===== ================================================
SDFHx1, LVT         2     trigger or capture bits
NAND2x1, RVT        2     trigger enables, way decode
NOR2x1, RVT         2     OR into the retirement request
INVx1, RVT          2     polarity
AOI22x1, RVT        2     read leg, capture enables
OAI22x1, RVT        1     capture enables
BUFx2, RVT          1     long wires
XOR2x2, RVT         1     conditional inversion
=================== ===== ================================================

The 16 kits hold 32 flops and 176 gates, since logic built from fixed kinds
takes more gates than synthesis would. The spare flops are clocked by
``clk``, so that the clock tree reaches them and a change on the routed
database needs no new clock branch. Their scan enable and scan input are
tied low and they stay off the scan chains. A spare flop that the change
takes into use must join a chain, and the scan shift simulation fails on a
flop with a driven output that no chain holds.

The change itself leaves the frozen RTL and testbench as they are. It is a
patch of each, which make applies to a copy, and it is signed off as the
level ``manaus_sf_eco`` under the same limits. The RTL patch is additive: a
16-bit trigger register in the error isolation logic, UE_CAPTURE and its
own read data register in the control registers, and that read data ORed
into the existing one. The only existing cones that change are the
retirement request, which takes the trigger beside the bucket compare, and
the read data that the ORed leg joins.

12 Verification
===============

The specification is checked by a Python reference model and two Murphi
models (the message protocol and the pipeline), described in *Manaus-SF
model checking*. The self-checking testbench is written from the
specification and injects bit errors through its own macro models. Its
workload run prints the figures below.

======================== ================================================
Figure                   Goal
======================== ================================================
lookups_per_kcycle       at least 1000 accepted lookups in 1000 cycles
lookup_latency_cycles    at most 7
retire_walk_cycles       at most 5000, the larger of two ways crossing
                         together under full lookup load
ue_retire_cycles         at most 4, from the issue of the read that finds
                         an uncorrectable error to the edge from which its
                         way is retiring (late change only)
======================== ================================================

13 Speed grade 1.2 GHz
======================

13.1 The part
-------------

A second part runs the slice at 1.2 GHz, for processors with DDR5-7200
memory, whose core clock is a third of the 3.6 GHz memory clock. It is a
new implementation from RTL of the function as shipped in release 1.0, the
frozen RTL with the late change, and it is signed off as the level
``manaus_sf_1g2``. The levels ``manaus_sf`` and ``manaus_sf_eco`` stay as
they are and rebuild to the same databases. The grade's targets are those
of section 2 except as the table gives.

==================================== ==========================================
Target                               Value
==================================== ==========================================
Core clock ``clk``                   1.2 GHz (0.833 ns)
AXI clock ``axi_clk``                600 MHz (1.666 ns), divided from ``clk``,
                                     synchronous
Request input delay                  40.1% of ``clk``, 334.1 ps, west edge
Request ready and response output    44.9% of ``clk``, 374.1 ps, west edge
delay
Back-invalidate, completion and      50.2% of ``clk``, 418.2 ps, north edge
credit delay
AXI4-Lite delay                      48.1% of ``axi_clk``, 801.4 ps, south edge
Lookup rate                          1 a cycle, 1.2 G lookups/s
Macro power for the IR drop          2.82 mW per 256x64 way, 1.69 mW for the
                                     64x64 store
==================================== ==========================================

Scan shift (10 ns on both pins), uncertainty (28 ps setup, 8 ps hold), the
latency and walk bounds, the outline, keep-out, pins and pin order, the
layers, the SLVT share and the IR drop limit are those of ``manaus_sf``.
The late change's bound of 4 cycles from the read that finds an
uncorrectable error to its way retiring is a goal of the grade too.

Each port budget keeps ``manaus_sf``'s share of the period (375, 420 and
470 ps of 0.937 ns, 900 ps of 1.874 ns), rounded up to 0.1%, because the
home agent, the mesh stop and the AXI master of this part run on the same
faster clocks. The SDC computes each delay from its share and the period
and rounds it up to 0.1 ps, so that no budget falls under its share.

13.2 Cycle timing
-----------------

The grade keeps release 1.0's cycle timing: a lookup latency of 6 cycles,
4 cycles from the read that finds an uncorrectable error to its way
retiring, and a walk set in max(16, 4 + n) cycles for n retiring ways. No
pipeline stage is added. A seventh stage would answer a lookup after 7
cycles, where the testbench checks 6 and the issue edges of the walk cases,
and a stage between a walk read and its tracker fill would take the 15-way
walk from 256 x 19 = 4,864 cycles to 256 x 20 = 5,120, over the bound of
5,000.

13.3 Where the time comes from
------------------------------

The period falls by 937 - 833 = 104 ps, and every register-to-register path
loses that much. A port path loses less, because its budget scales with the
period and only the rest of the cycle inside the block shrinks. The table
gives what is left inside the block after the budget and 28 ps of setup
uncertainty.

=============================== ============ ============ ===========
Interface                       manaus_sf    Grade        Lost
=============================== ============ ============ ===========
Request in                      534.0 ps     470.9 ps     63.1 ps
Request ready, response out     489.0 ps     430.9 ps     58.1 ps
Back-invalidate and completion  439.0 ps     386.8 ps     52.2 ps
AXI4-Lite (on ``axi_clk``)      946.0 ps     836.6 ps     109.4 ps
=============================== ============ ============ ===========

The late change's signed-off database meets 0.937 ns with 15.4 ps to spare
at SS and 20 SLVT cells, so the grade starts about 89 ps short on its worst
class. The time is found with these levers, in this order and each from the
placed paths:

1. Synthesis and placement against 0.833 ns, with the scan flops, clock
   gates, derates and uncertainty in from the first run.
2. Logic inside the stages: restructuring a cone, moving logic across a
   register with the cycle kept, or duplicating a high-fanout register.
   Each change keeps every cycle of the bench and is checked by equivalence
   where the registers are unchanged.
3. Threshold voltage as a planned stage: LVT where ``manaus_sf`` uses it,
   then SLVT on the paths that still fail after placement and after the
   tree, within the 25% limit. Hold at FF is what SLVT costs most here.
4. The floorplan inside the fixed outline: the spine's width, where issue,
   select and the tracker sit, the clock gates' places, and the macros'
   positions where a path or the congestion map shows the cause.

13.4 Power
----------

The macros take 16 x 2.82 + 1.69 = 46.8 mW at the grade's clock, against
41.5 mW, and the logic's switching power rises with the clock too. With
``manaus_sf``'s straps about 1.72% of static IR drop is expected against the
2% limit, so the grid is checked against the grade's power before routing.
