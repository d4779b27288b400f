.. ============================================================================
.. interface.rst   Manaus-SF ports, fields, registers and resets
.. ============================================================================

==========================
Manaus-SF interface
==========================

1 Overview
==========

Manaus-SF is one slice of the snoop filter. It tracks 4,096 lines of the
cores' private L2 caches in 16 ways of 256 sets and answers the home agent's
lookup, allocate and release requests in request order. It back-invalidates
lines that it evicts or that lie in a way it retires, through a credit-based
link to the mesh stop. An AXI4-Lite port gives access to thresholds, way
status and the error log.

Everything in this document is seen at the ports and can be checked there.
Times are counted in rising edges of ``clk`` unless stated otherwise.

This document specifies the design after the late change, in which one
uncorrectable error retires its way at once (section 6.4) and is recorded in
UE_CAPTURE. The closed design, whose RTL is frozen, has neither; section 11
lists where it differs.

2 Ports
=======

The block has the following ports.

============== ===== ===== ====== =========================================
Port           Dir   Width Edge   Function
============== ===== ===== ====== =========================================
clk            in    1     south  core clock, 0.937 ns
axi_clk        in    1     south  AXI clock, 1.874 ns, rising edge on every
                                  other rising edge of ``clk``
rst_n          in    1     south  core reset, active low, asynchronous
axi_rst_n      in    1     south  AXI reset, active low, asynchronous
req_valid      in    1     west   request valid
req_ready      out   1     west   request ready
req_data       in    72    west   request (section 3.1)
resp_valid     out   1     west   response valid, one cycle a response
resp_data      out   40    west   response (section 3.2)
binv_valid     out   1     north  back-invalidate valid
binv_data      out   72    north  back-invalidate (section 3.3)
binv_credit    in    1     north  one credit returned in each cycle it is 1
bcmp_valid     in    1     north  completion valid
bcmp_data      in    12    north  completion (section 3.4)
s_axi_aw*      in    14    south  AWVALID, AWADDR[11:0]; AWREADY out
s_axi_w*       in    37    south  WVALID, WDATA[31:0], WSTRB[3:0]; WREADY out
s_axi_b*       out   3     south  BVALID, BRESP[1:0]; BREADY in
s_axi_ar*      in    13    south  ARVALID, ARADDR[11:0]; ARREADY out
s_axi_r*       out   35    south  RVALID, RDATA[31:0], RRESP[1:0]; RREADY in
scan_en        in    1     south  scan shift enable, 0 in functional mode
scan_in        in    16    south  scan chain inputs
scan_out       out   16    south  scan chain outputs
============== ===== ===== ====== =========================================

Every port except the resets is synchronous. The request, response,
back-invalidate and completion ports are on ``clk``, the ``s_axi_*`` ports
on ``axi_clk``. The two clocks come from one source and are timed together.

3 Field maps
============

3.1 Request
-----------

A request is transferred on a rising edge of ``clk`` at which ``req_valid``
and ``req_ready`` are both 1. ``req_ready`` is a register output and does not
depend on ``req_valid`` in the same cycle. The home agent may drop
``req_valid`` or change ``req_data`` before the request is transferred, since
only the values at the transfer edge count. The request has these fields.

========= ======== =======================================================
Bits      Field    Meaning
========= ======== =======================================================
1:0       opcode   0 lookup, 1 allocate, 2 release, 3 reserved (handled
                   as a lookup)
9:2       set      set index, bits 7:0 of the line address
47:10     tag      38-bit tag, bits 45:8 of the line address
51:48     cluster  four-core cluster that allocates or releases
53:52     state    state to record on an allocate (0 is recorded as 1)
65:54     txn_id   transaction ID, returned in the response
71:66     reserved ignored
========= ======== =======================================================

A release states that no L2 cache of the cluster holds the line and that
none of them has a miss of it outstanding. The home agent sends it only
then, and not while another core of the cluster still holds the line or
waits for it. It sends the release ahead of any later allocate of that line
for that cluster, and the slice applies the two in that order (section 5.4).

3.2 Response
------------

Every accepted request gets exactly one response, in request order.
``resp_valid`` is 1 for one cycle a response and has no ready. The response
has these fields.

