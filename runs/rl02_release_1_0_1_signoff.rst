rl02: release runs of release 1.0.1
===================================

In the clean clone of the release commit 40bf8ae at ``/work/rel101``, beside
``../shared/lock``, after ``make signoff`` (run cs03) and ``make handoff``
(run ho02), the sign-off command ran with its release bars at each level,
one after the other, each into a folder of its own::

    signoff run signoff/wdec_partition.toml --release -j 8 --out build/release/wdec_partition
    signoff run signoff/auklet_wdec.toml --release -j 8 --out build/release/auklet_wdec

Both gave SIGNOFF PASS, the partition in 19 minutes and the top in 30, with
nothing open. The lock check compared the clone's locked files with
``../shared/lock`` and passed at both levels, where it stood not applicable
in rl01. The record check compared the run's figures with
``runs/signoff.csv`` and passed (19 and 20 figures).

Partition:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 19 s
    PASS  size         2 of 2 items passed, 24 s
    PASS  grid         7 of 7 items passed, 25 s
    PASS  structure    6 of 6 items passed, 30 s
    PASS  design       14 of 14 items passed, 46 s
    PASS  crossings    4 of 4 items passed, 75 s
    PASS  macros       7 of 7 items passed, 180 s
    PASS  lvs          7 of 7 items passed, 266 s
    PASS  equiv        6 of 6 items passed, 376 s
    PASS  parasitics   3 of 3 items passed, 406 s
    PASS  electrical   19 of 19 items passed, 407 s
    PASS  slack        54 of 54 items passed, 408 s
    PASS  corners      14 of 14 items passed, 408 s
    PASS  bench        15 of 15 items passed, 434 s
    PASS  rtl          7 of 7 items passed, 512 s
    PASS  routing      6 of 6 items passed, 538 s
    PASS  coverage     3 of 3 items passed, 583 s
    PASS  exceptions   3 of 3 items passed, 877 s
    PASS  clocks       15 of 15 items passed, 877 s
    PASS  constrained  26 of 26 items passed, 878 s
    PASS  sdc          29 of 29 items passed, 878 s
    PASS  drc          3 of 3 items passed, 887 s
    PASS  gatesim      24 of 24 items passed, 889 s
    PASS  power        3 of 3 items passed, 1050 s
    PASS  mutants      2 of 2 items passed, 1058 s
    PASS  ir           2 of 2 items passed, 1092 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS wdec_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top:

.. code-block:: text

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 20 s
    PASS  structure    6 of 6 items passed, 21 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    6 of 6 items passed, 57 s
    PASS  design       14 of 14 items passed, 67 s
    PASS  rtl          6 of 6 items passed, 148 s
    PASS  equiv        6 of 6 items passed, 148 s
    PASS  placement    4 of 4 items passed, 151 s
    PASS  grid         7 of 7 items passed, 204 s
    PASS  bench        15 of 15 items passed, 247 s
    PASS  parasitics   3 of 3 items passed, 254 s
    PASS  electrical   19 of 19 items passed, 256 s
    PASS  slack        54 of 54 items passed, 257 s
    PASS  corners      14 of 14 items passed, 258 s
    PASS  coverage     4 of 4 items passed, 258 s
    PASS  macros       7 of 7 items passed, 356 s
    PASS  lvs          7 of 7 items passed, 422 s
    PASS  routing      6 of 6 items passed, 566 s
    PASS  clocks       15 of 15 items passed, 642 s
    PASS  exceptions   3 of 3 items passed, 642 s
    PASS  constrained  26 of 26 items passed, 642 s
    PASS  sdc          29 of 29 items passed, 644 s
    PASS  power        3 of 3 items passed, 690 s
    PASS  gatesim      24 of 24 items passed, 738 s
    PASS  ir           2 of 2 items passed, 857 s
    PASS  mutants      2 of 2 items passed, 1346 s
    PASS  drc          3 of 3 items passed, 1767 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS auklet_wdec: 30 passed; not applicable: frozen, antenna, rebuilt, faults
