.. ============================================================================
.. model_checking.rst   Murphi models of the protocol and the pipeline
.. ============================================================================

==========================
Manaus-SF model checking
==========================

1 Models
========

Two Murphi models check the coherence rules of the slice. The message model
(``model/murphi/sf_messages.m``) holds the home agent, an abstract slice,
the mesh stop and the L2 caches of the clusters, and exchanges messages
between them in every order. The pipeline model
(``model/murphi/sf_pipeline.m``) steps the lookup pipeline cycle by cycle
with the tag array, the replacement trees, the scrub register, the walk and
the tracker. Both are sized at the smallest size at which requests collide,
and a message or an operation that a state does not expect is an error.

``make model`` compiles each model with rumur, builds the verifier with
``cc -O2 -mcx16`` and runs it on 4 threads under a limit of 300 s. A model
fails on an error, a deadlock, an unproven liveness property or the time
limit. The models are not run in CI. The last run, on 2 threads
(``MODEL_THREADS=2``), gave the following results.

============ ====================================== ========= ======== ======
Model        Size                                   States    Run time Result
============ ====================================== ========= ======== ======
sf_messages  2 clusters of 2 L2 caches, 2 lines,    1,394,823 61 s     pass
             1 set of 1 way, 2 tracker entries,
             1 credit
sf_pipeline  2 sets, 3 ways, 2 lines a set,         1,719,467 153 s    pass
             1 tracker entry, 1 credit, a walk read
             due in the cycle after the walk
             releases its last set
============ ====================================== ========= ======== ======

The run times include the liveness proofs, which take about three quarters
of the pipeline model's time.

2 Message model
===============

2.1 Contents
------------

A core's miss goes to the home agent, which handles one transaction a line
at a time. It sends a lookup and then an allocate for the core's cluster,
and grants the line after the allocate's response. When the last L2 of a
cluster drops a line, the cluster sends an eviction notice, and the home
agent sends a release and answers the notice after the release's response.
The slice answers requests in order from a queue of two. An allocate waits
at the queue head for a free tracker entry and a credit. An allocate that
misses while the one way is valid evicts that way's line and sends a
back-invalidate with the entry's vector. The mesh stop holds one back-invalidate (its credit
buffer), returns the credit when it forwards it, sends it to every cluster
in the vector, and completes it when the last cluster has answered. Each
cluster drops the line in every L2 and answers.

Inclusion is checked in every state and on every response that the home
agent receives. Every L2 that holds a line, or has been granted it, has its
cluster named by the slice's entry or by an outstanding back-invalidate of
the line, and every response names it. Credits are conserved and stay
within the count, a tracker entry is busy while its back-invalidate is
outstanding and is never refilled before its completion, responses come in
request order, and every miss can still be granted (a liveness property).
A response that the home agent did not ask for, a completion for a free
entry, a credit above the count, a second eviction notice and an
acknowledge that nobody waits for are errors.

2.2 Left out
------------

The model leaves out the following.

- Errors, retirement and the pipeline's timing. A retirement
  back-invalidate differs from a victim's only in its reason bit.
- The replacement tree. With one way there is no choice of victim.
- The state field of an entry, and any ownership beyond presence.
- More than one line in an L2 at a time, and more than two misses
  outstanding in the system.
- Delay of credits and completions on their way to the slice. A delay
  there only holds a credit or a tracker entry longer.

The two L2 caches of a cluster are interchangeable, so the model keeps the
number of L2 caches of a cluster in each state of a line rather than each
L2 by itself.

3 Pipeline model
================

3.1 Contents
------------

An operation issued in cycle n passes the stages in the following cycles.

======= ======= ===========================================================
Cycle   Stage   Work in the model
======= ======= ===========================================================
n       I       issue, set holds, reservations, retired and walked masks
n+1     R       tag array read
n+2     M       compare, tracker match, error detection, scrub capture,
                walked entries captured, scrub word on the tag return bus
n+3     S       hit select, victim choice, replacement update, reservations
                returned
n+4     O       write slot of a read-modify-write, victim's tag to the
                tracker, back-invalidate sent, first walked entry to the
                tracker
