rl01: release runs of both levels
=================================

In the clean clone of the release commit f3ae6a1, after ``make signoff``
(run cs02) and ``make handoff`` (run ho01), the sign-off command ran with its
release bars at each level, each into a folder of its own::

    signoff run signoff/wdec_partition.toml --release -j 8 --out build/release/wdec_partition
    signoff run signoff/auklet_wdec.toml --release -j 8 --out build/release/auklet_wdec

Both gave SIGNOFF PASS, the partition in 18 minutes and the top in 29, with
nothing open. The record check compared the run's figures with
``runs/signoff.csv`` and passed at both levels (19 and 20 figures). The lock
check is not applicable in a clone that stands alone.

Partition:

.. code-block:: text

    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 20 s
    PASS  size         2 of 2 items passed, 25 s
    PASS  structure    6 of 6 items passed, 26 s
    PASS  grid         7 of 7 items passed, 29 s
    PASS  design       14 of 14 items passed, 47 s
    PASS  crossings    4 of 4 items passed, 70 s
    PASS  equiv        6 of 6 items passed, 104 s
    PASS  lvs          7 of 7 items passed, 251 s
    PASS  routing      6 of 6 items passed, 251 s
    PASS  macros       7 of 7 items passed, 267 s
    PASS  parasitics   3 of 3 items passed, 445 s
    PASS  electrical   19 of 19 items passed, 446 s
    PASS  slack        54 of 54 items passed, 447 s
    PASS  corners      14 of 14 items passed, 447 s
    PASS  rtl          7 of 7 items passed, 609 s
    PASS  bench        15 of 15 items passed, 796 s
    PASS  coverage     3 of 3 items passed, 805 s
    PASS  drc          3 of 3 items passed, 876 s
    PASS  exceptions   3 of 3 items passed, 883 s
    PASS  constrained  26 of 26 items passed, 883 s
    PASS  clocks       15 of 15 items passed, 883 s
    PASS  sdc          29 of 29 items passed, 884 s
    PASS  gatesim      24 of 24 items passed, 891 s
    PASS  power        3 of 3 items passed, 1016 s
    PASS  mutants      2 of 2 items passed, 1058 s
    PASS  ir           2 of 2 items passed, 1058 s
    N/A   levels       no macro is a hardened block with a gds and no netl
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS wdec_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Top:

.. code-block:: text

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  size         2 of 2 items passed, 20 s
    PASS  structure    6 of 6 items passed, 21 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 51 s
    PASS  crossings    6 of 6 items passed, 52 s
    PASS  design       14 of 14 items passed, 74 s
    PASS  equiv        6 of 6 items passed, 101 s
    PASS  grid         7 of 7 items passed, 291 s
    PASS  rtl          6 of 6 items passed, 322 s
    PASS  macros       7 of 7 items passed, 336 s
    PASS  bench        15 of 15 items passed, 358 s
    PASS  parasitics   3 of 3 items passed, 359 s
    PASS  electrical   19 of 19 items passed, 359 s
    PASS  slack        54 of 54 items passed, 360 s
    PASS  corners      14 of 14 items passed, 360 s
    PASS  coverage     4 of 4 items passed, 402 s
    PASS  lvs          7 of 7 items passed, 410 s
    PASS  power        3 of 3 items passed, 492 s
    PASS  routing      6 of 6 items passed, 592 s
    PASS  gatesim      24 of 24 items passed, 600 s
    PASS  ir           2 of 2 items passed, 665 s
    PASS  exceptions   3 of 3 items passed, 763 s
    PASS  clocks       15 of 15 items passed, 763 s
    PASS  constrained  26 of 26 items passed, 763 s
    PASS  sdc          29 of 29 items passed, 764 s
    PASS  mutants      2 of 2 items passed, 1291 s
    PASS  drc          3 of 3 items passed, 1706 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS auklet_wdec: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The figures equal those of ps07 and ts06: setup +23.9 and +23.2 ps, hold
+9.7 and +10.7 ps, drop 0.77% and 1.73% at the worst rail, power 44.13 and
369.65 mW, mutants 28 of 30 and 15 of 20 (partition) and 27 of 30 and 17 of
20 (top).
