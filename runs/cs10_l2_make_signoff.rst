cs10: make signoff of the two-lane product with the row-end straps
==================================================================

The two-lane levels were laid out with the grid of commit ``57283b3`` (run
pl03), and the bench of ``9350c78`` moved the rate cases to the latency run,
so the workload run that gives power holds only the workload and the
channel-structured workload. On that build, at commit ``1b5ed00``::

    make signoff PRODUCT=l2 SIGNOFF_CLEAN=0 THREADS=6

ran the sign-off command at each level with ``--record`` and then every own
check and the hand-off check. Every step passed on the first attempt:

.. code-block:: text

    SIGNOFF PASS wdec_partition_l2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS auklet_wdec_l2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    pass check-scan-final
    pass check-reset-x-final
    pass check-flat-timing
    pass check-macro-slack
    pass check-vt-share-final
    pass check-floorplan-final
    pass check-ir-bist
    pass check-handoff

The partition run is pd04 and the top run td04. The BIST drop that failed
in cs08 now passes::

    pass drop/VDD/wdec_partition_l2: 3.35 mV, 0.479% of 0.7 V at clkbuf_0_clk (1.7820, 21.3300), at most 1.0%, ...
    pass drop/VSS/wdec_partition_l2: 3.17 mV, 0.453% of 0.7 V at clkbuf_4_3__f_clk (36.0180, 15.6600), at most 1.0%, ...

The functional power now comes from the workload run alone. In td03 it
averaged over the rate cases too, in which seven partitions idle.

==========================================  ==================  ==================
Figure                                      pd03, td03          pd04, td04
==========================================  ==================  ==================
setup, func at SS, partition and top        +25.5, +58.9 ps     +27.5, +26.4 ps
hold, worst mode and corner                 +7.5, +10.6 ps      +8.6, +12.8 ps
setup in shift at SS                        +1,895, +1,889 ps   +1,907, +1,780 ps
power at TT, partition and top              21.6, 186.2 mW      26.7, 228.5 mW
functional drop, partition VDD and VSS      0.50%, 0.33%        0.36%, 0.33%
functional drop, top VDD and VSS            1.12%, 1.33%        1.38%, 1.64%
mutants, partition                          28/30, 18/20        28/30, 18/20
mutants, top                                28/30, 18/20        28/30, 18/20
==========================================  ==================  ==================

The survivors are those of pd03 and td03: the partition's 18, 24, 90 and 102
and the top's 8, 24, 91 and 108. The top's setup margin fell to +26.4 ps on
the new layout, and its functional drop rose with the power of the workload
alone. The rate figures equal those of the bench at ``9350c78``.

Own checks on the same build:

=============================================  ==========================================================
Check                                          Result
=============================================  ==========================================================
flat timing across both levels                 +27.2 ps setup (SS), +8.6 ps hold (FF); in shift the
                                               worst setup path starts at ``scan_en``, +1,431.6 ps (SS)
macro to register, register to macro (func)    +100.0 and +103.7 ps
SLVT share of cells                            9.1% (partition 10.1%, top 0.1%)
static IR drop in BIST                         partition 0.48% (VDD) and 0.45% (VSS); top 0.50% and
                                               0.61%
scan chains                                    5 a partition (1,183 to 1,185 flops), 8 top chains (901
                                               and 902), flushed
reset X check                                  every control output known after reset, both levels
floorplan and scan targets                     utilization 64.2%, every item passes
hand-off constraints                           within 0.118 ps in 132 timed group checks, 144 passed
=============================================  ==========================================================