n+5             response sampled by the home agent
======= ======= ===========================================================

The issue slot goes, in this order, to the write of a read-modify-write, a
due walk read, the scrub and the queue head. Allocates, releases and scrubs
hold their set until their write. A walk read reads the pointer's set in
every retiring way, and each valid correctable entry that it finds waits
in its way. From stage O on, the lowest waiting entry fills a tracker entry
in each cycle in which a tracker entry and a credit are free and no victim
or scrub word takes the tag return bus. The walk read holds its set, and
the pointer stays, until the last of them is in the tracker. The pointer
then moves, and a way whose walk ends there retires. An allocate reserves a
tracker entry and a credit at issue, and it does not issue while a walk
read is due or holds its set. The model keeps the walk pointer, each way's
start set, the ways read at the pointer's set and the waiting entries with
their tags.

The home agent's side holds the lines that it has granted. A lookup or
allocate response must name a held line's cluster (hit, pending or error).
The model also checks that no operation reads a set whose read-modify-write
has not written yet, that no two tags meet on the tag return bus, that a
back-invalidate never goes out without a tracker entry and a credit and a
victim's never without its reservation, that every valid entry of a
retiring way is back-invalidated exactly once before the way retires, that
a line of an uncorrectable entry is never given up without poison, that an
error is counted once until its scrub, and that responses come in request
order. Liveness properties check that the queue head and the scrub can
always become ready to issue again and that the walk can always end.

3.2 Left out
------------

The state space grows fast with the sizes, so the model was cut down as
follows.

- Two lines a set. With three ways an allocate that misses then never finds
  two valid candidates, so the replacement tree is not kept, and finding
  P2 needed three lines.
- One tracker entry and one credit, so the second walked entry of a set
  always waits for a completion. Finding P4 needed three of each.
- One cluster, so presence is one bit. The pending OR rule is the message
  model's.
- Way 2 never crosses, way 1 crosses only after way 0, and exploration
  stops once both are retired. Ways 0 and 1 take the first lines of a set,
  so a walk read can find two valid entries.
- At most two requests in flight, both to one set, and only one while a way
  is retiring or an error is present.
- One error at a time, in set 0, and exploration stops once a poisoned
  set's entry has been given up. Poison is never cleared, and no fault is
  stuck.
- The leaky buckets and thresholds. A crossing is an event of the model.
- A walk read is due in the cycle after the walk has released its last
  set, or after the crossing that starts the walk, and not at least 16
  cycles after the previous read. While a way is retiring, an allocate can therefore issue
  only in the cycle of a release. With the due cycle left free, the model
  passed in 7.7 million states but took 652 s on 2 threads.
- The back-invalidate's forward, the clusters' drop, the credit and the
  completion happen as one event.

4 Findings
==========

4.1 Counterexamples
-------------------

Each counterexample below was found by a run of a model written to the plan
and the specification alone. The model was then changed to the decision in
the last column and passes with it.

