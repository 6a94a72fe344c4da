pl03: strap pairs at the row ends beside the macros
===================================================

In cs08 the two-lane partition dropped 1.42% of VDD in the BIST workload, at
``clkbuf_0__06053_``, the BUFx16f root of lane 1's gated clock::

    FAIL drop/VDD/wdec_partition_l2: 9.91 mV, 1.416% of 0.7 V at clkbuf_0__06053_ (165.0780, 33.2100), at most 1.0%, ...

Rows stop 2 um short of a macro (the tap cells' halo), while the M5 straps run
at 2.7 um, VSS and VDD in turn, and are cut only 0.5 um from a macro. A strap
that falls in that 2 um band crosses no rail, so a row end could lie up to a
whole strap pitch past the last strap of its net. The buffer stood at such an
end, 5.1 um past the last VDD strap of its rows (x = 160.68 um; the next, at
166.08 um, lay beyond the row end at 165.78 um). The release had the same
kind of ends, up to 5.4 um from a strap of one net, though no heavy cell had
landed there. Distance from each macro-facing row end to the nearest strap
that crosses its rails, from the DEF:

=================  ==========================  ==========================
Product            before (cs07, cs08)         after (this run)
=================  ==========================  ==========================
four lanes         VDD up to 5.37 um, VSS up   0.73 um or less for either
                   to 5.37 um                  net
two lanes          VDD up to 5.10 um, VSS up   1.29 um or less for either
                   to 3.86 um                  net
=================  ==========================  ==========================

The partition's grid script now gives every row end inside the core a VDD
and VSS pair of M5 straps of its own, 0.18 um apart, set 0.15 um inside the
row and moved inward by whole sites until it stands 0.3 um clear of the
regular straps (commit ``57283b3``). The pairs join the rails and the M6
straps like the regular ones (78 stacked vias on each strap at two lanes).
Six pairs were added at two lanes and ten at four lanes. The top's grid is
unchanged.

Both products were laid out again from the floorplan
(``make partition_final top_final THREADS=8``, and ``PRODUCT=l2`` at
``THREADS=6``). The detailed route ended with no violation at all four
levels. The flow's own extraction at the final stage gives:

==============================  ===============  ===============
Level                           setup, SS        hold, FF
==============================  ===============  ===============
``wdec_partition``              +20.5 ps         +8.6 ps
``auklet_wdec``                 +44.1 ps         +12.0 ps
``wdec_partition_l2``           +22.6 ps         +9.0 ps
``auklet_wdec_l2``              +27.2 ps         +13.0 ps
==============================  ===============  ===============

``scripts/check_ir_bist.tcl`` on the new layouts, against the runs before:

==============================  ==================  ==================
Level, BIST drop VDD and VSS    before              after
==============================  ==================  ==================
``wdec_partition``              0.84%, 0.87%        0.55%, 0.40%
``auklet_wdec``                 0.70%, 0.83%        0.64%, 0.65%
``wdec_partition_l2``           **1.42%**, 0.67%    0.48%, 0.45%
``auklet_wdec_l2``              0.49%, 0.59%        0.50%, 0.61%
==============================  ==================  ==================

The derivative's worst point moved to the clock root at the west edge
(``clkbuf_0_clk``). The release's four rows and the derivative's top come
from the own checks of cs09 and cs10, whose sign-off runs follow on these
layouts.
