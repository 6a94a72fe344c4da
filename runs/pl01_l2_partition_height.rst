pl01: height of the two-lane partition
======================================

The derivative's die is set by the column of eight partitions, so the
two-lane partition was made as short as its routing allows. Seven heights were
taken from synthesis to the final database with the partition flow of
commit 88597c0, each in a scratch copy whose partition module was set to
``LANES`` = 2 and whose partition settings held the trial's outline. Every
trial keeps the first synthesis's 6,125.0 um2 of cells and macros at 64% of
the core, so the core grows wider as it gets shorter, and the lanes keep the
logic area per lane of the 184-row trial.

====  ===============  ==========  ===================  =================  ==============  =============
Rows  Core (um)        Lane pitch  Global route         After hold repair  Final setup SS  Final hold FF
                       (um)        (setup by round)     at global route    (flow, ps)      (flow, ps)
====  ===============  ==========  ===================  =================  ==============  =============
184   192.618 x 49.68  38.394      +9.8, +12.9          +12.1              +22.2           +9.4
172   206.064 x 46.44  39.906      -2.9, +18.1          +19.9              +28.6           +10.2
168   210.978 x 45.36  40.392      -41.0, +3.5          +6.5               +16.0           +10.0
164   216.108 x 44.28  40.986      -24.9, -23.7, -10.7  +5.3               +18.7           +10.1
160   221.562 x 43.20  41.634      -79.4, +7.6          -6.3               +10.9           +9.5
158   224.316 x 42.66  41.904      -73.9, -47.2, -7.0   -26.7              +27.6           +11.8
156   227.232 x 42.12  42.282      -56.5, -2.2, -10.1   -74.9              +11.7           +8.8
====  ===============  ==========  ===================  =================  ==============  =============

Every trial routed globally with no overflow and in detail with no
violation left (about 12 s of detailed routing each), and every one closed
setup and hold after the route and the ECO stage. The worst paths at global
route were in the table builder's code registers and on the packer's
output register, whose flow-through inputs come from both lanes; neither
depends on the height. The one path left at -74.9 ps after hold repair at 156
rows is a builder register (``u_builder.code[22]``) that the next stages
closed.

The four-lane partition did not route at 160 rows (pr01), because 764 nets
had to cross one wall of back-to-back macros on about 680 tracks above
M4. At two lanes there is one such wall, and at 158 rows the nets that span
it were counted on the placed design::

    x (um)   place                         nets across
    131      west strip to macro A0        594  
    173      lane 0 to lane 1 wall         551  
    210      lane 1 to macro B1            106  
    222      macro B1 to packer            298  

The wall takes 551 nets, which fit. A core of 156 rows (42.12 um) is the
shortest that holds an upright macro (42 um), and it routed too, so the
macro, not the routing, sets the height. The derivative's partition is
therefore 156 rows tall.

Not checked here: sign-off's extraction, the top with these partitions, and
IR drop, which come with the full runs of the chosen outline.
