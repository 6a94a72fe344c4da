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