.. list-table::
   :header-rows: 1
   :widths: 6 42 52

   * - ID
     - Trace in short
     - Decision
   * - M1
     - A core of cluster 1 misses line X, and X is allocated for cluster 1.
       Before the grant reaches the core, an allocate of line Y for
       cluster 0 evicts X and sends its back-invalidate to cluster 1. The
       cluster finds no copy, answers, and the completion frees the tracker
       entry. The grant then arrives, and the core holds X with no record in
       the slice.
     - An L2 that receives a back-invalidate of a line while its own miss
       of that line is outstanding uses the granted data once and drops the
       line. A completion therefore also covers a grant in flight.
   * - M2
     - Cores 0 and 1 of cluster 1 miss X. Core 0 is granted X and evicts
       it while core 1's miss is still queued at the home agent, so the
       cluster sends an eviction notice. The home agent allocates X for
       core 1, then sends the release, which clears cluster 1's bit while
       core 1 holds X.
     - A cluster counts an L2 with an outstanding miss of the line as a
       holder and sends no eviction notice while one exists.
   * - M3
     - A core of cluster 1 evicts X (eviction notice sent) and misses X
       again. The home agent takes the miss before the notice, allocates X
       for cluster 1 and grants it, then sends the release, which clears
       the bit of a line that the core holds.
     - A cluster sends no miss of a line while its eviction notice of that
       line is unanswered, so the release reaches the slice before any
       later allocate of the line for that cluster.
   * - P1
     - Line X is valid in set 1 of way 0, which is retiring. A lookup of X
       issues in cycle n, and the walk read of set 1 issues in cycle n+1
       and moves the pointer on. At the lookup's compare in cycle n+2 way 0
       already counts as walked at set 1, but the tracker entry is filled
       only in cycle n+5, so the lookup misses without pending and X's
       cluster is reported absent.
     - A request takes the retired and walked masks at issue and keeps them
       to its compare.
   * - P2
     - Ways 0 and 1 of set 0 hold lines A and B and way 2 is retiring. A
       lookup of A hits way 0 in cycle n, and an allocate of line C issues
       in cycle n+1. The replacement store that the allocate read at issue
       misses the lookup's update, so way 0 is chosen. Requests applied in
       order choose way 1.
     - Victim choice takes the tree in stage S with the updates of the up
       to three operations ahead bypassed into it.
   * - P3
     - Line Z is valid in set 0 of way 1, the last set of its walk. The
       walk read of set 0 issues and retires the way. A double-bit error in
       Z's entry is found in stage M by that walk read and by a lookup
       issued just before it, both of which already see the way as retired
       and ignore the error. Z is given up without a back-invalidate and
       without poison.
     - A read treats a way as retired only if it was retired when the read
       issued, and a walk read always decodes the ways that it reads. An
       uncorrectable entry found so poisons the set. Errors in ways retired
       by then are not counted or scrubbed.
   * - P4
     - Ways 1 and 2 are retiring, and the walk read of set 0 reads both of
       them and finds both entries valid. An allocate to set 1 issues in the
       next cycle and evicts a valid entry. Its victim's tag and the walk's
       second tag need the tag return bus in the same cycle.
     - An allocate does not issue while a walk read is due or holds its
       set, so its victim never meets walked entries. A walked entry takes
       the bus only in a cycle that no victim or scrub word of an earlier
       operation takes.

4.2 Testbench cases
-------------------

Each counterexample is a named case of the testbench, checked at the ports
against the interface specification. A case runs inside the bench run given
in the following table and prints its own PASS or FAIL line, and a failed
case fails its run. Line X is in set s, and clusters are named by their
presence bit. Issue edges are found from the ports, five cycles before a
response or before the first back-invalidate of a walk read.

.. list-table::
   :header-rows: 1
   :widths: 6 28 66

   * - ID
     - Run and case
     - Case and check
   * - M1
     - ``pending``, ``binv_before_grant``
     - Allocate X for cluster 1, fill the set, and steer the tree to X's way
       with lookups. An allocate for cluster 0 then evicts X, with the
       completion held back, and its back-invalidate must carry X's set,
       tag and presence. Lookups of X before the completion answer pending
       with presence 1. Of lookups sent in every cycle across the
       completion, those answered before it have pending, those accepted
       after it have no pending and presence 0, and none has pending after
       one without.
   * - M2
     - ``pending``, ``release_after_second_allocate``
     - Allocate X for cluster 1 twice back to back, then release X for
       cluster 1 and look X up. The second allocate hits with presence 1
       and the first one's state, the release hits, and the lookup misses
       with presence 0. The next allocate of the set takes X's way, so the
       entry was left invalid, and no back-invalidate is sent.
   * - M3
     - ``pending``, ``release_then_allocate``
     - Release X for cluster 1 and allocate X for cluster 1 in the next
       cycle. The release hits, the allocate misses and writes X's old way,
       and a following lookup hits with presence 1.
   * - P1
     - ``pending``, ``lookup_into_walk_read``
     - Cross the threshold of X's way, and once the walk has read set s-1
       send lookups of X in every cycle. Every lookup issued before the walk
       read of set s hits with X's cluster, one of them in the cycle just
       before, and every later one misses with pending and X's cluster.
   * - P2
     - ``basic``, ``lookup_then_allocate_victim``
     - Fill all 16 ways of set s. Look up the line of the way that the tree
       names, then allocate a new line of set s in the next cycle, and
       repeat with two and three lookups ahead, each of the way named after
       the ones before. The allocate evicts the way that the tree gives
       after the lookups, never a looked-up way, and its back-invalidate
       carries the evicted line.
   * - P3
     - ``errors``, ``double_error_in_last_walked_set``
     - Allocate Z in set 255 and a line in set 254 of the same way, and
       cross that way's threshold with the walk pointer at 0. Once set 254
       is walked, inject a double-bit error into Z's entry. After
       retirement no back-invalidate names Z, POISON7 reads only bit 31,
       UE_COUNT has risen by one, and every lookup of Z answers error with
       every presence bit set.
   * - P4
     - ``walk_join``, ``two_way_walk_then_allocate``
     - Ways 0 and 1 hold lines in sets 0 to 31, and sets 128 to 135 are
       full. Cross both ways and keep allocates of the full sets waiting at
       the queue head while the walk reads sets 0 to 31. Each walk read
       must send its two back-invalidates in consecutive cycles in way order
       with the walked lines. No allocate may issue before the walk read's
       set is released at I+5, as its second walked entry fills the
       tracker, and at least one allocate that waited at the queue head must
       issue at I+5.

