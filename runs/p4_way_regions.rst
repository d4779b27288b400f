.. ============================================================================
.. p4_way_regions.rst   Inclusive regions for the way registers
.. ============================================================================

===============================================
P4, inclusive regions for the way registers
===============================================

1 Idea
======

Run P3 missed by 24.5 ps on stage R of way 14, because that way's
read-stage registers were placed in the spine, about 90 um west of the
macro. P4 put each pair of ways' named cells (358 a channel, the registers
and clock gates of ``gen_way[N].u_way``) into an inclusive region over its
channel and 4 um of the spine, created in the macro placement hook.

2 Result
========

The regions reached the database, but global placement did not honour
them. The register of P3's worst path stayed where it was::

    - gen_way\[14\].u_way.uncorrectable_e2$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 123282 100170 ) S + REGION channel_7 ;

Channel 7 spans x = 213.9 to 234.8 um. Slack was unchanged to the
hundredth of a picosecond (WNS -24.48 ps, TNS -34.52 ps), so the placer
treated the inclusive regions as absent.

3 Decision
==========

The hook was not kept. Flat synthesis leaves the decode and compare gates
without their way's name, so only the registers can be grouped. The next
attempt is to keep ``sf_tag_way`` as its own module through synthesis, so
that every cell of a way carries its name, and to fence each channel
exclusively for the two ways beside it.
