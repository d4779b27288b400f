.. ============================================================================
.. integration.rst   Manaus-SF views, outline, clocks and power for integration
.. ============================================================================

===========================
Manaus-SF integration notes
===========================

1 Design and views
==================

Manaus-SF is one slice of the snoop filter. The processor places one slice
at each of its 64 mesh stops, beside the last-level-cache home agent. The
block ``manaus_sf`` is implemented flat in ASAP7, with 16 tag ways and a
replacement store as SRAM macros and 32,366 synthesized cells (run R10). It
faces the home agent on its west edge and the mesh stop on its north edge.
The AXI4-Lite master, the clocks, the resets and the tester connect on its
south edge. Ports, registers and resets are specified in the interface
document (*Manaus-SF interface*), and floorplan and clocking in the block
specification (*Manaus-SF block specification*).

1.1 Views
---------

Views are handed over for two databases. The closed design is the frozen
RTL taken to GDS by the flow, and ``make handoff`` writes its views into
``build/handoff``. The late change (section 10) is an ECO on the closed
database, and ``make handoff-eco`` writes the same set for the ECO database
into ``build/handoff_eco``, with the ECO's change record. The layout,
timing and netlist views are written when the level's GDS is built, and
the parasitics and the report are copied from the level's sign-off run
(``make signoff`` runs both). Each set holds the files below.

======================= ========================= ==============================
View                    File                      Content
======================= ========================= ==============================
Layout                  manaus_sf.gds             final GDS with the kit's
                                                  macro cells merged
Abstract                manaus_sf.lef             outline, pins, obstructions
Timing                  manaus_sf_SS.lib,         Liberty at SS, TT and FF,
                        manaus_sf_TT.lib,         each written in a session of
                        manaus_sf_FF.lib          its own without the ports'
                                                  driving cell, each an
                                                  estimate
Netlist                 manaus_sf.v               final netlist, scan stitched
Parasitics              manaus_sf_SS.spef,        sign-off's extraction at each
                        manaus_sf_TT.spef,        corner
                        manaus_sf_FF.spef
Functional mode         manaus_sf_func.sdc        sign-off constraints
Shift mode              manaus_sf_shift.sdc       sign-off constraints
Environment             manaus_sf_common.sdc      derates, drivers, loads and
                                                  resets, read by both modes
Flow constraints        manaus_sf_flow.sdc        the flow's final SDC, func
                                                  with ``scan_en`` free
Sign-off report         signoff_report.txt,       the signoff command's verdict,
                        signoff_report.json       checks and figures
Notes                   NOTES.txt                 commit of the views and the
                                                  estimate caveat below
Change record (ECO)     eco_changes.csv,          instances added, removed,
                        eco_rerouted.txt          reconnected and swapped, and
                                                  the nets routed again
======================= ========================= ==============================

Both SRAM macros have a typical Liberty view only. The flow and sign-off
read it at every corner with a 10% derate in place of the 5% of every
other cell, so each Liberty view and every timing figure in these notes is an estimate.
The timing views are written from the flow's final SDC with its
``set_driving_cell`` lines removed. The timing model generator otherwise
counts the driving cell's delay into every arc from a clock pin, and the
integrating level drives the pins with cells of its own.
The kit has no GDS for the replacement store (``fakeregfile_64x64``),
and the GDS holds an empty cell of that name where the macro is placed.

The scan chain order (``scan_chains.txt``) stays beside the flow's
database. The two mode SDCs take their port delays from the mean clock
arrival that the sign-off tool's SDC procedures give, so they are read
where that tool is installed. Each mode SDC reads the environment file from
its own folder, so the three files load side by side in the hand-off set,
and the hand-off targets read each mode SDC there, from an empty working
folder, against the set's netlist. The abstract obstructs M1 to M7 over the
whole core except the monitor's box (section 8), and the hand-off targets
check the written LEF for any obstruction inside the box.

1.2 Source of the views
-----------------------