========= ============ ==================================================
Bits      Field        Meaning
========= ============ ==================================================
11:0      txn_id       the request's transaction ID
13:12     opcode       the request's opcode
14        hit          the line is held in a way that can hit
18:15     way          the hit way; on an allocate miss the way written;
                       otherwise 0
20:19     state        the hit entry's state before the request; 0 on a miss
36:21     presence     the hit entry's presence vector before the request,
                       ORed with the vector of every outstanding
                       back-invalidate of the line; all ones with ``error``
37        pending      a back-invalidate of the line is outstanding
38        error        the set is poisoned, or a way of the set that is not
                       retired holds an uncorrectable entry
39        alloc_failed an allocate found no way to write; the set is
                       poisoned
========= ============ ==================================================

A back-invalidate is outstanding from the cycle its tracker entry is filled
(section 5.4) until its completion is received. The ``pending`` flag and the
presence OR of a request that issues at edge I take the back-invalidates of
the line that are outstanding just after edge I+1, those filled at or before
I+1 whose completion is sampled at I+2 or later.

3.3 Back-invalidate
-------------------

A back-invalidate is sent in one cycle with ``binv_valid`` = 1 and costs one
credit. It has these fields.

========= ============ ==================================================
Bits      Field        Meaning
========= ============ ==================================================
7:0       set          set index of the line
45:8      tag          tag of the line
61:46     presence     clusters to invalidate
65:62     tracker      tracker entry, returned in the completion
66        reason       0 victim of an allocate, 1 way retirement
71:67     reserved     0
========= ============ ==================================================

3.4 Completion
--------------

A completion (``bcmp_valid`` = 1) tells that every cluster named in a
back-invalidate has dropped the line. This includes a copy granted for an
allocate whose response was sent before the back-invalidate. A cluster that
receives a back-invalidate of a line while its own miss of that line is
outstanding uses the granted data once and then drops the line. The mesh
stop completes a back-invalidate without waiting for any response of the
slice.

Bits 3:0 of ``bcmp_data`` give the tracker entry; bits 11:4 are ignored. A
completion frees its entry. A completion for an entry that has no
back-invalidate outstanding is dropped and logged in LINK_LOG.

3.5 Credits
-----------

The mesh stop accepts back-invalidates into a buffer of eight entries. The
credit count is 8 when ``rst_n`` is released. Sending a back-invalidate
takes one credit, and each cycle with ``binv_credit`` = 1 returns one. The
count never exceeds 8: a credit returned at 8 is dropped and logged in
LINK_LOG. Credits and completions are independent.

4 Tag array and entries
=======================

Each of the 16 ways holds one 64-bit codeword for each of its 256 sets.

========= ============ ==================================================
Bits      Field        Meaning
========= ============ ==================================================
37:0      tag          tag of the line
39:38     state        0 invalid, otherwise the state given on allocate
55:40     presence     one bit for each four-core cluster
63:56     check        check bits of the SEC-DED code
========= ============ ==================================================

The code is a (64,56) Hsiao code. Data bit i (entry bits 55:0) has the H
column h(i), the i-th 8-bit value with exactly three ones in increasing
order (h(0) = 0x07, h(1) = 0x0B, h(2) = 0x0D, h(3) = 0x0E, h(4) = 0x13, and
h(55) = 0xE0). Check bit j is the XOR of every data bit i whose h(i) has bit
j set. On a read the syndrome is the stored check bits XOR those computed
from the data read.

=============================== ==========================================
Syndrome                        Outcome
=============================== ==========================================
0                               clean
one bit set                     correctable, a check bit is wrong
equal to h(i)                   correctable, data bit i is flipped
any other value                 uncorrectable
=============================== ==========================================

The all-zero word is the invalid codeword. Initialization and the repair of
an uncorrectable entry write it.

5 Operation
===========

5.1 Lookup, allocate and release
--------------------------------

A way can hit unless it is retired, or it is retiring and the walk has
already read the request's set in it. Both are decided when the request
issues (section 5.3) and kept until its compare, so a walk read that issues
behind the request does not hide the entry from it. An entry hits when it is
valid, correctable and its tag equals the request's.

A lookup changes no entry. A hit marks the way most recently used in the
set's replacement tree.

An allocate that hits sets the cluster's presence bit and records the
request's state. An allocate that misses writes the line into a victim way
with only the cluster's presence bit set. If the victim entry was valid, a
back-invalidate with reason 0 is sent for it with its own presence vector.
The written or updated way becomes most recently used.