Each case was seen to fail once on a copy of the RTL with one fault, run
alone, with the following first failure. The allocate fault also trips an
assertion of the RTL, so that copy was built without assertions.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Fault in the copy
     - First failure
   * - Completions never free an entry
     - ``binv_before_grant``, pending without an outstanding
       back-invalidate
   * - A release does not hold its set
     - ``release_after_second_allocate`` and ``release_then_allocate``, a
       hit where a miss is expected
   * - Requests do not wait for the walk read of their set
     - ``lookup_into_walk_read``, lookups issued after the walk read hit
   * - No bypass of the tree update one operation ahead
     - ``lookup_then_allocate_victim``, wrong victim way
   * - Errors in retiring ways ignored at compare
     - ``double_error_in_last_walked_set``, POISON7 and UE_COUNT unchanged
   * - Allocates do not wait for the tag return path
     - ``two_way_walk_then_allocate``, a walk back-invalidate with a line
       that no retiring way holds

4.3 Decisions
-------------

The following had to be decided to write the models. Those visible at the
ports are among the specification changes in section 5.

- The home agent handles one transaction a line at a time and looks a
  missed line up before it allocates it.
- A release is applied in request order like any other request, so the
  home agent, not the slice, keeps a release behind an allocate of the
  same line and cluster.
- The mesh stop completes a back-invalidate without waiting for any
  response of the slice. With a cluster that holds its answer until its
  own miss is granted, the message model deadlocks: the allocate waits for
  a tracker entry, the entry for the completion and the completion for the
  grant.
- The walk pointer moves, and a way whose walk ends there retires, in the
  cycle in which the last walked entry of the set fills the tracker, or in
  the walk read's stage O when it finds none. The set stays held until
  then. A way that crosses while a set is held joins at the next set.
- The scrub word takes the tag return bus in stage M, so the scrub does
  not issue two cycles after an allocate, whose victim takes the bus in
  stage O. The specification leaves this to the design.
- The scrub register stays busy until the scrub's write slot. Freed at
  issue, it takes the same error again from a read issued just before the
  scrub, and the error is counted twice. A scrub of a way that has retired
  before the scrub issues is dropped. One that has issued keeps the
  register to its write slot, even when its way retires in flight. A
  version of the model with the due cycle of the walk read left free
  dropped it there too. The scrub's own read then took a new error into
  the emptied register, the write slot emptied it, and the next read
  counted that error again. The model as run does not reach that case.
- A read-modify-write whose write has nothing to change still takes its
  write slot.
- Poison is never cleared in the models. Clearing a poison bit gives up the
  only cover of a line lost in that set.

5 Specification changes
=======================