The views of ``manaus_sf`` and ``manaus_sf_1g2`` were written by the
hand-off targets in run R17 (record *R17, design rules measured over the
whole die*), from each level's database and sign-off, with the flow of
commit 0fd3180 and for the grade the clock tree hook of commit acdaed7.
The late change's views are still release 1.2's, from run R16E (record
*R16, the AXI reset mends laid out on three levels*). Its GDS, like every
release 1.2 GDS, breaks M5.W.3 of the kit's manual at the PLRU store's 55
supply via stacks, so it must not be taken for tape-out. The commit named
below is the checkout's at the time the set was written, which
``NOTES.txt`` in each set also gives. The timing views are written one
corner a session, without the ports' driving cell.

=============== ========================================= =====================
Level           Run                                       Set written on
=============== ========================================= =====================
manaus_sf       R17, SIGNOFF PASS                         0fd3180
manaus_sf_eco   R16E, SIGNOFF PASS, M5.W.3 broken         820effc
manaus_sf_1g2   R17Gb, SIGNOFF PASS                       acdaed7
=============== ========================================= =====================

The kit has one set of extraction rules, so sign-off's SPEF files of the
three corners are alike, and the corners differ in their Liberty views
alone.

2 Outline and pins
==================

The outline was fixed at RTL freeze as a 2:1 rectangle at 52% starting
utilization. The core lies 2.16 um inside each die edge, a whole number of
rows and of M4 tracks. Its figures are listed below.

======================== ==============================================
Item                     Value
======================== ==============================================
Die                      259.74 x 129.87 um, 33,732 um2
Core                     255.42 x 125.55 um, from (2.16, 2.16) um
Rows                     0.27 um high, sites 0.054 um wide
Signal layers            M1 to M7, routed on M2 to M7
Standard cells           6,390 um2, and 56% of the core with taps and
                         macros (run R9b)
======================== ==============================================

Every signal pin lies on the west, north or south edge, and the east edge
has none. The pins are placed by edge and extent as follows.

======== ====================================================== ================== =====
Edge     Ports                                                  Extent (x, um)     Layer
======== ====================================================== ================== =====
West     ``req_valid``, ``req_ready``, ``req_data[71:0]``,      whole edge         M4
         ``resp_valid``, ``resp_data[39:0]``
North    ``binv_valid``, ``binv_data[71:0]``, ``binv_credit``,  3.16 to 33.154     M5
         ``bcmp_valid``, ``bcmp_data[11:0]``
South    ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``,        3.16 to 33.154     M5
         ``s_axi_*``, ``scan_en``, ``scan_in[15:0]``,
         ``scan_out[15:0]``
======== ====================================================== ================== =====

The north and south pins are held to the west zone, from 1 um inside the
core's west edge to 1 um short of the first macro column, so that no pin
faces a macro. The clock pins lie near x = 22 um on the south edge. No
order is imposed inside an edge. The pin placer orders the pins for wire
length, and the abstract gives each pin's place. The ECO keeps the closed
database's pin places and order, and its sign-off holds both to that
database.

3 Clocks and their relation
===========================

The block has two clock pins, which carry the functional clocks in func
mode and the tester's shift clock in shift mode. The clocks are defined at
the pins as follows.

========== ============== ========== ========= ===================================
Clock      Pin            Period     Mode      Waveform and source
========== ============== ========== ========= ===================================
clk        ``clk``        0.937 ns   func      rise at 0, core clock, 1.067 GHz
axi_clk    ``axi_clk``    1.874 ns   func      rise at 0, fall at 0.937 ns,
                                               ``clk`` divided by two outside
clk,       both pins      10 ns      shift     rise at 0 on both, driven by the
axi_clk                                        tester
========== ============== ========== ========= ===================================

``axi_clk`` is made outside the block by dividing ``clk`` by two, and its
rising edge falls on every other rising edge of ``clk``. The two clocks are
timed together, so the transfers between the AXI slave and the core
registers are synchronous two-to-one transfers. The SDC starts both at time
zero at their pins, so the top level must bring each ``axi_clk`` rising
edge to its pin in phase with the ``clk`` edge that it follows. Skew
between the two pins adds to the skew between the two domains inside the
block. The ``s_axi_*`` ports are timed on ``axi_clk`` itself, the divided
clock as it arrives at the boundary. Clock uncertainty is 28 ps for setup
and 8 ps for hold in both modes.

Every port budget of section 4 is counted from the mean arrival of its
clock at the block's registers, not from the pin. The top level balances
its tree against that arrival, which includes the block's insertion delay.
Inside the block the tree is built to the targets below.

