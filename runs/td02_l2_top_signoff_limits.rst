td02: whole sign-off of the two-lane top with its outline in the limits
=======================================================================

The locked limits hold the derivative top's frozen outline as a die-area
goal, at most 106,308 um2, and ``signoff/auklet_wdec_l2.limits.toml``
equals the locked file (commit 113fb45). On commit 1378319, whose bench
judges the decode bubble at the macro pins, the top's final layout of cs04
(GDS ``1fb61d81...``) was signed off again beside the locked limits, after
pd02 had passed at the partition level::

    signoff run signoff/auklet_wdec_l2.toml --record -j 6

It gave SIGNOFF PASS (29 passed) in 55 minutes, with the clean build of
cs05 on the machine beside it. A first attempt at four threads was stopped
by the kernel's out-of-memory killer after 51 minutes, while CI and cs05
also ran, and left no verdict.

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    6 of 6 items passed, 32 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 89 s
    PASS  crossings    6 of 6 items passed, 90 s
    PASS  equiv        6 of 6 items passed, 557 s
    PASS  rtl          6 of 6 items passed, 557 s
    PASS  lvs          7 of 7 items passed, 577 s
    PASS  placement    4 of 4 items passed, 656 s
    PASS  parasitics   3 of 3 items passed, 786 s
    PASS  electrical   19 of 19 items passed, 786 s
    PASS  slack        54 of 54 items passed, 787 s
    PASS  corners      14 of 14 items passed, 787 s
    PASS  bench        15 of 15 items passed, 792 s
    PASS  grid         7 of 7 items passed, 851 s
    PASS  macros       7 of 7 items passed, 1014 s
    PASS  routing      6 of 6 items passed, 1244 s
    PASS  power        3 of 3 items passed, 1254 s
    PASS  coverage     4 of 4 items passed, 1255 s
    PASS  exceptions   3 of 3 items passed, 1351 s
    PASS  clocks       15 of 15 items passed, 1351 s
    PASS  constrained  26 of 26 items passed, 1351 s
    PASS  sdc          29 of 29 items passed, 1353 s
    PASS  gatesim      24 of 24 items passed, 1378 s
    PASS  ir           2 of 2 items passed, 1504 s
    PASS  drc          3 of 3 items passed, 2701 s
    PASS  mutants      2 of 2 items passed, 2975 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS auklet_wdec_l2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==================================  ==========================  ==========================
Figure                              td01                        td02
==================================  ==========================  ==========================
die area (goal at most 106,308)     106,307.9 um2, no goal      106,307.9 um2, goal met
setup, func and bist, SS            +52.8 ps                    +52.8 ps
hold, every mode, FF                +10.8 ps                    +10.8 ps
static IR drop, workload            1.36% VDD, 1.61% VSS        1.36% VDD, 1.61% VSS
power, workload at TT               225.5 mW                    225.5 mW
coverage, lines and branches        99.29% and 99.40%           99.56% and 99.80%
mutants, all and control            28 of 30, 16 of 20          29 of 30, 18 of 20
table_ready_cycles                  275 (bound)                 272 (exact)
boundary_lost_lookups               no figure                   0 (least table slack 22)
==================================  ==========================  ==========================

Every layout figure is that of td01. The goals on die area, rate,
west-to-east latency, table readiness and BIST time were all met. Top
mutant 98, the builder's stale write after BIST, is now caught by the
bench's table-write rule. The survivors are 24, 91 and 108, each proved
equivalent by the project's proofs (``miter24_l2``, ``step92``,
``stage108``), which the command does not count. The record check wrote
the figures to ``runs/signoff.csv``, where ``table_ready_cycles`` moved
from 275 to 272 and the three boundary figures were added.