The findings led to the following changes, which are now in the interface
specification.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Section
     - Change
   * - 3.1
     - A release states that no L2 cache of the cluster holds the line or
       has a miss of it outstanding. The home agent sends it ahead of any
       later allocate of that line for that cluster (M2, M3).
   * - 3.4
     - A completion covers a copy granted for an allocate that was answered
       before the back-invalidate was sent. The mesh stop completes a
       back-invalidate without waiting for any response of the slice (M1).
   * - 5.1
     - Whether a way is retired, and whether the walk has read the
       request's set in it, is decided when the request issues (P1).
   * - 5.3
     - An allocate does not issue while a walk read is due or in flight or
       while walked entries wait, and a walked entry does not take the tag
       return path in a cycle that a victim or a scrub word of an earlier
       operation takes (P4). The section also gives the edges, counted from
       the issue, at which responses and back-invalidates are sampled, so
       that the rule can be checked at the ports.
   * - 6.1
     - A read ignores errors only in ways that were retired when it issued.
       A walk read decodes every way that it reads, and an uncorrectable
       entry that it finds poisons the set. The scrub register is free
       again after the scrub's write slot (P3).
   * - 7
     - Software clears a POISON bit only after the lines of its set have
       been flushed from the clusters.

P2 needed no change, because section 5.4 already applies requests one at a
time in order, the replacement tree too.

6 Checks seen to fail
=====================

Each check was seen to fail once on a model with one rule undone, or two
where the first keeps the second from mattering. The table gives the first
error and the states explored up to it.

.. list-table::
   :header-rows: 1
   :widths: 46 40 14

   * - Change to the model
     - First error
     - States
   * - sf_messages, tracker vector alone on a pending lookup
     - response omits a cluster that holds the line
     - 3,129
   * - sf_messages, no drop after a grant (M1)
     - inclusion
     - 303
   * - sf_messages, notice counts valid copies only (M2)
     - second eviction notice of one line
     - 227
   * - sf_messages, miss while the notice is unanswered (M3)
     - inclusion
     - 1,062
   * - sf_messages, allocate without a credit
     - back-invalidate sent without a credit
     - 301
   * - sf_messages, cluster answers a back-invalidate only after its own
       grant
     - deadlock
     - 36,473
   * - sf_pipeline, masks taken at compare (P1)
     - response omits a cluster that holds the line
     - 16,648
   * - sf_pipeline, no set hold by a read-modify-write
     - set read before the write of its read-modify-write
     - 74
   * - sf_pipeline, scrub register freed at issue
     - error counted twice before its scrub
     - 7,326
   * - sf_pipeline, walk read ignores the errors that it finds
     - line of an uncorrectable entry given up without poison
     - 16,296
   * - sf_pipeline, no set hold by the walk
     - response omits a cluster that holds the line
     - 25,068
   * - sf_pipeline, pointer moves while walked entries wait
     - way retired with a valid entry not back-invalidated
     - 226,682
   * - sf_pipeline, walked entry takes the tag return bus in any cycle
     - two tags on the tag return bus in one cycle
     - 200,806
   * - sf_pipeline, no allocate stand-back, walked entry takes the tag
       return bus in any cycle (P4)
     - two tags on the tag return bus in one cycle
     - 245,297
   * - sf_pipeline, no allocate stand-back, walked entry takes a reserved
       tracker entry
     - tracker and credit counts (invariant)
     - 11,393

The following changes were not caught, and the model passed with each.

- Status taken at compare (P3), in 1,719,319 states. A way now retires
  only after the walk read that ends its walk has passed stage M, so the
  case of P3 does not arise in the model. The rule stays in the
  specification, and P3 keeps its testbench case.
- No allocate stand-back alone, in 1,976,250 states. Walked entries yield
  the bus to a victim, and the one tracker entry reserved by the allocate
  holds them back, so only the walk takes longer. Liveness in rumur asks
  only that a ready state can be reached, which a quiet home agent always
  allows, so the first claim of the walked entries rests on the testbench
  and not on the model.
- A walked entry that takes a reserved tracker entry, with the stand-back
  kept. Every allocate has used or returned its reservation by its stage
  O, before a later walk read returns its first entry.
- A scrub that issues two cycles after an allocate. While a way is
  retiring, an allocate issues only in the cycle of a release, in which a
  waiting scrub would go first. The only read that can give the scrub
  register an error two cycles later is the allocate's own, whose set
  stays held.