=================================== ================= ========================
Figure                              Target            Recorded
=================================== ================= ========================
``axi_clk`` mean less ``clk`` mean  15 ps (flow),     15.9 ps at SS (run R9b)
                                    30 ps (report)
Port registers to their clock mean  30 ps             14.0 ps, func at SS
                                                      (run R9b)
``clk`` mean insertion delay at SS  none              355.5 ps (run R3)
Clock pin slew at TT                60 ps             35.5 ps (run R9b)
=================================== ================= ========================

Later runs added a buffer at the ``clk`` pin that drives one buffer for
each of the register tree and the clock gates' tree (record *C3, clock
gates split at the keep-out*), and none of them records the insertion
delay.

4 Port budgets
==============

The budgets are the specification's, counted from the mean clock arrival
at the registers with the 28 ps setup uncertainty. The minimum delay of
every port is 0. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every
port carries a 5 fF load. The table gives each interface with its budget
and what the block keeps of the cycle.

====================== ============================== ===== ======= ======== ======== ==========================
Interface              Ports                          Edge  Clock   Input    Output   Left inside
====================== ============================== ===== ======= ======== ======== ==========================
Request                ``req_valid``, ``req_data``    west  clk     375 ps            534 ps to the queue
Request ready          ``req_ready``                  west  clk              420 ps
Response               ``resp_valid``, ``resp_data``  west  clk              420 ps   489 ps from its register
Back-invalidate        ``binv_valid``, ``binv_data``  north clk              470 ps   439 ps
Completion and credit  ``bcmp_*``, ``binv_credit``    north clk     470 ps            439 ps
AXI4-Lite              ``s_axi_*``                    south axi_clk 900 ps   900 ps   946 ps of 1.874 ns
Scan, shift mode only  ``scan_*``                     south both    2,000 ps 2,000 ps
====================== ============================== ===== ======= ======== ======== ==========================

In functional sign-off ``scan_en`` is held at 0 and the scan inputs and
outputs carry no timed path. The resets are bound by a maximum delay of
500 ps from their pins to the synchronizers (section 5). The path from
``axi_rst_n`` through the AXI synchronizer's second stage to
``s_axi_bvalid`` and ``s_axi_rvalid`` has the same 500 ps inside the block,
written as a maximum delay that adds the ports' output delay. OpenSTA
times a path through an asynchronous clear only with
``sta_preset_clear_arcs_enabled`` set, which the environment file does, and
another timer needs its own setting for such arcs. Run R9b met every
budget at every corner, in a block whose worst setup slack was +9.4 ps at
SS.

5 Resets
========

Each clock domain has its own active-low reset, asserted asynchronously and
released through a two-flop synchronizer followed by two plain flops. All
other logic uses the last flop's output synchronously, so assertion reaches
every flop of a domain on one clock edge. The resets are listed below.

============= ========= =========================== ===================
Reset         Domain    Minimum length              Synchronizer
============= ========= =========================== ===================
``rst_n``     clk       16 ``clk`` cycles           ``u_rst_sync_core``
``axi_rst_n`` axi_clk   8 ``axi_clk`` cycles        ``u_rst_sync_axi``
============= ========= =========================== ===================

Both clocks must run while either reset is low. The resets can be asserted
alone or together, in any order and at any phase. ``rst_n`` reaches the
core domain on the third ``clk`` edge after it falls, and ``axi_rst_n``
the AXI domain on the third ``axi_clk`` edge. After ``rst_n`` is
released, an initialization writes the invalid codeword into all 256 sets
of every way and zero into the replacement store. ``req_ready`` stays 0
until it ends, at most 260 cycles after the release, and STATUS bit 0 is
then set. The registers can be accessed during initialization.

The interface document (*Manaus-SF interface*, section 8) gives what each
reset does alone, summarized below.

================= ==========================================================
Reset alone       Effect
================= ==========================================================
``rst_n``         The core domain returns to its reset state. Queued and
                  in-flight requests are dropped with no response, the
                  tracker is emptied, the credit count returns to 8 and
                  every way is in service. ``req_ready``, ``resp_valid``
                  and ``binv_valid`` are 0 from the third edge on. The AXI
                  slave's readies are 0 at every ``axi_clk`` edge after
                  the third edge, until the core leaves its reset, and a
                  transfer already accepted is answered SLVERR.
