ts06: whole sign-off of the top with the outline goal and the fault runs
=========================================================================

The top build of tr06 (scripts of commit 939c1cb, on the partition of pr07),
unchanged, was run whole from the sources of commit 0594e1c, after ps07::

    signoff run signoff/auklet_wdec.toml --record -j 8

The inputs changed as for ps07: the die-area goal of at most 144,510 um2,
the bench with the macro model, the ``bist_fault`` runs and the ``timing``
case, and no coverage exclusion of the fail-flag set.

It took 30 minutes and gave SIGNOFF PASS (29 passed). The summary:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 24 s
    PASS  structure    6 of 6 items passed, 31 s
    PASS  design       14 of 14 items passed, 47 s
    PASS  equiv        6 of 6 items passed, 112 s
    PASS  placement    4 of 4 items passed, 155 s
    PASS  rtl          6 of 6 items passed, 250 s
    PASS  crossings    6 of 6 items passed, 259 s
    PASS  grid         7 of 7 items passed, 289 s
    PASS  parasitics   3 of 3 items passed, 328 s
    PASS  electrical   19 of 19 items passed, 329 s
    PASS  slack        54 of 54 items passed, 331 s
    PASS  corners      14 of 14 items passed, 333 s
    PASS  coverage     4 of 4 items passed, 339 s
    PASS  bench        15 of 15 items passed, 429 s
    PASS  lvs          7 of 7 items passed, 434 s
    PASS  macros       7 of 7 items passed, 453 s
    PASS  power        3 of 3 items passed, 539 s
    PASS  routing      6 of 6 items passed, 669 s
    PASS  clocks       15 of 15 items passed, 695 s
    PASS  constrained  26 of 26 items passed, 695 s
    PASS  exceptions   3 of 3 items passed, 695 s
    PASS  sdc          29 of 29 items passed, 697 s
    PASS  gatesim      24 of 24 items passed, 704 s
    PASS  ir           2 of 2 items passed, 742 s
    PASS  mutants      2 of 2 items passed, 1400 s
    PASS  drc          3 of 3 items passed, 1777 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.c
    SIGNOFF PASS auklet_wdec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

====================  ==========================  ==========================
Figure                ts05                        ts06
====================  ==========================  ==========================
goals                 4 bench goals               4 bench goals and die area
                                                  144,510 um2, pass
setup, SS             +23.2 ps                    +23.2 ps
hold, FF              +10.7 ps                    +10.7 ps
IR drop, VDD and VSS  1.59%, 1.73%                1.59%, 1.73%
power, TT             369.65 mW                   369.65 mW
lines, branches       99.55%, 99.79%              99.56%, 99.80%
                      (1117 of 1122, 486 of 487)  (1119 of 1124, 488 of 489)
mutants, all          27 of 30                    27 of 30
mutants, control      16 of 20                    17 of 20
====================  ==========================  ==========================

Control mutant 96 (the end of the sequencer's flush count stuck at 0, which
left the BIST result at its reset value of 0) is now caught by the
``bist_fault`` runs. Survivors 9, 22 and 29 (all) and 92, 101 and 103
(control) remain, with their causes in ``doc/verification.rst``. The drop
check took the bumps of ``signoff/auklet_wdec.bumps.toml``, and the DRC deck
ran on a sample of 301 of the die's 1,505 windows.
