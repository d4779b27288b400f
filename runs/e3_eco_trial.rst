.. ============================================================================
.. e3_eco_trial.rst   First trial of the late change's ECO on run R7
.. ============================================================================

==========================================
E3, first trial of the ECO on run R7
==========================================

The late change was applied as an ECO (``make eco``) to the routed database
of run R7, which was the newest finished database when the ECO flow was
written. R7 was built from the frozen RTL of commit 5adf207, before the
walk change, and has neither the spare kits nor the late change region.
The RTL patch applies to that RTL with small offsets (``patch --dry-run``:
fuzz 2 in one hunk of the top level, offsets elsewhere), so the trial used
a copy of R7's RTL with the patch applied. New cells went into free sites.
The closed level's build folder and R7's databases were only read.

.. code-block:: text

   make eco-route ECO_CLOSED=<R7 build>/flow ECO_FLOW=<trial>/flow \
        ECO_RTL="<copy of R7's RTL, patched>"
   make eco ...                               (the same settings)
   python3 scripts/scan_shift_sim.py --odb <trial>/.../eco_3_place.odb

1 The netlist stage
===================

The patched RTL was synthesized as the closed design was (``flow.mk
synth``, the same ``DONT_USE_CELLS``), in 1 minute. Its 7,296 flops are
R7's 7,252 by name plus the 44 new ones: 16 trigger bits, the 14 bits of
UE_CAPTURE and its 14-bit read data register (bits 29 to 12 are constant
and were removed by synthesis). No flop of R7 is missing.

``eco/eco_netlist.py`` runs in OpenROAD's Python on a copy of the closed
database. It simulates both netlists on 8,192 patterns with every flop,
macro output and input port as a shared random input, and compares each
flop's data input by name. Forty-six of R7's flops changed: the 16
``way_retiring`` and 16 ``retire_refused`` bits behind the retirement
request, and 14 bits of the AXI read data register ``u_axi.s_axi_rdata``
that the new read leg reaches. The stage then works in this order.

#. A patched net that depends on one new flop, and equals a closed net
   while that flop is 0, is the closed net with the new term. The closed
   net's loads move to one gate from the new flop and the closed nets of
   both cofactors. This found 17 such nets, the retirement requests
   (``asking``, with ``active & uncorrectable_trigger`` ORed in) among them, and 26 of
   the 32 changed ``way_retiring`` and ``retire_refused`` bits then needed
   nothing more, their cones unchanged.
#. The data cones of the remaining changed flops and of the new flops were
   copied from the patched netlist down to nets that simulate equal to a
   closed net, and the gates that no longer drove anything were swept.
#. New flops became SDFH scan flops, clocked from the nearest closed flop
   on the same clock (the read data bits from the gated ``clk_read``),
   and were stitched into that flop's chain in front of it.
#. Every flop's data input was simulated again against the patched
   netlist before the database was written.

The read leg joined the read path at the AXI slave's read data register,
whose 14 enable multiplexers were copied with the OR inside them, because
the patched synthesis merged the OR into them and has no net equal to the
ORed read data. The control register's own read data register and its
poison read multiplexer are unchanged.

The first two netlists of this stage simulated equal to the patched one,
but ``signoff run signoff/manaus_sf_eco.toml --only equiv`` on them
failed:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 31 s
         fail registers: 38 of 7296 registers' next states differ from the
         synthesised netlist: u_csr.capture_overflow, u_csr.capture_read_data[10], ...

A few nets never toggled in the random patterns, most of all the UE_CAPTURE
write decode (``word == CAPTURE_WORD`` with a write strobe). A cofactor
built on such a net simulated as a constant and was built as one, and
nets behind it were matched to closed nets that differ from them only in
that case. The stage now copies every net whose cone holds a net with
fewer than 32 ones or zeros in 8,192 patterns, and takes no simulated
constant as a cofactor. With that (commit b42c0f1):

.. code-block:: text

   ECO netlist: 44 new flops, 46 flops with a changed data cone, 69 unchanged with a rarely toggling data input
   ECO netlist: 17 closed nets take the new term at their loads, 26 changed flops need no copy
   ECO netlist: 7296 flops and every output simulate as in the patched netlist
   ECO netlist: added 429 instances (44 flops), removed 48, reconnected 20 flops, 760 nets to route
   PASS  equiv        6 of 6 items passed, 17 s       (on the placed ECO database)

Of the 385 new gates, 17 are the insertions at the retirement requests, 14
are inverters for them, and the rest are copies. Most copies (198) are in
the trigger's cone, ``uncorrectable_e3 & active & ~accept``, where the
patched synthesis rebuilt the bucket comparators around the new OR term and
no patched net there equals a closed one. Parts of the comparators are
thus duplicated, which an insertion of two gates at the closed ``accept``
nets would avoid.

2 Placement
===========

``eco/eco_place.tcl`` removed the fill within 6 um of each new cell's first
location (the mean of its connected cells), locked every other cell,
legalized, unlocked and filled again:

.. code-block:: text

   [INFO FLW-0940] eco_place: 429 new cells
   [INFO FLW-0941] eco_place: 5547 fill cells removed
   max displacement           12.6 u
   [INFO FLW-0942] eco_place: 0 unchanged cells moved, 5413 fill cells added

The scan shift simulation on the placed ECO database passed every chain:

.. code-block:: text

   flops on no chain: 0, idle spare flops aside: 0
   scan shift: 16 of 16 chains pass, 7288 flops, 52 s