``axi_rst_n``     ``s_axi_bvalid`` and ``s_axi_rvalid`` are 0 from the
                  fall of ``axi_rst_n``, and the AXI slave takes its reset
                  on the third ``axi_clk`` edge. It returns to idle with
                  its valid and ready outputs at 0 and drops a transfer in
                  progress. A register write is done in full or not at
                  all, and the core domain is not disturbed.
================= ==========================================================

The mesh stop must be reset by the same ``rst_n``, so that no credit or
completion from before the reset reaches the block after it. The
synchronizer flops have asynchronous resets and stay out of the scan
chains. Removal is not checked at the reset pins, because the synchronizers
retime the release.

6 Scan
======

Every functional flop except those of the two reset synchronizers is a scan
flop on one of 16 chains, from ``scan_in[k]`` to ``scan_out[k]``. In shift
mode ``scan_en`` is 1 and the tester drives ``clk`` and ``axi_clk`` at
10 ns, in phase. The clock gates pass the clock while ``scan_en`` is 1. In
func ``scan_out`` is driven by the last flop of each chain and its value
has no meaning. The chains are listed below.

======== ========= ======================== ==================================
Chains   Clock     Flops a chain (run R9b)  Order
======== ========= ======================== ==================================
0 to 14  clk       465 or 466               one of 15 vertical strips of equal
                                            flop count, north through its west
                                            half and back south through its
                                            east half
15       axi_clk   107                      the same order over every
                                            ``axi_clk`` flop
======== ========= ======================== ==================================

