ts05: whole sign-off of the top, repeated at the current commit
===============================================================

The top build of ts04 (tr06, scripts of commit 939c1cb, on the partition of
pr07, RTL of commit d7ae9fa), unchanged, was run whole again from commit
aa6548b, after ps06, so that both levels have a whole run with the same bench
(commit b01f920) and the same sign-off command (1.6d)::

    signoff run signoff/auklet_wdec.toml --record -j 8

It took 28 minutes and gave SIGNOFF PASS. The report's summary, with the
figures line cut short:

.. code-block:: text

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 22 s
    PASS  structure    6 of 6 items passed, 22 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    6 of 6 items passed, 53 s
    PASS  design       14 of 14 items passed, 57 s
    PASS  equiv        6 of 6 items passed, 86 s
    PASS  grid         7 of 7 items passed, 231 s
    PASS  placement    4 of 4 items passed, 243 s
    PASS  rtl          6 of 6 items passed, 311 s
    PASS  macros       7 of 7 items passed, 312 s
    PASS  bench        15 of 15 items passed, 315 s
    PASS  parasitics   3 of 3 items passed, 378 s
    PASS  electrical   19 of 19 items passed, 379 s
    PASS  slack        54 of 54 items passed, 379 s
    PASS  corners      14 of 14 items passed, 379 s
    PASS  coverage     5 of 5 items passed, 411 s
    PASS  lvs          7 of 7 items passed, 418 s
    PASS  power        3 of 3 items passed, 452 s
    PASS  gatesim      24 of 24 items passed, 495 s
    PASS  routing      6 of 6 items passed, 534 s
    PASS  exceptions   3 of 3 items passed, 739 s
    PASS  clocks       15 of 15 items passed, 739 s
    PASS  constrained  26 of 26 items passed, 739 s
    PASS  sdc          29 of 29 items passed, 741 s
    PASS  ir           2 of 2 items passed, 772 s
    PASS  mutants      2 of 2 items passed, 1282 s
    PASS  drc          3 of 3 items passed, 1700 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared

    figures: bench_weights_per_lane_cycle=2.599 bench_cycles=2144 bench_west_east_cycles=14 bench_table_ready_cycles=272 bench_bist_cycles=2602 synth_cells=26300 die_area_um2=1.4451e+05 core_area_um2=1.4286e+05 cell_area_um2=4924.6 wire_length_um=3.3768e+05 power_mw=369.65 period_ns=0.909 setup_slack_ns=0.023202 hold_slack_ns=0.010706 ...

Every figure equals that of ts04: setup +23.2 ps (SS), hold +10.7 ps (FF),
369.65 mW on the workload, a static drop of 1.73% (VSS), lines 99.55% and
branches 99.79%, mutants 27 of 30 and 16 of 20 in control logic. The
project's own checks were run again on the same build (``runs/own_checks.rst``)
and gave the same figures.
