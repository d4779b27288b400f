.. ============================================================================
.. p3_placement.rst   Placement of the committed RTL
.. ============================================================================

=========================================
P3, placement of the committed RTL
=========================================

1 Result
========

P3 placed commit be8b8db from an empty build folder. Synthesis gave 32,836
cells, the generator sized the die to 259.74 x 129.87 um at 52.0%, and the
floorplan check, the three SDC checks and ``signoff run --early`` passed.

.. image:: p3_place.png

Slack by pipeline stage, at SS with ideal clocks, is given below.

============================== ========== ===================================
Path group                     Slack (ps) Worst endpoint
============================== ========== ===================================
Stage I, address and enables   +64.7      way 15 ``addr_in[7]``
Stage I, write data            +34.2      way 0 ``wd_in[31]``
Stage R, read and decode       -24.5      way 14 ``uncorrectable_e2``
Request port                   +93.0      ``u_req_queue.in_ready``
Response port                  +226.1     ``resp_data[15]``
============================== ========== ===================================

The review's hand estimates put stage I 90 ps short in RVT and 50 ps over
in LVT, and stage R 87 ps over in RVT. With LVT and RVT mixed by the flow
stage I meets with 65 ps, while stage R falls short.

2 Diagnosis
===========

The worst stage R path is the macro's read (240 ps with derate), five XOR
levels of the syndrome and the uncorrectable flag, about 760 ps of logic,
and then one long wire::

     1   11.1  141.0   65.1  823.6 ^ _50804_/Y (NOR3x1_ASAP7_75t_L)
     1    7.1   28.3   72.0  895.7 ^ place5010/Y (BUFx6f_ASAP7_75t_R)
                31.2    4.9  900.5 ^ gen_way[14].u_way.uncorrectable_e2$_DFF_P_/D

The picture shows why. The logic of the eastern ways is pulled west into the
spine, and their channels stay nearly empty, so the read-stage registers of
way 14 sit far from its macro. P2, whose RTL differed only in the form of the
replacement store's write select, met on this path, so its slack moves by
about 30 ps with small changes of the placement.

3 Next
======

The way logic is to be held in its channel by a placement region for each
way, so that stage R has no long wire; that is to be judged at the next
placement. The design is within the 47 ps allowed at this stage.
