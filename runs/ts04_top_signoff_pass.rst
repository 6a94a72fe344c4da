ts04: whole sign-off of the top on tr06
=======================================

The top of tr06 (grid of commit 939c1cb on the partition of pr07) was run
whole with ``--record``, after the partition's run ps05, with the bench of
commit b01f920 and an empty pending list::

    signoff run signoff/auklet_wdec.toml --record -j 8

It took 28 minutes and gave SIGNOFF PASS, the first at the top. With ps05
both levels now pass. The report's summary, with the figures line cut short:

.. code-block:: text

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    6 of 6 items passed, 32 s
    PASS  design       14 of 14 items passed, 39 s
    PASS  equiv        6 of 6 items passed, 75 s
    PASS  grid         7 of 7 items passed, 174 s
    PASS  parasitics   3 of 3 items passed, 268 s
    PASS  rtl          6 of 6 items passed, 276 s
    PASS  electrical   19 of 19 items passed, 276 s
    PASS  slack        54 of 54 items passed, 278 s
    PASS  crossings    6 of 6 items passed, 279 s
    PASS  corners      14 of 14 items passed, 279 s
    PASS  placement    4 of 4 items passed, 281 s
    PASS  bench        15 of 15 items passed, 302 s
    PASS  macros       7 of 7 items passed, 367 s
    PASS  coverage     5 of 5 items passed, 388 s
    PASS  lvs          7 of 7 items passed, 441 s
    PASS  power        3 of 3 items passed, 450 s
    PASS  ir           2 of 2 items passed, 636 s
    PASS  gatesim      24 of 24 items passed, 697 s
    PASS  clocks       15 of 15 items passed, 704 s
    PASS  constrained  26 of 26 items passed, 704 s
    PASS  exceptions   3 of 3 items passed, 704 s
    PASS  sdc          29 of 29 items passed, 705 s
    PASS  routing      6 of 6 items passed, 712 s
    PASS  mutants      2 of 2 items passed, 1287 s
    PASS  drc          3 of 3 items passed, 1679 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS auklet_wdec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    figures: bench_weights_per_lane_cycle=2.599 bench_cycles=2144 bench_west_east_cycles=14 bench_table_ready_cycles=272 bench_bist_cycles=2602 synth_cells=26300 die_area_um2=1.4451e+05 core_area_um2=1.4286e+05 cell_area_um2=4924.6 wire_length_um=3.3768e+05 power_mw=369.65 period_ns=0.909 setup_slack_ns=0.023202 hold_slack_ns=0.0107  ...

=================================  ==================  ==================
Figure                             ts01 (tr04)         ts04 (tr06)
=================================  ==================  ==================
worst setup, SS                    +67.8 ps            +23.2 ps
worst hold, FF                     +13.1 ps            +10.7 ps
power, workload                    369 mW              369.65 mW
static drop, VDD and VSS           18.7%, 15.1%        1.59%, 1.73%
mutants, all and control           24, 15 of 30, 20    27, 16 of 30, 20
DRC and LVS                        fail, fail          pass, pass
=================================  ==================  ==================

The DRC check ran its deck on 301 of the die's 1,505 windows, as the command
draws them, and left 16 rules that stock blocks also break unjudged. The
project's own checks on the same build pass: flat timing (+23.8 ps setup at
SS, +9.7 ps hold at FF), macro paths (+119.0 and +99.4 ps on ps05's extraction), SLVT share
(13.5%), BIST drop (0.58% and 0.62% at the top, 0.50% and 0.82% in the
partition), scan shift through all 53 chains, and the reset X check.
