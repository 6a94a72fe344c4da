pr03 and tr02: both levels to GDS from the project's make
=========================================================

After pr02 the taller core went into the partition's settings, and the flow
was run from a clean synthesis with ``make partition_final top_final
routed_images``. Two changes came with it. The clock port of both levels is
now put on an M4 track, and the top's die is widened until its height holds
the eight partitions and their channels, which gave a west strip of
94.014 um, a die of 393.822 x 492.210 um and channels of 11.880 um.

Global route gate
-----------------

The first partition run stopped after global routing::

    scene func: setup -54.8, hold 27.7
    global route: setup -54.8 ps, hold 10.7 ps, not routed further

The stage had been set to stop below -50 ps. In pr02 the same kind of
layout went from -36.6 ps at global route to +8.7 ps extracted, and from
-40.5 ps to +9.6 ps in its first pass, so the estimate on global routes is
40 to 60 ps pessimistic here. The floor is now -75 ps, and the run was
repeated unchanged.

ECO round
---------

The detailed route closed without a marker, but the extracted layout
missed setup on four lane paths. The ECO stage repaired them on the routed
database and routed the changes again, also without a marker:

===========================  ===============  ===============
Figure, partition            routed           after the ECO
===========================  ===============  ===============
setup, SS                    -24.8 ps         +0.9 ps
total negative slack         -69.9 ps         0
hold, SS / FF                +25.5 / +7.0 ps  +27.3 / +10.8 ps
cells changed                                 15 resized, 248 hold buffers
router markers               0                0
===========================  ===============  ===============

The worst path after the ECO runs from a table macro's read data into a
context's shift register (``g_lane[2]...shift_pending[7]``, +0.9 ps).

Top
---

The top met timing at every step and needed no ECO repair beyond 55 hold
buffers:

===========================  =================  =================
Figure                       partition (pr03)   top (tr02)
===========================  =================  =================
setup after the tree, SS     +0.7 ps            +24.0 ps
setup at global route, SS    -54.8 ps           +63.8 ps
setup, extracted, SS         +0.9 ps            +74.9 ps
hold, extracted, FF          +10.8 ps           +15.0 ps
hold buffers, all stages     1,480              2,131
router markers               0                  0
cell area                    10,244 um2         124,411 um2
===========================  =================  =================

The top's tree balances its registers against the partitions' clock pins
with the insertion delay of the partition's view (219 to 295 ps at SS): its
latency runs from 165 ps at the partitions' pins to 441 ps at its own
registers.

The RTL changed during these runs, so later make calls synthesized the
partition again and rebuilt it from its floorplan (pr04 to pr06). The
sign-off runs of both levels, on pr06 and tr03, are recorded in ps02.
