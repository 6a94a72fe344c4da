td01: whole sign-off of the two-lane top
========================================

The derivative's top ``auklet_wdec_l2`` was built from commit 81bfd64 with
``make top_final PRODUCT=l2 THREADS=8``, over the partition of pd01, and run
whole with the bench of commit bcf137c, after ``make bumps PRODUCT=l2`` had
written its bump array from this layout::

    signoff run signoff/auklet_wdec_l2.toml --record -j 8

It took 31 minutes and gave SIGNOFF PASS (29 passed), with the lock
compared, the partition's whole run (pd01) accepted by ``levels`` and the
four bench goals met.

.. code-block:: text

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 21 s
    PASS  structure    6 of 6 items passed, 22 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    6 of 6 items passed, 56 s
    PASS  design       14 of 14 items passed, 70 s
    PASS  placement    4 of 4 items passed, 116 s
    PASS  rtl          6 of 6 items passed, 118 s
    PASS  equiv        6 of 6 items passed, 181 s
    PASS  parasitics   3 of 3 items passed, 270 s
    PASS  electrical   19 of 19 items passed, 271 s
    PASS  slack        54 of 54 items passed, 272 s
    PASS  corners      14 of 14 items passed, 273 s
    PASS  grid         7 of 7 items passed, 284 s
    PASS  lvs          7 of 7 items passed, 346 s
    PASS  macros       7 of 7 items passed, 431 s
    PASS  bench        15 of 15 items passed, 458 s
    PASS  exceptions   3 of 3 items passed, 545 s
    PASS  clocks       15 of 15 items passed, 545 s
    PASS  constrained  26 of 26 items passed, 546 s
    PASS  sdc          29 of 29 items passed, 547 s
    PASS  power        3 of 3 items passed, 580 s
    PASS  coverage     4 of 4 items passed, 626 s
    PASS  routing      6 of 6 items passed, 641 s
    PASS  gatesim      24 of 24 items passed, 702 s
    PASS  ir           2 of 2 items passed, 756 s
    PASS  drc          3 of 3 items passed, 1554 s
    PASS  mutants      2 of 2 items passed, 1877 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS auklet_wdec_l2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==================================  ====================================
Figure                              td01
==================================  ====================================
die                                 291.654 x 364.500 um (106,308 um2),
                                    channels 2.160 um
cells                               26,216 synthesized, 31,314 placed,
                                    298,623 over both levels
setup, func and bist at SS          +52.8 ps
hold, every mode                    +10.8 ps at FF
clock skew, latency                 16.5 ps, 351.1 ps at SS
static IR drop, workload            1.36% VDD, 1.61% VSS (at most 2%),
                                    fed at the bump array
power, workload at TT               225.5 mW (estimate, see below)
coverage, lines and branches        99.29% and 99.40%
mutants, all and control            28 of 30 (2 more proved equivalent
                                    by the command), 16 of 20
goals                               weights_per_lane_cycle 2.883,
                                    west_east_cycles 17,
                                    table_ready_cycles 275,
                                    bist_cycles 2,602
DRC, LVS                            clean, 222 of 1,110 windows sampled
==================================  ====================================

The power and the drop rest on the table macro's typical-only view and the
1.5 mW stated for each macro, so they are estimates. The six survivors of
the mutant draws are analysed in ``doc/verification.rst``.

The project's own checks on the same build passed: flat timing across both
levels (setup +11.7 ps at SS inside partition 7's builder, hold +8.8 ps at
FF), SLVT 10.8% of all cells, the top's floorplan checks (aspect 1.2498,
eight partitions in one column, channels within 12 um), static IR in BIST
with all 32 macros at 1.5 mW (0.49% VDD, 0.58% VSS at 199.5 mW), scan shift
through 48 chains of at most 1,185 flops (902 at the top), the reset X check
on RTL and netlists, and the clock insertion report at SS and FF.

The equivalence check (``make equivalence PRODUCT=l2``) proved both final
netlists equal to the RTL, with ``scan_en`` at 0 and the macros and
partitions compared at their pins.
