ps02: the first whole sign-off of both levels
=============================================

The partition of pr06 and the top of tr03 were given to the whole sign-off,
one level after the other, each with eight cores::

    signoff run signoff/wdec_partition.toml -j 8
    signoff run signoff/auklet_wdec.toml -j 8

Partition
---------

The run took 24 minutes and failed on one item only::

    ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for wdec_partition: run once with --record, and commit it
    SIGNOFF FAIL wdec_partition (not signed off): 27 passed; failed: record

Every design, layout, deck and timing check passed, with the fixes of ps01
in place (no slew over its limit, a buffer on every port):

==============================  ==========================================
Figure                          Partition
==============================  ==========================================
setup slack, SS / TT / FF       +18.3 / +167.3 / +219.3 ps (``func``, ``bist``)
hold slack, SS / TT / FF        +25.9 / +16.2 / +9.9 ps (all modes)
clock latency and skew, SS      283 ps, 28 ps
clock-pin slew, typical         43.8 ps (limit 60 ps)
port skew                       16.3 ps
power, workload                 44.0 mW, of which macros 24.7 mW
static IR drop                  0.74% (5.2 mV)
router markers, DRC, LVS        0, 0 (18,422 stock markers not judged), pass
cell area, utilization          7,824 um2, 74.0%
==============================  ==========================================

The record check wants a first row in ``runs/signoff.csv``, which only a
run with ``--record`` writes. Nine mutants survived within the bars.

Top
---

The top of tr03 was built on the outline that the top's floorplan now
derives from the partitions (340.038 x 424.980 um, channels of 2.136 um).
Its run took 26 minutes and failed on seven checks:

.. code-block:: text

    FAIL  lvs        gds/cells: wdec_partition is not drawn as in its library
    FAIL  drc        gds/cells as above, and 11 rules (ACTIVE.LUP.1 194, M2.A.1 22742,
                     M2.S.6 33872, M5.S.2 51988, M5.W.5 53223, V6.S.1-2-3 15988, ...)
    FAIL  ir         drop/VDD: 18.747 % (at most 2), 131 mV at u_part0 (187.974, 27.273)
                     drop/VSS: 15.052 % (at most 2), 105 mV at u_part4 (187.974, 238.857)
    FAIL  crossings  40 crossings with no [[crossing]] entry: scan_in[47] to u_part7.scan_in[4];
                     rst_n matches no crossing that an earlier entry has not taken
    FAIL  mutants    80 % (at least 85), 24 of 30 caught
    FAIL  levels     the partition's report says FAIL, and its RTL changed since
    ERROR record     runs/signoff.csv has no row for auklet_wdec

Timing passed in every mode and corner (setup +67.8 ps, hold +13.1 ps,
clock skew 10.8 ps, clock-pin slew 38.9 ps at typical, port skew 6.8 ps),
and so did placement, grid, routing, electrical, power (369 mW, of which
352 mW in the partitions), gate simulation and coverage.

The GDS merge had lost the partition's cells. The layout reader renames the
partition's own copy of each kit cell (``NAME$1``), and the script that
folds the copies back moved a copy of each instance rather than the
instance itself, then deleted the copies with their instances: the
partition cell kept 29,019 of its 877,547 instances. The ACTIVE.LUP.1
markers inside the partitions (no taps left) and the cell check came from
that. ``flow/gds.py`` now moves the instances themselves and stops when
the instance count changes. The V6.S.1-2-3 markers lie on the top's own
M2 to M7 via stacks, whose V6 cuts stood 34 nm apart: that connection now
has the 78 nm cut pitch of the others (46 nm spacing, checked on a new
grid, not yet on a routed top).

The drop is taken with each partition's 44 mW drawn at one node of its
M6 pins (x = 187.974 um in every copy), so about 63 mA of each partition
runs along the partition's 0.288 um M6 pins and the top's 0.544 um M7
straps (0.38 to 0.40 ohm a square, 8.2 ohm a V6 cut) into that node. The
partition's own run, fed over all nine pins, gave 0.74%.

The decks were run again on the top streamed by the fixed script, with
``--only drc,lvs`` (28 minutes). LVS passed, and of the DRC rules only the
grid's via spacing was left::

    PASS  lvs          7 of 7 items passed
    FAIL  drc          3 of 4 items passed
          fail rule/V6.S.1-2-3: 15988 of 'Min. spacing between V6 : 45nm' at (12.01, 103.68) ...

==========================  =================  ===========================
Check, top                  first run           decks again, fixed GDS
==========================  =================  ===========================
LVS                         fail (cells)        pass
DRC rules failed            11 and the cells    1 (V6.S.1-2-3)
==========================  =================  ===========================

Not run again yet: the top on the new grid, which needs the top rebuilt.
