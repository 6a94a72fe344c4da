p01: first placement of the partition
=====================================

The first RTL of ``wdec_partition`` that compiled was synthesized at the slow
corner and taken through the floorplan, pins, power grid, scan swap, clock
gate check, global placement, chain stitching and detailed placement with
setup repair. Timing is the ``func`` mode at SS with ideal clocks, the scan
flops and the lanes' clock gates in place, 5% OCV on cells and nets, 10% on
the table macros and 27 ps of setup uncertainty.

Synthesis gave 48,743 cells, of which 7,071 are registers, and 9,201 um2
including the eight macros. Its own estimate missed the clock by 124 ps on
two paths: the builder's length count into ``code_valid`` and the lane loop
from a table macro into a context's fill flags. The outline of 337.014 x
44.280 um follows from these figures (see the Floorplan derivation in the
specification).

============================================  ===========
Figure                                        Placed
============================================  ===========
worst setup slack, ``func``                   +31.9 ps
total negative slack                          0
worst macro to register slack                 +46.3 ps
worst register to macro slack                 +135.7 ps
SLVT share of cells                           19.4%
cells and macros over the core                70.7%
============================================  ===========

Worst path after repair (endpoint list)::

    u_builder.stage_entry[110]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)  841.50  809.62   31.88 (MET)
    u_builder.stage_entry[109]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)  841.47  809.48   31.98 (MET)

Worst macro path::

     239.80  239.80 ^ g_lane[3].u_lane.u_table_a.u_macro/rd_out[23] (fakeram7_256x32)
     ...
      48.63  802.83 v _087677_/Y (AO332x1_ASAP7_75t_L)
             849.14   data required time
              46.28   slack (MET)

The builder path runs 32 cells from ``stage_cumulative`` to ``stage_entry``
in one cycle, and the lane loop spends 563 ps of logic after the macro's
240 ps clock-to-output. Placement closed both at ideal clocks only by moving
most cells to faster thresholds. The macro to register paths are 44 ps short
of the 90 ps that the specification asks at sign-off. The macros' clock is
planned 40 ps ahead of the lane registers at clock tree synthesis, which
covers most of that, and the rest has to come from the RTL: both paths were
reported to the RTL's owners.

Not checked here: hold, the ``bist`` and ``shift`` modes, the clock tree and
routing.