A release that hits clears the cluster's presence bit, and the entry becomes
invalid when no bit is left. A release that misses changes nothing. A
release does not change the replacement tree.

5.2 Victim choice
-----------------

The candidates of an allocate are the ways that are neither retired nor
retiring and whose entry in the set is not uncorrectable. The victim is the
lowest-numbered invalid candidate. If every candidate is valid, the victim
is found by the set's tree pseudo-LRU, descending from the root towards the
side that its node bit names, and to the other side where the named one
holds no candidate.

The tree has 15 node bits. Node 0 is the root and node n has children
2n+1 and 2n+2. Nodes 7 to 14 choose between ways 2(n-7) and 2(n-7)+1. A node
bit of 0 names the lower-numbered side. Marking way w most recently used
sets every node on its path to name the side away from w. The trees start
at zero.

An allocate that misses and finds no candidate writes nothing, answers
``alloc_failed`` and poisons its set.

5.3 Pipeline and latency
------------------------

The request is accepted at edge E0. Without contention its response is
sampled with ``resp_valid`` = 1 at edge E6, a latency of 6 cycles (at most
7 is required). The queue holds REQ_QUEUE_DEPTH requests (section 9). A
request holds a queue entry from the edge at which it is transferred to the
edge at which it issues. Out of reset and initialization, ``req_ready`` is 1
at an edge exactly when fewer than REQ_QUEUE_DEPTH requests were held just
after the edge before.

The block issues at most one operation to the tag array a cycle, in this
order of priority.

1. The write of an allocate, release or scrub, four cycles after its issue.
2. A walk read, when one is due.
3. The scrub, when the scrub register holds an entry.
4. The request at the queue head.

Lookups are answered at one a cycle. An allocate or release takes one more
slot, for its write. Requests issue in order, and nothing stalls after
issue. A request issues only when its set is free and, for an allocate, a
tracker entry and a credit are reserved for it. An allocate that does not
need them returns them when its response is formed. A credit or completion
sampled at edge C can be reserved by an allocate that issues at edge C+2 or
later. A tracker entry or credit that an allocate issued at edge I returns
unused can be reserved by an allocate that issues at edge I+6 or later.

An operation issues at the edge at which it takes the tag array slot, E1
for a request without contention. For an operation that issues at edge I,
its events are sampled at the ports at the following edges.

================================ ===========================================
Event                            Edge
================================ ===========================================
Response of a request            I+5
Back-invalidate of a victim      I+5
Back-invalidate of a walked way  I+5+k for the k-th entry that the walk
                                 read finds valid and correctable (k from
                                 0, in increasing way order), one edge
                                 later for each cycle in which that entry
                                 or an earlier one waits (section 6.3)
================================ ===========================================

The victim, the scrub word and the walked entries share one tag return
path. A walked entry does not take it in a cycle that a victim (I+4) or a
scrub word (I+2) of an earlier operation takes. An allocate does not issue
while a walk read is due or in flight, or while walked entries wait.

5.4 Collisions
--------------

The table gives the outcome wherever operations meet on one set, line or
resource.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Case
     - Outcome
   * - Request to a set with an allocate, release or scrub in flight
     - Waits until that write is sampled. The request then sees the written
       entry, and an evicted line's back-invalidate is outstanding.
   * - Two requests to one line
     - Applied one at a time in request order, the replacement tree too.
   * - Lookup of a line with an outstanding back-invalidate
     - Answered with ``pending`` and the OR of the hit entry's vector and
       every matching back-invalidate's vector (the line may be held again
       in another way).
   * - Request to the set that the walk is reading
     - Waits until the walk has read that set in every retiring way and
       filled their tracker entries.
   * - Allocate and walk need the same free tracker entry or credit
     - Walked entries get the free entries and credits first. The allocate
       waits until the last walked entry of the set is in the tracker.
   * - Allocate with no free tracker entry or credit
     - Waits at the queue head; requests behind it wait too.
   * - Error found while the scrub register is busy
     - Not counted and not scrubbed now; a later read finds it again. An
       uncorrectable error still triggers its way (section 6.4).
   * - Two ways ask for retirement in one cycle, by a crossing or a trigger
     - Accepted in way order while at least one way would stay neither
       retired nor retiring; the rest are refused.
   * - Completion and credit in one cycle
     - Both are taken.
   * - Back-invalidates of one line
     - Each is sent; their completions can come in any order.
   * - AXI write and read pending together
     - A write is pending once both its AW and its W are accepted, and is
       then done first. Before that, the order of the write and a pending
       read is free.

