ps06: whole sign-off of the partition with the current bench
============================================================

The partition build of ps05 (pr07, flow of commit 6531dcc, RTL of commit
d7ae9fa), unchanged, was run whole again with the bench of commit b01f920,
so that every figure of the README, the mutant counts included, comes from
one whole run::

    signoff run signoff/wdec_partition.toml --record -j 8

It took 18 minutes and gave SIGNOFF PASS. The report's summary, with the
figures line cut short:

.. code-block:: text

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 22 s
    PASS  size         2 of 2 items passed, 27 s
    PASS  grid         7 of 7 items passed, 27 s
    PASS  structure    6 of 6 items passed, 35 s
    PASS  design       14 of 14 items passed, 52 s
    PASS  lvs          7 of 7 items passed, 127 s
    PASS  macros       7 of 7 items passed, 250 s
    PASS  crossings    4 of 4 items passed, 320 s
    PASS  equiv        6 of 6 items passed, 349 s
    PASS  bench        15 of 15 items passed, 410 s
    PASS  parasitics   3 of 3 items passed, 452 s
    PASS  electrical   19 of 19 items passed, 452 s
    PASS  slack        54 of 54 items passed, 453 s
    PASS  corners      14 of 14 items passed, 453 s
    PASS  routing      6 of 6 items passed, 470 s
    PASS  coverage     4 of 4 items passed, 815 s
    PASS  drc          3 of 3 items passed, 833 s
    PASS  gatesim      24 of 24 items passed, 873 s
    PASS  rtl          7 of 7 items passed, 912 s
    PASS  exceptions   3 of 3 items passed, 940 s
    PASS  constrained  26 of 26 items passed, 941 s
    PASS  clocks       15 of 15 items passed, 941 s
    PASS  sdc          29 of 29 items passed, 941 s
    PASS  power        3 of 3 items passed, 973 s
    PASS  ir           2 of 2 items passed, 1022 s
    PASS  mutants      2 of 2 items passed, 1062 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run

    figures: bench_weights_per_lane_cycle=2.599 bench_cycles=2144 bench_west_east_cycles=14 bench_table_ready_cycles=272 bench_bist_cycles=2602 synth_cells=48994 die_area_um2=14889 core_area_um2=14465 cell_area_um2=7834.9 wire_length_um=4.4359e+05 power_mw=44.13 period_ns=0.909 setup_slack_ns=0.023866 hold_slack_ns=0.009727 timed_en  ...

Every layout, timing, power and drop figure equals that of ps05, since the
layout and the workload run are the same. The function checks give:

=========================  ===============  ===============
Figure                     ps05             ps06
=========================  ===============  ===============
mutants, all               26 of 30         27 of 30
mutants, control logic     15 of 20         15 of 20
lines                      99.31%           99.31%
branches                   99.68%           99.68%
=========================  ===============  ===============

The one more mutant caught inverts the test enable of a lane clock gate, so
that the gate is always on in functional mode, which the ``latency``
comparison of the bench of b01f920 sees. The survivors and their causes are
in ``doc/verification.rst`` (Coverage and mutants).
