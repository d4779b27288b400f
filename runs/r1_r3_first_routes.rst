.. ============================================================================
.. r1_r3_first_routes.rst   First global and detailed routes
.. ============================================================================

==========================================
R1 to R3, first global and detailed routes
==========================================

1 R1, stock global routing
==========================

R1 ran the whole flow from synthesis with the clock tree of record C1 and
the stock global routing settings. The routes had no overflow (17.4% of
the resources used), but hold repair at global routing took over 20 s an
iteration and was stopped after 40 minutes with 1,161 endpoints still
open. The worst hold path ran between two gated branches of way 6, whose
leaf had grown at global routing::

    Cap   Slew  Delay   Time   Description
   45.6    9.6   20.3  249.5 ^ clkbuf_2_0__f_gen_way[6].u_way.clk_word/Y (BUFx24_ASAP7_75t_L)
         115.3   37.8  287.2 ^ gen_way[6].u_way.word_e3[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The same leaf carried 24.9 fF with placement estimates. Its 13 flops were
spread over 49 um, across two macro channels.

2 R2, shorter clock leaves, no repair at global routing
========================================================

R2 ran from the committed RTL (commit d64ed2f) with leaves of at most 12
flops within 25 um, and with the repair at global routing skipped. After
the tree and its repair, setup was +2.1 ps and hold -37.4 ps on one scan
input. At global routing, without repair, setup read -239.6 ps (TNS
-38,794 ps). The worst path showed where the time went::

    Cap    Slew   Delay    Time   Description
   49.65  268.13   62.17  572.04 ^ place7727/Y (BUFx3_ASAP7_75t_R)
          645.47  210.65  782.69 ^ _33101_/C (AND3x1_ASAP7_75t_R)

A 210 ps wire delay on one net. The layer use explained it: M7 carried
1.5% of its resources while M2 and M3 carried 24% and 26%. ASAP7's M2 and
M3 have 46 and 36 ohm/um, M6 and M7 about 12, and the stock global router
assigns layers by congestion alone. R2 was stopped in detailed routing.

3 R3, layers by resistance
==========================

R3 took R2's tree and ran global routing with ``-resistance_aware``
(``ENABLE_RESISTANCE_AWARE = 1``) and with repair again, at a 5 ps hold
margin. The change was judged at global routing, before detailed routing
was started.

======================= ================= =================
Global routing          R2                R3
======================= ================= =================
M7 use                  1.5%              4.6%
Overflow                0                 0
Setup WNS before repair -239.6 ps         -50.5 ps
Setup after repair      not repaired      -0.9 ps
Hold endpoints repaired not repaired      86 (90 buffers)
Repair time             not run           a few minutes
======================= ================= =================

R3 went on to detailed routing, the routed repair stage, fill, the final
report and GDS. Its figures are in the run table and in the sign-off
record.
