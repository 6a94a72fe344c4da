pd01: whole sign-off of the two-lane partition
==============================================

The derivative's partition ``wdec_partition_l2`` was built from commit
81bfd64 (RTL of 88597c0, outline of pl01: 156 rows, 229.392 x 43.200 um)
with ``make partition_final PRODUCT=l2 THREADS=8`` and run whole with the
bench of commit bcf137c::

    signoff run signoff/wdec_partition_l2.toml --record -j 8

It took 14 minutes and gave SIGNOFF PASS (27 passed). The limits hold no
die-area goal yet, since the outline is not in the locked limits, and no
bench goal at the partition level.

.. code-block:: text

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 15 s
    PASS  grid         7 of 7 items passed, 20 s
    PASS  size         2 of 2 items passed, 24 s
    PASS  structure    6 of 6 items passed, 28 s
    PASS  design       14 of 14 items passed, 33 s
    PASS  lvs          7 of 7 items passed, 77 s
    PASS  equiv        6 of 6 items passed, 134 s
    PASS  macros       7 of 7 items passed, 142 s
    PASS  crossings    4 of 4 items passed, 171 s
    PASS  parasitics   3 of 3 items passed, 269 s
    PASS  electrical   19 of 19 items passed, 270 s
    PASS  slack        54 of 54 items passed, 271 s
    PASS  corners      14 of 14 items passed, 272 s
    PASS  routing      6 of 6 items passed, 470 s
    PASS  bench        15 of 15 items passed, 621 s
    PASS  coverage     3 of 3 items passed, 638 s
    PASS  rtl          7 of 7 items passed, 654 s
    PASS  drc          3 of 3 items passed, 670 s
    PASS  gatesim      24 of 24 items passed, 690 s
    PASS  power        3 of 3 items passed, 731 s
    PASS  ir           2 of 2 items passed, 762 s
    PASS  clocks       15 of 15 items passed, 780 s
    PASS  constrained  26 of 26 items passed, 780 s
    PASS  exceptions   3 of 3 items passed, 780 s
    PASS  sdc          29 of 29 items passed, 780 s
    PASS  mutants      2 of 2 items passed, 822 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wdec_partition_l2: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==================================  ====================================
Figure                              pd01
==================================  ====================================
cells (synthesis, layout)           34,058 and 39,158, 5,922 registers
die, core                           229.392 x 43.200 um (9,910 um2),
                                    227.232 x 42.120 um
setup, func and bist                +29.4 ps SS, +178.0 ps TT, +240.3 ps FF
hold, every mode                    +21.8 ps SS, +14.4 ps TT, +8.4 ps FF
clock skew, latency                 17.7 ps, 226.5 ps at SS
static IR drop, workload            0.55% VDD, 0.37% VSS (at most 1%)
power, workload at TT               26.3 mW (macros 12.4 mW, estimate)
coverage, lines and branches        98.92% and 99.08%
mutants, all and control            27 of 30, 18 of 20 (90% each)
DRC, LVS                            clean, 36 of 115 windows sampled
bench figures                       weights_per_lane_cycle 2.883,
                                    west_east_cycles 17, table_ready
                                    275, boundary 282, bist 2,602
==================================  ====================================

The uncovered lines and branch are the context's report branch at
``wdec_context.v`` line 473, which a proof shows unreachable, and the two
arms of ``wdec_part_input`` (lines 60 and 89) that remove two payload beats
in one cycle. The four-lane cases reach those arms and no two-lane case does.
Whether a two-lane stream can reach them was not analysed. The
five survivors of the mutant draws are analysed in ``doc/verification.rst``.

The project's own checks on the same build (``make ... PRODUCT=l2``) passed:
flat timing 18 of 18 (setup +11.7 ps SS, hold +8.8 ps FF on the flow's
extraction), macro paths +121.9 ps and +102.4 ps, SLVT 11.8%, the floorplan
checks (utilization at start 64.3%, five chains of at most 1,185 flops),
BIST IR 0.65% VDD and 0.48% VSS, scan shift through all 48 chains and the
reset X check on the netlists.

Not run here: the hand-off views and constraints of the derivative, which
come with its release.
