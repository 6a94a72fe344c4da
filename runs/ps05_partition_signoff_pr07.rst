ps05: whole sign-off of the partition of pr07
=============================================

The partition with the macro margin held after the clock tree (pr07, flow of
commit 6531dcc, RTL of commit d7ae9fa) was run whole with ``--record``::

    signoff run signoff/wdec_partition.toml --record -j 6

It took 24 minutes and gave SIGNOFF PASS. The report's summary, with the
figures line cut short:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 20 s
    PASS  grid         7 of 7 items passed, 26 s
    PASS  size         2 of 2 items passed, 27 s
    PASS  structure    6 of 6 items passed, 35 s
    PASS  design       14 of 14 items passed, 45 s
    PASS  lvs          7 of 7 items passed, 114 s
    PASS  macros       7 of 7 items passed, 210 s
    PASS  crossings    4 of 4 items passed, 296 s
    PASS  equiv        6 of 6 items passed, 316 s
    PASS  routing      6 of 6 items passed, 494 s
    PASS  coverage     4 of 4 items passed, 553 s
    PASS  parasitics   3 of 3 items passed, 692 s
    PASS  electrical   19 of 19 items passed, 692 s
    PASS  slack        54 of 54 items passed, 693 s
    PASS  corners      14 of 14 items passed, 693 s
    PASS  bench        15 of 15 items passed, 734 s
    PASS  drc          3 of 3 items passed, 862 s
    PASS  rtl          7 of 7 items passed, 936 s
    PASS  gatesim      24 of 24 items passed, 948 s
    PASS  power        3 of 3 items passed, 1008 s
    PASS  ir           2 of 2 items passed, 1064 s
    PASS  mutants      2 of 2 items passed, 1217 s
    PASS  constrained  26 of 26 items passed, 1427 s
    PASS  exceptions   3 of 3 items passed, 1427 s
    PASS  clocks       15 of 15 items passed, 1427 s
    PASS  sdc          29 of 29 items passed, 1427 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wdec_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

    figures: bench_weights_per_lane_cycle=2.599 bench_cycles=2144 bench_west_east_cycles=14 bench_table_ready_cycles=272 bench_bist_cycles=2602 synth_cells=48994 die_area_um2=14889 core_area_um2=14465 cell_area_um2=7834.9 wire_length_um=4.4359e+05 power_mw=44.13 period_ns=0.909 setup_slack_ns=0.023866 hold_slack_ns=0.009727 timed_en  ...

=================================  ===============  ===============
Figure                             ps04 (pr06)      ps05 (pr07)
=================================  ===============  ===============
worst setup, SS                    +18.3 ps         +23.9 ps
worst hold, FF                     +9.9 ps          +9.7 ps
power, workload                    44.04 mW         44.13 mW
static drop                        0.74%            0.77%
cell area                          7,824 um2        7,835 um2
macro to register (own check)      +37.4 ps         +119.0 ps
register to macro (own check)      +19.1 ps         +99.4 ps
=================================  ===============  ===============

The bench that this run used is the one of commit f96dcf3. The macro path
figures are the project's own check on this run's netlist and SS
parasitics, which the command does not judge.
