cs07: make signoff of the four-lane product with the port gates
===============================================================

The four-lane levels were laid out again with the port gates of commit
``60024ec`` and the shift constraints of ``812d323`` (``make signoff-build
THREADS=8``). The flow scripts changed later for the derivative's builder
fence (``c566c35``, ``c0141a5``). That change left every release stage's
output the same, so make, which judges stages by content, counted the
release's layout as up to date at ``c0141a5``. On that build::

    make signoff SIGNOFF_CLEAN=0 THREADS=6

ran the sign-off command at each level with ``--record``, then every own
check and the hand-off check:

.. code-block:: text

    SIGNOFF PASS wdec_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS auklet_wdec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL check-scan-final
    pass check-reset-x-final
    pass check-flat-timing
    pass check-macro-slack
    pass check-vt-share-final
    pass check-floorplan-final
    pass check-ir-bist
    pass check-handoff

``check-scan-final`` failed because ``doc/scan_map.rst`` still gave the
chains of the old layout::

    FAIL: wdec_partition chain 0 differs from doc/scan_map.rst (make scan-map writes it again):
      netlist: 1516 flops, inverts False, first u_bist.expect_now$_SDFF_PP0_, last u_input.buffer[5][115]$_SDFFE_PP0P_
      map:     1516 flops, inverts False, first u_input.buffer[5][25]$_SDFFE_PP0P_, last u_router.word_data[41]$_SDFF_PP0_

``make scan-map`` wrote the map again from the final netlists, and
``make check-scan-final`` then passed (``SCAN SHIFT PASS: auklet_wdec, 48
chains, 3133 cycles at 5 ns``). The partition run is ps08 and the top run
ts07. The lock check passed at both levels and every goal was met.

==========================================  ==================  ==================
Figure                                      ps07, ts06 (1.1)    ps08, ts07
==========================================  ==================  ==================
setup, func at SS, partition and top        +23.9, +23.2 ps     +33.0, +62.8 ps
hold, worst mode and corner                 +9.7, +10.7 ps      +9.0, +13.8 ps
setup in shift at SS                        ``scan_en`` held    +1,902, +1,958 ps
IR drop, partition VDD and VSS              0.77% (worst)       0.48%, 0.59%
IR drop, top VDD and VSS                    1.59%, 1.73%        1.28%, 1.39%
power at TT, partition and top              (not compared)      35.3, 296.2 mW
coverage, partition lines and branches      99.31, 99.69%       99.32, 99.69%
coverage, top lines and branches            99.56, 99.80%       99.56, 99.80%
mutants, partition and top                  28/30 15/20,        28/30 15/20,
                                            27/30 18/20         27/30 18/20
==========================================  ==================  ==================

The survivors are those of release 1.1: the partition's 4, 20, 90, 91, 95,
106 and 109 and the top's 9, 22, 29, 92 and 100. The bench's new figures
are recorded too, among them ``bench_rate_skewed`` 2.263,
``bench_rate_six_to_one`` 1.865 and ``bench_rate_peaked_lowest`` 2.496.

Own checks on the same build:

=============================================  ==========================================================
Check                                          Result
=============================================  ==========================================================
flat timing across both levels                 +29.9 ps setup (SS), +9.0 ps hold (FF); in shift the
                                               worst setup path starts at ``scan_en``, +1,404.7 ps (SS)
macro to register, register to macro (func)    +132.2 and +125.1 ps; +128.6 and +112.4 ps with the
                                               flow's own extraction
SLVT share of cells                            16.1% (partition 17.2%, top 0.2%)
static IR drop in BIST                         0.84% and 0.87% partition, 0.70% and 0.83% top
scan chains                                    5 a partition (1,516 flops), 8 top chains (914), flushed
reset X check                                  every control output known after reset, both levels
floorplan and scan targets                     utilization 64.9%, every item passes
=============================================  ==========================================================

The hand-off check wrote ``build/handoff`` (29 files and the manifest) from
a working tree of ``c2910d2`` whose uncommitted changes were documents, and
agreed with the project's constraints within 0.328 ps in 132 timed group
checks (144 passed). Its reference registers are
``u_dispatch.slot_first[6][98]`` at the top (the clock reaches it 0.482 and
0.422 ps after the mean, residual at most 0.064 ps) and
``u_header.block_symbols[9]`` in the partition (0.471 and 1.628 ps after,
residual at most 0.328 ps).

``make report-clock-insertion CLOCK_CORNERS="SS TT FF"`` and ``make
report-shift-views`` ran on the same build. In shift, the top through the
partition's views and flat timing agree within 0.8 ps on the trunk and
``rst_n`` pins. The groups that a port budget enters differ by the offset of
the budgets' reference register, which flat timing takes among the
partitions' registers as well: 27.0 and 23.2 ps (early and late) at SS.
