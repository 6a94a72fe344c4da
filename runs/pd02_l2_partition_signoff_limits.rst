pd02: whole sign-off of the two-lane partition with its outline in the limits
=============================================================================

The locked limits now hold a die-area goal for the derivative's frozen
outline, at most 9,910 um2 for ``wdec_partition_l2``, and
``signoff/wdec_partition_l2.limits.toml`` equals the locked file (commit
113fb45). On commit dbf175e, with the bench that judges the decode bubble
at the macro pins, the partition's final layout of cs04 (GDS
``b365c0a7...``) was signed off again beside the locked limits::

    signoff run signoff/wdec_partition_l2.toml --record -j 4

It took 38 minutes, beside a CI run, and gave SIGNOFF PASS (28 passed). The
lock check compared the project's limits with the locked ones, and the goal
was judged, where pd01 had it not applicable.

.. code-block:: text

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 20 s
    PASS  grid         7 of 7 items passed, 26 s
    PASS  design       14 of 14 items passed, 33 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  structure    6 of 6 items passed, 39 s
    PASS  lvs          7 of 7 items passed, 114 s
    PASS  macros       7 of 7 items passed, 421 s
    PASS  equiv        6 of 6 items passed, 808 s
    PASS  crossings    4 of 4 items passed, 866 s
    PASS  parasitics   3 of 3 items passed, 1082 s
    PASS  electrical   19 of 19 items passed, 1083 s
    PASS  slack        54 of 54 items passed, 1084 s
    PASS  corners      14 of 14 items passed, 1084 s
    PASS  rtl          7 of 7 items passed, 1173 s
    PASS  routing      6 of 6 items passed, 1328 s
    PASS  power        3 of 3 items passed, 1394 s
    PASS  bench        15 of 15 items passed, 1631 s
    PASS  ir           2 of 2 items passed, 1640 s
    PASS  coverage     3 of 3 items passed, 1891 s
    PASS  exceptions   3 of 3 items passed, 1954 s
    PASS  constrained  26 of 26 items passed, 1954 s
    PASS  clocks       15 of 15 items passed, 1954 s
    PASS  sdc          29 of 29 items passed, 1954 s
    PASS  gatesim      24 of 24 items passed, 2040 s
    PASS  drc          3 of 3 items passed, 2044 s
    PASS  mutants      2 of 2 items passed, 2242 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wdec_partition_l2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==================================  ====================================  ====================================
Figure                              pd01                                  pd02
==================================  ====================================  ====================================
die area (goal at most 9,910 um2)   9,909.7 um2, no goal                  9,909.7 um2, goal met
setup, func and bist, SS            +29.4 ps                              +29.4 ps
hold, every mode, FF                +8.4 ps                               +8.4 ps
static IR drop, workload            0.55% VDD, 0.37% VSS                  0.55% VDD, 0.37% VSS
power, workload at TT               26.3 mW                               26.3 mW
coverage, lines and branches        98.92% and 99.08%                     99.32% and 99.69%
mutants, all and control            27 of 30, 18 of 20                    28 of 30, 18 of 20
table_ready_cycles                  275 (bound)                           272 (exact)
boundary_lost_lookups               no figure                             0
==================================  ====================================  ====================================

The layout and every layout figure are those of pd01. Coverage rose with the
``straddle`` case, which reaches the two arms of ``wdec_part_input`` that
remove two payload beats in one cycle. The only line and branch left
uncovered are the report branch at ``wdec_context.v`` line 473, which a
proof shows unreachable. Mutant 10, an address bit of lane 1's table A
inverted at the macro pin, which the command had set aside in cs04, is now
caught by ``bist`` through the table-read rule of the bench. The
survivors are 18, 24, 90 and 102, and ``doc/verification.rst`` gives the
proof or reading that answers each. The record check wrote 22 figures to
``runs/signoff.csv``, the three boundary figures of the bench among them.