6 Errors and way retirement
===========================

6.1 Detection, scrub and poison
-------------------------------

Every read of the tag array (lookup, allocate, release, walk and scrub)
decodes all the ways it reads. A read ignores errors only in the ways that
were retired when it issued. A way that retires while a read is in flight
is still decoded and reported by that read. A walk read decodes every way
that it reads, including the read that completes a way's walk.

An uncorrectable entry found in a way that was not retired at issue poisons
its set, also when a walk read finds it. A lookup of a poisoned set, or of a
set in which such an entry is found, is answered with ``error`` and every
presence bit set, on a hit as on a miss. Software clears poison bits through
the POISON registers (section 7).

The scrub register holds one entry. When a read finds an error (correctable
or uncorrectable) and the register is free, the register takes the set and
way and the error is counted once. When one read finds errors in several
ways, the register takes the lowest-numbered of them, and later reads find
the others. The scrub then issues as a read-modify-write of its set,
holding the set like an allocate. The register stays busy until the scrub's
write slot and is free again in the next cycle, so the error is not counted
a second time by the scrub's own read or by a read that issued just before
the scrub. A scrub whose way has retired by its issue reads and writes
nothing. If the way still reads correctable, the corrected word is written
back. If it reads uncorrectable, the invalid codeword is written, so the
line is given up and the poison bit of the set keeps it covered. If it reads
clean, nothing is written. A soft error is therefore counted once; a hard
fault is found and counted again after each scrub. Whether the register
takes an uncorrectable error or not, the error triggers its way (section
6.4).

6.2 Leaky buckets
-----------------

Each way has an 8-bit bucket that saturates at 255. A counted correctable
error adds 1 and a counted uncorrectable error adds 8. Every DRAIN_INTERVAL
cycles each bucket that is not zero loses 1. A DRAIN_INTERVAL of 0 stops the
drain. A write to DRAIN_INTERVAL restarts the interval count at the write.

6.3 Retirement
--------------

A way that is neither retired nor retiring asks for retirement in every
cycle in which its bucket is at or above THRESHOLD, and in the cycle after a
trigger (section 6.4). A THRESHOLD of 0 turns bucket retirement off; an
uncorrectable error still retires its way. A request is accepted, in way
order, only while at least one way would stay neither retired nor retiring,
so when every way in service asks in one cycle, the highest is refused. A
refused way stays in service and its bit in RETIRE_REFUSED is set. An
accepted way is retiring. It leaves victim choice at once and joins the
walk. A way whose bucket is at or above THRESHOLD after an edge is retiring,
or refused, from the next edge. An error counted by a read issued at edge I
reaches its bucket at edge I+4.

One walk serves every retiring way. While a way is retiring, one walk read
issues at most every 16 cycles, and one read a set reads the walk pointer's
set in every way that is retiring when it issues. A way accepted after that
read joins the walk at the next set, and a way's start set is the first set
that a walk read reads in it.

Every entry that the read finds valid and correctable waits in its way
until the tag return path, a tracker entry and a credit are free, and then
fills a tracker entry, one a cycle in increasing way order. A
back-invalidate with reason 1 is sent for each. An uncorrectable entry
poisons the set. The set stays held, and the pointer stays, until the last
of them is in the tracker.

The pointer then moves to the next set, modulo 256, at the edge at which
that last entry fills the tracker, one edge before its back-invalidate is
sampled. For a read issued at edge I that finds n such entries and never
waits, that is edge I+3+n, or I+4 when n is 0 or 1. The next walk read can
issue at the following edge, and at least 16 cycles after the previous one.
A way whose walk ends at that set is retired from the edge at which the
pointer moves: a read that issues at that edge or later neither hits in the
way nor reports its errors, and a read that issued earlier still does both
(sections 5.1 and 6.1). The way is retired when the pointer has come back to
its start set. The pointer is 0 after reset and is not reset by the end of a
walk.

