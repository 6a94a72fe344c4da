ps01: first sign-off of the routed partition
============================================

The routed partition of pr02 (184 rows, from the scratch copy of the flow)
was given to sign-off with the timing, layout and deck groups only, the
function and logic groups being run on their own elsewhere::

    signoff run signoff/wdec_partition.toml -D out=<pr02 folder> --only timing,layout,decks -j 4

It took 29 minutes. Placement, grid, macros, routing, LVS, DRC (36 of 180
windows), parasitics, corners, slack, clocks, sdc, constrained and
exceptions passed. Setup slack was +18.4 ps and hold +10.9 ps, against
+8.7 ps and +11.3 ps in the flow's own extraction. Three checks failed:

.. code-block:: text

    FAIL  electrical   15 of 19 items passed
          fail slew/func/SS: 10 pins over; worst rebuffer2927/A 0.374 ns (at most 0.32)
          fail port_buffers: 206 ports meet logic with no buffer or pad between
    ERROR power        the workload test=workload fails on the final netlist: BENCH FAIL
          decode bubble at a block boundary ... partition 7 block 2
    ERROR ir           (the same workload)

Slew
----

All ten pins lie on one net of the scan enable's tree, an ``INVx1`` that
placement's repair left driving nine inverters (25 fF, 374 ps at SS). The
scan enable and the test mode are held by case analysis in every mode, so
the timer gives their trees no slew, and no repair step saw the net, while
sign-off checks every pin's limit regardless. The clock tree and ECO stages
now repair once with both ports left free (``repair_test_trees`` in
``flow/scenes.tcl``) and then read the constraints again. On pr02's
database that pass found the net and resized its driver.

Port buffers
------------

No stage put a buffer on the ports. The clock tree stage now starts with a
buffer on every port (``buffer_ports``), and on ``scan_en`` and
``test_mode`` by hand, since the port buffering skips inputs under case
analysis. A rerun of pr02's back end with both changes inserted 281 input
and 149 output buffers and still closed (+5.6 ps setup, +11.1 ps hold at
FF, no router marker).

Power and drop
--------------

Both need the workload to pass on the final netlist. It fails on the
decode bubble that the RTL has not yet fixed, so neither power nor drop was
measured. This is not a fault of the layout.

Not run here: the function and logic groups, the project checks, and a
second sign-off on the rerun with the fixes.
