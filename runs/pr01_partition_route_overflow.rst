pr01, pr02 and tr01: the first routes
=====================================

pr01 took the placed partition of p08 (160 rows, 337.014 x 44.280 um)
through the clock tree and into global routing. The tree met its bounds
(skew 12 ps, largest slew at a register 55 ps) and repair after it left
+14.9 ps of setup at SS and +8.4 ps of hold at FF. Global routing then
stopped with overflow::

    [WARNING GRT-1285] 764 nets must cross the edge of the area from (0.0, 0.0) to
    (228.6, 44.3) um, but at these settings the router counts 678 tracks across it
    [WARNING GRT-9012] 17% of the die asks for more than detailed routing can fill,
    up to 185% near (229.1, 2.3) um
    [ERROR GRT-0116] Global routing finished with congestion.

A second pass that accepted the congestion ended with an overflow of 7,199
and -97 ps of setup on the detours.

Cause
-----

Every lane boundary is a wall of two upright macros back to back, 16.7 um
wide and 42 um tall in a core of 43.2 um. The macros block M1 to M4, so a
net that crosses a wall has M6 alone (M5 runs north and south), about 690
tracks less the straps. The nets that span a vertical line through the
placed partition were counted:

==========  =======================================  ============
x (um)      place                                    nets across
==========  =======================================  ============
150         west strip to lane 0                     667
195         lane 0 to lane 1 wall                    672
228.6       lane 1 to lane 2 wall                    764
285         lane 2 to lane 3 wall                    602
330         lane 3 to packer                         338
==========  =======================================  ============

Most of them are the builder's write bus, the router's words and the BIST
bus running east, and the lanes' pairs running to the packer. No routing
setting can add the missing tracks. The core has to be taller than the
macros by enough for M2 and M4 to pass above them.

pr02: a taller core
-------------------

pr02 kept the core's area and set 184 rows (49.68 um), which leaves 7.7 um
above the macros, about 360 more horizontal tracks on M2 and M4. The die
became 293.328 x 50.760 um, the west strip 126.522 um, the east strip
7.830 um, and the lane pitch 39.204 um. The settings were changed in a
scratch copy of the flow only, and the same netlist went through every
stage to GDS and views:

============================  =================  ==================
Figure                        pr01 (160 rows)    pr02 (184 rows)
============================  =================  ==================
global route overflow         7,199              0
setup after global route      -97.0 ps           -36.6 ps
router markers                not routed         0
setup, extracted, SS          not routed         +8.7 ps
hold, extracted, SS / FF      not routed         +27.2 / +11.3 ps
hold buffers, tree / ECO      690 / not run      about 700 / 104
cell area                     10,266 um2         10,424 um2
============================  =================  ==================

Setup gained about 45 ps from global routing to the extracted layout, so the
global route stage now stops a run only below -50 ps.

The top was built on pr02's views in the same scratch copy (tr01), with its
west strip widened to 94.000 um so that eight taller partitions and channels
of 11.880 um fit a die of 393.822 x 492.210 um. It routed with one marker
and closed at +44.4 ps of setup and +12.5 ps of hold at FF.

The first pass of pr02 left one marker on the partition's clock port. The
pin script puts the port at mid-height, which at 184 rows (25.38 um) lies
between two M4 tracks, so the router could not reach it on the grid, and
the top could not reach the partition's clock pin at all (DRT-0073). With
the pin snapped to an M4 track (0.012 um plus a multiple of 0.048 um) both
routed. The marker left in tr01 is the same fault on the top's own clock
port (206.145 um), and the present top floorplan has it too (233.415 um).

The first sign-off of pr02 is recorded in ps01.