A set therefore takes 16 cycles of the walk, or 4+n cycles when n is more
than 12. From the crossing or trigger to retired, a walk takes at most 5,000
cycles under full lookup load when the link returns credits and completions
without delay, for any number of retiring ways: with 15 ways retiring
together and every entry valid, 256 sets of 19 cycles take 4,864 cycles.

6.4 Retirement at an uncorrectable error
----------------------------------------

A read that finds an uncorrectable entry in a way that was in service at the
read's issue triggers that way. Every kind of read does: lookup, allocate,
release and scrub, the scrub's own read included. The trigger does not
depend on the scrub register, busy or taking a lower way's error, nor on
what the other ways of the set hold. A way that is retiring or retired
triggers nothing. A walk read reads only retiring ways, so it never
triggers.

The trigger is a register of one bit a way, loaded at E4 of the read. A
triggered way asks for retirement in the following cycle, together with the
ways whose buckets ask in that cycle, under the rule of section 6.3. For a
read issued at edge I the way is retiring, or refused, from edge I+4, one
edge before the read's response is sampled. An allocate that issues at I+2
or later no longer chooses the way as victim; one that issues at I+1 still
may. A refused way stays in service and asks again at its next trigger.

The trigger changes no count. The error adds 8 to the bucket and 1 to
UE_COUNT, and is logged in ERR_LOG, only when the scrub register takes it,
and the errors of a retiring way are counted as before. Every trigger,
accepted or refused, is recorded in UE_CAPTURE (section 7).

The table gives the outcome where a trigger meets another event on its way,
its set or UE_CAPTURE.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Case
     - Outcome
   * - One read finds uncorrectable entries in several ways in service
     - Every one of them is triggered in the same cycle and asks in way
       order. UE_CAPTURE takes the lowest.
   * - Reads of the same error one after the other
     - The first read triggers. A read issued one cycle later or more finds
       the way retiring and triggers nothing, unless the first was refused.
   * - Trigger while the walk is under way
     - The way is accepted and joins the walk at the next set, as after a
       crossing. The walk of the other ways goes on unchanged.
   * - Trigger of the last way in service
     - Refused. The way stays in service, its RETIRE_REFUSED bit is set and
       UE_CAPTURE records the trigger. If the scrub register took the error,
       the scrub's own read triggers again and is refused again.
   * - Trigger of a way whose crossing was refused
     - The way is the last in service, and the trigger is refused too.
   * - Trigger and the crossing of another way in one cycle
     - Both ask in that cycle and are taken in way order.
   * - Trigger in the cycle in which UE_CAPTURE bit 31 is cleared
     - The register takes the new set and way, and bit 31 stays 1. Bit 30
       is not set by this trigger.
   * - UE_CAPTURE read, then a trigger, then bit 31 cleared alone
     - Bit 30, set by the trigger, stays 1, so the register shows that an
       error came after the read.
   * - ``rst_n``
     - Clears the trigger and UE_CAPTURE, and every way returns to service
       (section 8).
   * - ``axi_rst_n`` alone
     - A read of UE_CAPTURE in progress is dropped. The register and the
       triggers are not disturbed; a trigger during the reset is recorded,
       and a read after the reset returns the register as it stands.

7 Registers
===========

The AXI4-Lite port is a 32-bit slave with a 12-bit address. It carries out
one transfer at a time. A transfer can be accepted while another is carried
out, and it is carried out after that one's response. AWVALID and WVALID may
come in either order. Byte lanes with WSTRB 0 are not written. Writes to
read-only bits are ignored. Bits that the map does not list read 0 and
ignore writes (THRESHOLD 31:8, STATUS 7:2 and 31:16, for example). An
address with bits 1:0 not zero answers SLVERR (2), whether or not the map
holds its word (0x101 answers SLVERR). An aligned address that the map does
not hold answers DECERR (3), and every other access OKAY (0). A read
answered SLVERR or DECERR returns 0. The
registers have the following offsets and reset values.

