ps07: whole sign-off of the partition with the outline goal and the fault runs
===============================================================================

The partition build of pr07 (scripts of commit 939c1cb, partition flow of
6531dcc), whose synthesis gave the same netlist again with the RTL of commit
0594e1c, was run whole from the sources of that commit::

    signoff run signoff/wdec_partition.toml --record -j 8

Three inputs changed since ps06. The limits hold the frozen outline as a goal
on die area (at most 14,890 um2). The bench has the table macro model with
its five ``bist_fault`` runs and the ``timing`` case, with related cases
sharing a run. The coverage exclusion of the fail-flag set is gone.

It took 21 minutes and gave SIGNOFF PASS (28 passed). The summary:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 27 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  grid         7 of 7 items passed, 36 s
    PASS  structure    6 of 6 items passed, 42 s
    PASS  design       14 of 14 items passed, 57 s
    PASS  lvs          7 of 7 items passed, 142 s
    PASS  crossings    4 of 4 items passed, 272 s
    PASS  equiv        6 of 6 items passed, 303 s
    PASS  macros       7 of 7 items passed, 442 s
    PASS  parasitics   3 of 3 items passed, 534 s
    PASS  electrical   19 of 19 items passed, 535 s
    PASS  slack        54 of 54 items passed, 538 s
    PASS  corners      14 of 14 items passed, 540 s
    PASS  bench        15 of 15 items passed, 540 s
    PASS  routing      6 of 6 items passed, 798 s
    PASS  drc          3 of 3 items passed, 877 s
    PASS  coverage     3 of 3 items passed, 988 s
    PASS  gatesim      24 of 24 items passed, 1002 s
    PASS  rtl          7 of 7 items passed, 1027 s
    PASS  power        3 of 3 items passed, 1056 s
    PASS  ir           2 of 2 items passed, 1103 s
    PASS  mutants      2 of 2 items passed, 1206 s
    PASS  exceptions   3 of 3 items passed, 1227 s
    PASS  clocks       15 of 15 items passed, 1227 s
    PASS  constrained  26 of 26 items passed, 1227 s
    PASS  sdc          29 of 29 items passed, 1228 s
    N/A   levels       no macro is a hardened block with a gds a
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.c
    SIGNOFF PASS wdec_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

====================  ==========================  ==========================
Figure                ps06                        ps07
====================  ==========================  ==========================
goals                 not applicable              die area 14,889 um2, pass
setup, SS             +23.9 ps                    +23.9 ps
hold, FF              +9.7 ps                     +9.7 ps
IR drop, VSS          0.77%                       0.77%
power, TT             44.13 mW                    44.13 mW
lines, branches       99.31%, 99.68%              99.31%, 99.69%
                      (722 of 727, 315 of 316)    (724 of 729, 317 of 318)
mutants, all          27 of 30                    28 of 30
mutants, control      15 of 20                    15 of 20
====================  ==========================  ==========================

The lines of the fail-flag set are now counted and covered. Mutant 21 of the
all-modules draw (a refill report of ``wdec_context`` one cycle late) is
caught by the ``timing`` case of ``latency``. Survivors 4 and 20 (all) and 90,
91, 95, 106 and 109 (control) remain, with their causes in
``doc/verification.rst``. The layout figures equal ps06's, since the layout
is the same.
