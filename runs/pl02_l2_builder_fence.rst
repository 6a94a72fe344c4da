pl02: the two-lane partition's builder fence
============================================

With the port gates of commit ``60024ec`` in the RTL, the two-lane partition
stopped at global routing, at four and at eight threads alike::

    [WARNING GRT-1285] 653 nets must cross the edge of the area from (0.0, 0.0) to
    (168.2, 43.2) um, but at these settings the router counts 610 tracks across it
    [ERROR GRT-0116] Global routing finished with congestion.

The edge is the wall that lane 0's B macro and lane 1's A macro form. The
partition is one macro tall, so no row runs above the macros, and only M6
crosses a wall. Every horizontal overflow lay between x = 160 and 190 um, over
the whole height. Putting the constraints of ``60024ec`` back on the new RTL
gave the same overflow, and the RTL of ``63a56f3`` routed with the same flow
(setup -74.9 ps after hold repair at global route), so the change of RTL moved
a placement that had little margin.

The registers of the placed design, counted by x (the macros stand at
133.9, 167.8, 176.1 and 210.1 um, each 8.36 um wide):

====================  ===========  ============  ============  =============  ===========
Placement             Builder      Lane 0        Lane 1        Overflow       Setup after
                      (of 1,099)   (of 664)      (of 664)      (gcell edges)  hold repair
====================  ===========  ============  ============  =============  ===========
RTL of ``63a56f3``    323 in lane  all west of   475 west of   none           -74.9 ps
                      0's space,   the first     the first
                      657 east of  wall          wall
                      the centre
new RTL               359 in lane  all west of   509 west of   1,257          not reached
                      0's space,   the first     the first
                      697 east     wall          wall
fence 96 to 132.8 um  all in the   386 between   401 between   432, at the    not reached
                      fence        its macros    its macros    first wall
fence 60 to 96 um     all in the   162 west of   186 west of   none           +15.2 ps
                      fence        the first     the first
                                   wall, 421     wall, 415
                                   between lane  between lane
                                   1's macros    0's macros
fence 40 to 76 um     all in the   184 west of   168 west of   none           -13.8 ps
                      fence        the first     the first
                                   wall, 214     wall, 112
                                   between its   between lane
                                   macros, 261   0's macros,
                                   between lane  354 between
                                   1's           its own
====================  ===========  ============  ============  =============  ===========

The placer centred the builder, which writes every macro, on the walls
between the lanes and moved the lanes' logic west of them, so the builder's
own nets and the lanes' reads crossed the walls. Synthesis names only the
registers by module, so the fence takes the builder's registers and every gate
whose named neighbours are all the builder's (8,582 cells). The scan swap
destroyed and created each flop again, which dropped it from its group. It
now keeps the group (the first fenced trial had kept only the gates, and its
registers scattered).

A fence against the first wall left the lanes' logic between their own
macros but packed the builder's wiring against the wall, which then
overflowed. At 60 to 96 um global routing ended with no gcell edge short of
tracks and the best setup after hold repair, but 1,919 tracks over 115% at
the first wall, and the detailed route stopped with 135 violations there
(116 shorts on M6, all between x = 130 and 150 um)::

    [WARNING DRT-9910] 136 violations are left after 9 rounds; this call does not close the route.

At 40 to 76 um the lanes' front ends sit between the fence and the first wall.
Global routing crowded that wall far less (535 tracks over 115%), the
detailed route ended with no violation in about a minute, and after the ECO
stage the flow gives setup +19.1 ps at SS and hold +7.5 ps at FF. That fence
is the partition's setting (``flow/wdec_partition_l2.settings.tcl``, commit
``c0141a5``). The release sets no fence, and its layout does not depend on
this change.