.. list-table::
   :header-rows: 1
   :widths: 8 22 8 14 48

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x53460100
     - block identifier and version
   * - 0x004
     - CONFIG
     - RO
     - see text
     - 7:0 REQ_QUEUE_DEPTH, 15:8 tracker entries (16), 23:16 credits (8),
       31:24 ways (16)
   * - 0x008
     - STATUS
     - RO
     - 0x00000000
     - 0 initialization done, 1 walk active (1 while a way is retiring),
       15:8 walk pointer
   * - 0x00C
     - THRESHOLD
     - RW
     - 0x00000040
     - 7:0 bucket retirement threshold, 0 turns bucket retirement off
   * - 0x010
     - DRAIN_INTERVAL
     - RW
     - 0x00001000
     - 23:0 drain interval in cycles
   * - 0x014
     - WAY_RETIRED
     - RO
     - 0x00000000
     - 15:0 retired ways
   * - 0x018
     - WAY_RETIRING
     - RO
     - 0x00000000
     - 15:0 retiring ways
   * - 0x01C
     - RETIRE_REFUSED
     - W1C
     - 0x00000000
     - 15:0 refused crossings
   * - | 0x020
       | 0x024
       | 0x028
       | 0x02C
     - | BUCKET0
       | BUCKET1
       | BUCKET2
       | BUCKET3
     - RO
     - 0x00000000
     - bucket of way 4k+j in bits 8j+7:8j of BUCKETk
   * - 0x030
     - ERR_LOG
     - W1C
     - 0x00000000
     - 7:0 set, 11:8 way, 12 uncorrectable, 30 overflow, 31 valid
   * - 0x034
     - CE_COUNT
     - RO
     - 0x00000000
     - 15:0 counted correctable errors
   * - 0x038
     - UE_COUNT
     - RO
     - 0x00000000
     - 15:0 counted uncorrectable errors
   * - 0x03C
     - ALLOC_FAIL
     - RO
     - 0x00000000
     - 15:0 failed allocates
   * - 0x040
     - LINK_LOG
     - W1C
     - 0x00000000
     - 3:0 last stray completion's entry, 8 stray completion, 9 stray credit
   * - 0x044
     - LINK_STATUS
     - RO
     - 0x00100008
     - 3:0 free credits, 20:16 free tracker entries
   * - 0x048
     - UE_CAPTURE
     - W1C
     - 0x00000000
     - 7:0 set, 11:8 way, 30 overflow, 31 valid
   * - | 0x080
       | 0x09C
     - | POISON0 to
       | POISON7
     - W1C
     - 0x00000000
     - bit b of POISONk is set 32k+b

The counters saturate at 0xFFFF. ERR_LOG takes the set, way and kind of the
first counted error while bit 31 is 0, and sets bit 30 for every later one.
Writing 1 to bit 31 clears bits 31 and 30. An error counted in the cycle in
which bit 31 is cleared is taken as a first error: it loads the set, way
and kind and sets bit 31, and bit 30 stays 0. Writing 1 to bit 8 or 9 of
LINK_LOG clears it. A W1C bit that is set again in the cycle it is cleared
stays set.

UE_CAPTURE records the triggers of section 6.4. A trigger while bit 31 is
0, or in the cycle in which bit 31 is cleared, loads the set of the read and
the lowest triggered way into bits 7:0 and 11:8 and sets bit 31. A trigger
while bit 31 is 1 and stays 1 sets bit 30 and changes nothing else. Bits 31
and 30 are cleared separately, each by writing 1 to it; bits 11:0 keep the
last location until a trigger loads them. The register is updated at edge
I+4 of the read that triggers, and is reset by ``rst_n`` only.

Software must clear a POISON bit only after the lines of its set have been
flushed from the clusters. The poison bit can be the only record that the
line of an uncorrectable entry is still held in a cluster.

A write takes effect in the core before its B response is sent. A read
returns a value that the register held between the acceptance of AR and
RVALID.

8 Resets and initialization
===========================

Each reset is asserted asynchronously and released synchronously, through a
two-flop synchronizer followed by two plain flops. All logic except the
synchronizers uses that last output synchronously, so assertion too takes
effect on a clock edge, in the same cycle for every flop of the domain. Two
uses of earlier stages are the exceptions. The AXI slave's ready registers
also see the core synchronizer's first plain flop, which falls one ``clk``
edge before the domain's reset, and ``s_axi_bvalid`` and ``s_axi_rvalid``
are gated at the ports by the AXI synchronizer's second stage, which
``axi_rst_n`` clears asynchronously, so they fall with the pin itself.

``rst_n`` must be held low for at least 16 ``clk`` cycles and ``axi_rst_n``
for at least 8 ``axi_clk`` cycles, with both clocks running. Both may be
asserted together, in any order and at any phase.

