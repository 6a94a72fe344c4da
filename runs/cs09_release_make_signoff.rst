cs09: make signoff of the four-lane product with the row-end straps
===================================================================

The four-lane levels were laid out with the grid of commit ``57283b3`` (run
pl03), and the bench of ``9350c78`` moved the rate cases to the latency run,
so the workload run that gives power holds only the workload case. On that
build, at commit ``52d97b2``::

    make signoff SIGNOFF_CLEAN=0 THREADS=6

ran the sign-off command at each level with ``--record`` and then every own
check and the hand-off check. Every step passed on the first attempt. The
records of ps09 and ts08 were committed (``8ca4680``) before the hand-off
step, so the hand-off manifest names a clean tree:

.. code-block:: text

    SIGNOFF PASS wdec_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS auklet_wdec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    pass check-scan-final
    pass check-reset-x-final
    pass check-flat-timing
    pass check-macro-slack
    pass check-vt-share-final
    pass check-floorplan-final
    pass check-ir-bist
    pass check-handoff

The partition run is ps09 and the top run ts08. The functional power now
comes from the workload case alone, and equals that of release 1.1's
layouts within 0.4% (ps07 44.13 mW, ts06 369.65 mW):

==========================================  ==================  ==================
Figure                                      ps08, ts07          ps09, ts08
==========================================  ==================  ==================
setup, func at SS, partition and top        +33.0, +62.8 ps     +27.5, +42.9 ps
hold, worst mode and corner                 +9.0, +13.8 ps      +8.5, +11.9 ps
setup in shift at SS                        +1,902, +1,958 ps   +1,756, +1,858 ps
power at TT, partition and top              35.3, 296.2 mW      44.3, 370.9 mW
functional drop, partition VDD and VSS      0.48%, 0.59%        0.48%, 0.30%
functional drop, top VDD and VSS            1.28%, 1.39%        1.60%, 1.74%
mutants, partition                          28/30, 15/20        28/30, 15/20
mutants, top                                27/30, 18/20        27/30, 18/20
==========================================  ==================  ==================

The survivors are those of ps08 and ts07: the partition's 4, 20, 90, 91,
95, 106 and 109 and the top's 9, 22, 29, 92 and 100. The top's functional
drop is the largest of the four levels, 1.74% of 2% on VSS at ``u_part0``.

Own checks on the same build:

=============================================  ==========================================================
Check                                          Result
=============================================  ==========================================================
flat timing across both levels                 +23.1 ps setup (SS), +8.5 ps hold (FF); in shift the
                                               worst setup path starts at ``scan_en``, +1,136.0 ps (SS)
macro to register, register to macro (func)    +112.2 and +109.2 ps
SLVT share of cells                            12.8% (partition 13.6%, top 1.6%)
static IR drop in BIST                         partition 0.55% (VDD) and 0.40% (VSS); top 0.64% and
                                               0.65%
scan chains                                    5 a partition (1,516 flops), 8 top chains (913 and 914),
                                               flushed
reset X check                                  every control output known after reset, both levels
floorplan and scan targets                     utilization 64.9%, every item passes
hand-off constraints                           within 0.140 ps in 132 timed group checks
=============================================  ==========================================================

The release runs (``--release``) were not repeated on this build.