The chains held 7,244 flops in runs R6 and R7 and 7,086 in runs R8 and
R9b. They are stitched by location after
global placement, so that each starts and ends near the scan pins on the
south edge. A chain holds the flops of one clock only, and no lockup latch
is inserted. Hold on the shift paths is met by the flow's hold repair,
which runs with ``scan_en`` free, and run R9b gave +5.6 ps at FF in shift
(``scan_in[10]`` into a way register's scan input) and +8.4 ps in func. No chain ends on the first stage of a
synchronizer, where the tester would sample a flop that can go metastable.
The spare flops of section 10 have their scan enable and scan input tied
low and are on no chain.

7 Power
=======

The block is fed through its M9 straps, which are its VDD and VSS pins.
The specification gives M8 and M9 to power. The block uses M9 alone and
leaves M8 free except for the via stacks that pass through it. The grid is
made of the shapes below.

============ ===================================== ============ ===================
Layers       Shapes                                Width        Pitch
============ ===================================== ============ ===================
M1, M2       rails along the cell rows             0.018 um     0.54 um
M3 to M8     via stacks to the rails and macros    two cuts,    cut pitch 0.114 um
                                                   five on the
                                                   replacement
                                                   store
M9           VDD and VSS straps over the whole     1.6 um       VDD every 6.48 um
             height of the die                                  from x = 6.48 um,
                                                                VSS 3.2 um east
                                                                of each
============ ===================================== ============ ===================

The replacement store lies under two VDD straps and the VSS strap between
them, since it draws several mW on an 8.36 um footprint. The block drew
112.0 mW at TT at the workload's activity in run R9b. The SRAM power comes
from their typical views, so this figure and the drops below are estimates.

The specification limits the static drop to 2% per rail. Run R9b gave the
following drops, measured from the block's M9 pins.

====== ============ ====== ========================================
Rail   Drop (R9b)   Limit  Worst node (run R9b)
====== ============ ====== ========================================
VDD    1.47%        2%     replacement store, 10.3 mV
VSS    1.53%        2%     replacement store, 10.7 mV
====== ============ ====== ========================================

The drop of the top level's grid down to the block's M9 pins adds to these
figures. No split of the 2% between the two levels is set. If the 2% holds
for the whole path, the block leaves 0.53% on VDD and 0.47% on VSS to the
top level at run R9b's figures.

8 Keep-out
==========

The top level places a process and voltage monitor in every tile. The block
leaves it a keep-out of 25 x 25 um, centred at 55% of the die's width and
45% of its height. The keep-out is described below.

=================== ========================================================
Item                Value
=================== ========================================================
Box                 x 130.357 to 155.357 um, y 45.94 to 70.94 um
Placement           hard blockage, and the rows stop 1.08 um short of it
                    on every side
M4 to M7            obstruction over the box
M1 to M3            obstruction widened on the west and east to the next
                    M3 track, x 130.329 to 155.385 um
M8                  no shape of the block
M9                  the block's VDD and VSS straps cross it
Abstract            no obstruction inside the box on M1 to M7
=================== ========================================================

The monitor can use M1 to M7 inside the box. The block has no pin or wire
for the monitor, so its signals and supply are the top level's to connect.
The M1 to M3 obstruction is wider than the box because the first M3 track
outside each side edge had room for a wire but not for a via (record *K1,
keep-out obstructions on the M3 track grid*). Two macro backs meet under
the keep-out's centre, and no channel opening lies within 4 um of it.

9 Macros
========

The block holds 17 SRAM macros from the kit. Their pins lie on the left
edge on M4, so they are mirrored but never turned by 90 degrees. They are
listed below.

========================================== ================== ============== ===========
Instance                                   Macro              Size (um)      Orientation
========================================== ================== ============== ===========
``gen_way[0..7].u_way.u_ram.u_macro``      fakeram_256x64     16.72 x 42.00  FN and N
``gen_way[8..15].u_way.u_ram.u_macro``     fakeram_256x64     16.72 x 42.00  S and FS
``u_plru.u_ram.u_macro``                   fakeregfile_64x64  8.36 x 28.00   FN
========================================== ================== ============== ===========

The ways stand in two rows of eight, ways 0 to 7 flush with the core's
south edge (origin y = 2.16 um) and ways 8 to 15 flush with its north edge
(origin y = 85.704 um). Each row holds four pairs, 54.338 um apart. The
two ways of a pair face each other, pins inward, across a 20.898 um logic
channel, and the backs of neighbouring pairs abut. A 6 um strip east of
the field holds spare cells and hold buffers. The table gives the x origin
of each way and the channel of each pair.

====== ============== ============== ====================== ==================
Pair   South row      North row      Way origins (x, um)    Channel (x, um)
====== ============== ============== ====================== ==================
0      ways 0 and 1   ways 8 and 9   34.154 and 71.772      50.874 to 71.772
1      ways 2 and 3   ways 10 and 11 88.492 and 126.110     105.212 to 126.110
2      ways 4 and 5   ways 12 and 13 142.830 and 180.448    159.550 to 180.448
3      ways 6 and 7   ways 14 and 15 197.168 and 234.786    213.888 to 234.786
====== ============== ============== ====================== ==================

The replacement store stands at the west end of the spine, at
(11.988, 50.928) um with its pins facing east. Every macro is fixed, with
a halo of 1.08 um to the rows and the grid.

10 Late change (ECO)
====================

The late change makes one uncorrectable error retire its way at once,
without waiting for the way's leaky bucket, and records the failing set and
way in a new register, UE_CAPTURE (*Manaus-SF interface*, sections 6.4, 7
and 11). A read that finds an uncorrectable entry in a way in service sets
that way's trigger bit at E4 of the read, and for a read issued at edge I
the way is retiring, or refused, from edge I+4. UE_CAPTURE is reset by
``rst_n`` alone. Its fields are listed below.

======= ============ ====== ============================================
Offset  Name         Access Fields
======= ============ ====== ============================================
0x048   UE_CAPTURE   W1C    7:0 set, 11:8 way, 30 overflow, 31 valid
======= ============ ====== ============================================

In the closed design UE_CAPTURE reads 0 and ignores writes, and a THRESHOLD
of 0 turns every retirement off. After the change a THRESHOLD of 0 turns
off bucket retirement alone.

The change adds logic beside the error isolation logic and the control
registers and leaves the ports as they are. Outline, pins, pin order and
macro placement are unchanged. Every other cell keeps its place, except
closed cells that drive new loads and were sized up, which the change
record lists. The ECO level's sign-off holds these to the closed database under the same
limits. The closed design provides a placement region for that logic
(x 32.40 to 75.60 um, y 32.40 to 79.92 um) and 16 spare kits, eight in the
region and one in each way channel, with their inputs tied low.

The ECO script writes a change record, ``eco_changes.csv``, beside the ECO
database. It has one row for each instance added, removed, reconnected,
moved or swapped, with its master and the reason, and the ECO's frozen
exceptions are printed from it by ``eco/frozen_except.py``. The route stage
adds the list of nets that it routed again, ``eco_rerouted.txt``; the
routes of the sizing and buffering rounds add theirs. Each net carries one
reason: ``eco`` for a net that the ECO changed, ``hazard`` for a kept net
whose wire end the route's hazard scan listed, ``access`` for the net of a
pin that DRT-1231 named, and ``router`` for a net that the router moved.
The ECO's figures in run R16E, on release 1.2's closed database, are below.

=============================== ==========================================
Figure (ECO in run R16E)        Value
=============================== ==========================================
Cells added                     593: 528 from the netlist (44 scan
                                flops), 21 of the repair and 44 buffers
                                of the buffering round (10 of them for
                                slew)
Cells removed                   188
Closed cells resized            112 (sign-off's count), most of them
                                threshold-voltage swaps; 61 cells of the
                                worst paths are SLVT
Closed cells moved              24 (sign-off's count), moved to legal
                                sites by the repair and the sizing round
Flops with new data inputs      47
New flops on another leaf       9, moved by the buffering round to a
                                clock leaf whose buffer is nearer
Nets routed again               3,107 (sign-off's count)
Placed cells                    43,441
=============================== ==========================================

Outline, pins, pin order and macro placement match the closed database,
and every closed cell that moved is listed in the change record. The ECO
database meets every sign-off check (setup +17.2 ps at SS, hold +7.5 ps at
FF).

11 1.2 GHz grade
================

The 1.2 GHz grade, level ``manaus_sf_1g2``, is the same block for
processors with DDR5-7200 memory. It has the function of section 10, the
outline, pins, pin order, keep-out and macro rows of the closed design,
and the same grid. Its clocks and port budgets are below. Every budget is
counted from the mean clock arrival at the block's registers with 28 ps of
setup uncertainty, as in section 4.

====================== ======= ========= ========= ============ ==========
Interface              Clock   Period    Input     Output       Left inside
====================== ======= ========= ========= ============ ==========
Request                clk     0.833 ns  334.1 ps               470.9 ps
Request ready,         clk     0.833 ns            374.1 ps     430.9 ps
response
Back-invalidate,       clk     0.833 ns  418.2 ps  418.2 ps     386.8 ps
completion, credit
AXI4-Lite              axi_clk 1.666 ns  801.4 ps  801.4 ps     836.6 ps
Scan, shift mode only  both    10 ns     2,000 ps  2,000 ps
====================== ======= ========= ========= ============ ==========

``axi_clk`` rises on every other rising edge of ``clk``, as in section 3.
The grade differs from the 1.067 GHz part in these points besides its
clocks:

- No late change region. The error isolation and control register cells
  are placed by connectivity, and the 16 spare kits stay at the closed
  design's sites.
- Timing repair from the clock tree on may swap cells on failing paths to
  SLVT (869 cells, 1.99%, in run G5).
- The macros draw 2.82 mW each and the replacement store 1.69 mW at the
  grade's clock, 46.8 mW in all, against 41.5 mW.

The grade's hand-off set is written by ``make signoff-1g2`` into
``build/handoff_1g2``, with the same files as section 1.1. The figures
below are those of run G5, which meets every sign-off check (*G4 and G5,
the 1.2 GHz grade to sign-off*). Run R15 built the grade again from
nothing, with the same route, the same GDS but for its dates, and the
same sign-off figures, and wrote the hand-off set (*R15, release 1.1:
three levels in one build folder*). Its SRAM timing rests on typical views,
so its timing figures are estimates, as in section 1.

=============================== ===========================================
Figure (run G5, sign-off's)     Value
=============================== ===========================================
Setup WNS at SS                 +5.1 ps
Hold WNS at FF                  func +5.5 ps, shift +4.7 ps
Power at TT                     122.5 mW, 107.5 mW of it macros
Static IR drop                  VDD 1.65%, VSS 1.72%, at the replacement
                                store, against 2%
SLVT cells                      869 of 43,755 (1.99%)
Clock pin slew at TT            38.5 ps
Port registers to their mean    26.3 ps at SS
=============================== ===========================================

With 1.72% of its own drop, the block leaves 0.28% of the 2% to the top
level's grid on VSS, against 0.47% for the 1.067 GHz part.