=============== ============================================================
Reset           What it does
=============== ============================================================
rst_n alone     The core domain returns to its reset state. Queued and
                in-flight requests are dropped with no response, the tracker
                is emptied, the credit count is 8 again, every way is in
                service, buckets, counters, logs and poison bits are 0, and
                the registers take their reset values. The reset reaches the
                domain on the third ``clk`` edge after ``rst_n`` falls.
                ``req_ready``, ``resp_valid`` and ``binv_valid`` are 0 from
                then on, and a request accepted before is dropped with the
                rest. The mesh stop is reset by the same ``rst_n``, so no
                credit or completion from before the reset arrives after it.
                The AXI slave accepts no new transfer while the core domain is
                in reset. ``s_axi_awready``, ``s_axi_wready`` and
                ``s_axi_arready`` are 0 at every ``axi_clk`` edge after the
                third ``clk`` edge, until the domain leaves its reset, so a
                transfer presented then waits and is carried out afterwards.
                A transfer accepted before is answered SLVERR. A write of
                which only AW or only W was accepted when the domain enters
                reset is carried out after the reset.
axi_rst_n alone The reset reaches the AXI domain on the third ``axi_clk``
                edge after ``axi_rst_n`` falls. ``s_axi_bvalid`` and
                ``s_axi_rvalid`` are 0 from the fall itself, and every other
                valid and ready output is 0 from the domain's reset on. The
                slave returns to idle and a transfer in progress is dropped.
                A register write is done in full or not at all. The core
                domain and its registers are not disturbed.
=============== ============================================================

After ``rst_n`` is released, an initialization writes the invalid codeword
into all 256 sets of every way and zero into the whole replacement store.
``req_ready`` stays 0 until it ends, 260 cycles at most after release.
STATUS bit 0 is set at the edge at which ``req_ready`` rises. The registers
can be accessed during initialization.

9 Parameters
============

The block has one parameter.

================ ======= ======= ==========================================
Name             Default Range   Use
================ ======= ======= ==========================================
REQ_QUEUE_DEPTH  24      8 to 24 request queue entries
================ ======= ======= ==========================================

10 Scan
=======

In shift mode (``scan_en`` = 1) ``clk`` and ``axi_clk`` are both driven at
10 ns by the tester. Every functional flop except the reset synchronizers'
is on one of 16 chains, from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to
14 are clocked by ``clk`` and chain 15 by ``axi_clk``. The clock gates pass
the clock while ``scan_en`` is 1. In functional mode ``scan_out`` is driven
by the last flop of each chain, and its value has no meaning.

11 Closed design
================

The closed design is the design before the late change, whose RTL is frozen
and whose testbench passes unchanged on it. It differs from this
specification only as the table gives.

============================ ============================ ======================
Item                         Closed design                After the late change
============================ ============================ ======================
Uncorrectable error in a     counted; retires the way     also retires the way
way in service               only through its bucket      at once (section 6.4)
THRESHOLD 0                  turns all retirement off     turns bucket retirement
                                                          off
UE_CAPTURE (0x048)           reads 0, writes ignored      section 7
============================ ============================ ======================

12 Speed grade 1.2 GHz
======================

The 1.2 GHz grade has the ports, field maps, registers, ordering and resets
of this document and counts every time in the same ``clk`` cycles. Only
its clocks and port timing differ, as the table gives. Budgets are counted
from the mean clock arrival at the block's registers.

==================================== ============ =============================
Item                                 Value        Notes
==================================== ============ =============================
``clk``                              0.833 ns     1.2 GHz
``axi_clk``                          1.666 ns     rising on every other ``clk``
                                                  rising edge
Scan shift, both pins                10 ns
``req_valid``, ``req_data`` in       334.1 ps     40.1% of ``clk``
``req_ready``, ``resp_*`` out        374.1 ps     44.9% of ``clk``
``binv_*`` out, ``binv_credit``,     418.2 ps     50.2% of ``clk``
``bcmp_*`` in
``s_axi_*`` in and out               801.4 ps     48.1% of ``axi_clk``
==================================== ============ =============================

The drain interval and the other counts in ``clk`` cycles are 11% shorter
in time than on the 1.067 GHz part, so software programs them for the
grade's clock.
