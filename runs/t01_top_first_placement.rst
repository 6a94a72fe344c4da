t01 to t03: first placements of the top
=======================================

The top was synthesized with ``wdec_partition`` as a black box timed by the
partition's placed view, and placed in a die of 373.518 x 466.830 um with the
eight partitions in one column against the east edge.

t01 stopped at the placement check: 1,730 tap cells stood in the channels
between the partitions, under the placement blockages that were to keep the
channels plain. Taps are inserted on every row, and the rows were cut only
1 um around each partition. The rows are now cut over the whole height of
each channel, so no row, tap or cell is left there, and the blockages were
dropped.

The setup repair of t01 had also stopped on one path::

    worst path from u_part0/clk to scan_out[11], slack -237.9 ps

In ``func`` the scan outputs had the 400 ps budget of the north edge, and the
chain of partition 0 ends 450 um south of that edge. Scan data moves and is
observed only in ``shift``, so the top's ``func`` and ``bist`` constraints
now declare the scan inputs and outputs false paths, each with its reason.
In ``shift`` they keep the 2 ns budget.

=====  =================================================  ===========
Run    Change                                             Worst slack
=====  =================================================  ===========
t01    first floorplan                                    -237.9 ps
t02    rows cut over the channels, scan ports excepted    +119.0 ps
t03    clock pin moved onto the west edge                 +95.0 ps
=====  =================================================  ===========

The worst path of t03 runs inside the dispatcher, into the north trunk
register. Both early sign-off runs (constraints, exceptions and taps) passed
on t03 and p02. Hold, the other modes, the clock tree and routing were not
checked.
