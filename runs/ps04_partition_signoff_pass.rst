ps04: whole sign-off of the partition
=====================================

The partition of pr06 (RTL of commit d7ae9fa) was run whole once more after
ps03 had written ``runs/signoff.csv`` and its stale pending row was taken
out::

    signoff run signoff/wdec_partition.toml -j 6

It took 32 minutes on a loaded machine and gave SIGNOFF PASS. The excerpt
below is the report's summary, with the figures line cut short.

.. code-block:: text

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 27 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  structure    6 of 6 items passed, 41 s
    PASS  grid         7 of 7 items passed, 41 s
    PASS  design       14 of 14 items passed, 54 s
    PASS  crossings    4 of 4 items passed, 103 s
    PASS  macros       7 of 7 items passed, 200 s
    PASS  lvs          7 of 7 items passed, 329 s
    PASS  equiv        6 of 6 items passed, 467 s
    PASS  routing      6 of 6 items passed, 862 s
    PASS  rtl          7 of 7 items passed, 921 s
    PASS  bench        15 of 15 items passed, 924 s
    PASS  coverage     4 of 4 items passed, 972 s
    PASS  drc          3 of 3 items passed, 1065 s
    PASS  parasitics   3 of 3 items passed, 1072 s
    PASS  electrical   19 of 19 items passed, 1072 s
    PASS  slack        54 of 54 items passed, 1073 s
    PASS  corners      14 of 14 items passed, 1073 s
    PASS  power        3 of 3 items passed, 1094 s
    PASS  gatesim      24 of 24 items passed, 1117 s
    PASS  ir           2 of 2 items passed, 1147 s
    PASS  mutants      2 of 2 items passed, 1430 s
    PASS  exceptions   3 of 3 items passed, 1898 s
    PASS  constrained  26 of 26 items passed, 1899 s
    PASS  clocks       15 of 15 items passed, 1899 s
    PASS  sdc          29 of 29 items passed, 1899 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS wdec_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

    figures: bench_weights_per_lane_cycle=2.599 bench_cycles=2144 bench_west_east_cycles=14 bench_table_ready_cycles=272 bench_bist_cycles=2602 synth_cells=48994 die_area_um2=14889 core_area_um2=14465 cell_area_um2=7824.3 wire_length_um=4.4295e+05 power_mw=44.039 period_ns=0.909 setup_slack_ns=0.018345  ...

The command does not judge the project's own checks. Of those, the macro
path slack misses its 90 ps (``check_macro_slack``, +37.4 ps and +19.1 ps),
so the partition is not yet signed off as a whole. The drop in the BIST
workload (0.50% and 0.80%), the SLVT share (13.9%), the scan shift through
its five chains and the reset X check pass (``runs/own_checks.rst`` and the
README).
