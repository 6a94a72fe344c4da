tr06: top power grid for the partitions' load
=============================================

The top's first whole sign-off (ts01) gave a static drop of 18.7% on VDD and
15.1% on VSS at 369 mW, against the top's 2%. The worst nodes were the eight
partitions, each at x = 187.974 um, the middle of its M6 supply pins. The
analysis takes a hardened block's whole current (44 mW here) at the centre of
each of its pins, so every partition's 66 mA entered its nine 0.288 um M6
VDD pins at one column. From there it ran up to 14 um along each pin to the
nearest M7 strap (every 21.6 um for each rail), along that strap to an M8
strap (every 43.2 um) and through a mesh of 1.6 um M8 and M9 straps at
43.2 um to the bumps. The largest segment currents, 9 to 12 mA, lay in the
M7 straps beside the centre line. The west strip had no M9 VDD strap and its
cells dropped 8.6%.

Grid variants were compared on the routed top of tr05 with the same solver
and the kit's sheet resistances, each partition at 44.04 mW and the top's
cells at their sign-off power, fed from a bump lattice of 43.2 um for each
rail. This scratch analysis was not kept in the flow. Worst drop at the
partitions:

==============================================================  ======  ======
Grid                                                            VDD     VSS
==============================================================  ======  ======
tr05: M7 0.544 um / 21.6 um, M8 and M9 1.6 um / 43.2 um         18.80%  17.26%
M8 and M9 2.0 um / 10.8 um                                      8.50%   7.71%
same, M9 4.0 um wide                                            8.16%   6.87%
M8 and M9 2.0 um / 10.8 um, M7 every 5.4 um                     4.48%   5.05%
M7 in VDD and VSS pairs every 5.4 um, M8 1.6 um / 5.4 um        2.16%   3.57%
same, the M7 pair centred on the partitions' centre line        2.20%   3.38%
and M8 at a tenth of the partition pitch                        1.92%   3.16%
M7 pair centred, M9 2.0 um pairs / 10.8 um centred, bumps on    1.72%   1.88%
the centre column
and M8 at a tenth of the partition pitch (taken)                1.43%   1.72%
same with 21.6 um bumps (not taken)                             1.34%   1.40%
==============================================================  ======  ======

Wider M9 straps did little, since the mesh was not where the drop lay. The
gain came from keeping each partition's current short: an M7 strap of each
rail within 0.35 um of the centre line, M8 straps at 5.28 um that fall alike,
to within 0.19 um, over every partition's pins because they divide the
partition pitch (52.8 and 52.992 um in turn),
and an M9 pair with a bump column on the same line. The bump pitch stays at
43.2 um for each rail.

``flow/auklet_wdec.pdn.tcl`` finds the centre line and the partition pitch by
query and stops if the M7 or M9 pair is off the line.
``scripts/gen_bumps.py`` now places each rail's lattice with one column on
the M9 strap nearest that line and feeds each 16 um pad at eight points one
strap width apart.

=====================================  ==============  ==============
Figure                                 tr05            tr06
=====================================  ==============  ==============
worst setup after the ECO, func        +72.7 ps        +24.0 ps
worst hold after the ECO, FF           +14.2 ps        +10.8 ps
router markers                         0               0
BIST drop, own check, VDD and VSS      10.2%, 4.1%     0.58%, 0.62%
=====================================  ==============  ==============

tr06 is built on the partition of pr07, so its setup figure also reflects the
new partition views. The dense M7 straps take about a quarter of the M7
tracks, and global route finished without overflow.
