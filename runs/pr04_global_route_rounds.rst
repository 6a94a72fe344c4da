pr04 to pr06: repair at global route, and the room it takes
===========================================================

The RTL changed after pr03 (the lane's contexts and the word router), and
the partition's next run stopped at the global route gate::

    scene func: setup -123.4, hold 24.4
    global route: setup -123.4 ps, hold 10.5 ps, not routed further

The worst path started at a context's ``fill_at_least`` register and spent
480 ps in three ``INVx1`` inverters that placement had strung on a net, one
of them driving 25.7 fF with a slew of 406 ps. Repair on the incremental
route had reported the path as met (-51 ps before, +12.5 ps after), but it
timed the new and resized cells' nets by placement, and the same path
missed again once they were routed. A second incremental round on the same
database went from -138.8 ps to -76.8 ps.

pr05 replaced the incremental repair with rounds that route every net
afresh (a global route of the partition takes about one second) and repair
on those routes, at most three times:

==========  ================  ================
Round       pr05, setup       pr06, setup
==========  ================  ================
1           -148.5 ps         -210.3 ps
2           -67.6 ps          -9.0 ps
3           -27.5 ps          -58.3 ps
final       -52.6 ps          -47.1 ps
==========  ================  ================

pr05 passed the gate, but its detailed route stopped at 1,178 markers, all
at the foot of lane 0's first macro (x = 129 to 131 um), where the west
strip's nets climb to M6 to cross the macro wall::

    [WARNING DRT-9910] 1178 violations are left after 6 rounds; this call does not close the route.
    [INFO DRT-9984] Why: the count falls too slowly to reach 0 (1317 to 1264 in 16 passes).

Each round had repaired hold as well, with a margin of 10 ps, and the tree
stage before it too: 740, 960, 232 and 55 hold buffers, about 2,000 in all,
and the cells reached 74% of the core. pr06 repairs hold once, after the
last round, with a margin of 5 ps, and the tree stage also uses 5 ps. The
detailed route then closed without a marker, and the route stage now fails
when a marker is left, so that the ECO never extracts a layout with shorts.

==============================  ===============  ===============
Figure, partition                pr05             pr06
==============================  ===============  ===============
cell area at global route        10,766 um2       10,697 um2
router markers                   1,178            0
setup, extracted, SS             not extracted    +8.1 ps
hold, extracted, FF              not extracted    +10.1 ps
==============================  ===============  ===============

Global routes remain a poor guide to the extracted slack here: the final
figures at global route and after extraction differ by 30 to 55 ps, and in
both directions between rounds.
