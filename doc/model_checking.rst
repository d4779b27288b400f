.. ============================================================================
.. model_checking.rst   Murphi models of the protocol and the pipeline
.. ============================================================================

==========================
Manaus-SF model checking
==========================

1 Models
========

Two Murphi models check the rules of the interface specification before
and beside the RTL. ``make model`` compiles each with rumur, builds the C
with ``-O2 -mcx16`` and runs it under a five-minute limit. The models are
not run in CI.

The models hold the following.

============= ===================================================== ==========
Model         Size                                                  Status
============= ===================================================== ==========
sf_messages   2 clusters of 2 L2 caches, 2 lines, 1 way, 2 tracker  passes
              entries, 1 credit, a request queue of 2
sf_pipeline   2 sets, 3 ways, 3 tags, 3 tracker entries, 3          fails,
              credits, a walk read every 2 cycles                   see 3
============= ===================================================== ==========

2 Message model
===============

The message model holds the home agent, the slice, the mesh stop and the
L2 caches. A core's miss makes the home agent look the line up and allocate
it for its cluster before the line is granted, and a release is sent only
when no L2 of the cluster holds the line any longer. A back-invalidate goes
to every cluster in its vector, each L2 drops the line and acknowledges,
and the mesh stop completes.

Every message that a state does not expect is an error, and these
properties hold in every state:

- inclusion: every L2 that holds a line has its cluster present in the
  slice's entry or in an outstanding back-invalidate of the line, and every
  lookup response names it;
- credits are conserved and never exceed the count;
- a valid entry names at least one cluster;
- a tracker entry stays busy while its back-invalidate is outstanding and
  is never reused before its completion;
- responses come in request order, and nothing deadlocks.

The model explored 1,394,823 states and fired 6,709,480 rules in 42 s with
no error. It leaves out errors, retirement and the pipeline's timing, which
the pipeline model holds, and it has one way, so victims are forced on
every second line.

3 Pipeline model
================

The pipeline model steps the queue head, the set holds of read-modify-
writes, the write slot four cycles after issue, the scrub register, the
walk reads with their reservations and tag returns, and the replacement
order, cycle by cycle. It is not finished. Its current version reports a
deadlock after 386 states, which has not yet been analysed, so it is not
yet known whether the fault lies in the model or in the rules. The review
rows that rest on it (R2, C1 and C4) stay open until it passes; their
testbench runs pass.
