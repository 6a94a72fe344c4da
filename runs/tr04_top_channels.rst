tr04: top die from the channel width
====================================

With the taller partition (50.760 um) the top's floorplan widened its die
until eight partitions and seven channels of up to 12 um fitted its height.
The channel setting of 12.0 um thus set the die at 393.822 x 492.210 um, and
the west strip, which only has to hold the top's 26,000 cells and the two
trunks, grew to 94 um, a quarter of it empty.

The top routes nothing through the channels. Its logic and trunks lie in the
west strip, its port buffers in the east strip, and its M7 wires and the
M7 to M9 grid cross the partitions. The channel setting is now 2.4 um, which
leaves room for the partitions' 1 um halos.

=======================  ======================  =====================
Figure                   channel 12.0 um (tr03)  channel 2.4 um (tr04)
=======================  ======================  =====================
die (um)                 393.822 x 492.210       340.038 x 424.980
die area (um2)           193,841                 144,510
west strip (um)          94.014                  40.230
channels (um)            11.880                  2.040 to 2.232
router markers           0                       0
floorplan check          pass                    pass (30 items)
=======================  ======================  =====================

The bump array of the sign-off configuration was laid out for the old die,
so it is now written from the routed DEF by ``scripts/gen_bumps.py``
(``make bumps``) into ``signoff/auklet_wdec.bumps.toml``.
