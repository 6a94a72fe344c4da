cs04: make signoff of the derivative from a clean clone
=======================================================

A clean clone of commit 5adc3c3 at ``/work/cs04``, beside the locked limits,
with ``build`` linked to an empty folder, ran::

    make signoff PRODUCT=l2 THREADS=8

Every step passed in 38 minutes 13 seconds:

.. code-block:: text

    pass signoff-build
    pass signoff-partition
    pass signoff-top
    pass check-scan-final
    pass check-reset-x-final
    pass check-flat-timing
    pass check-macro-slack
    pass check-vt-share-final
    pass check-floorplan-final
    pass check-ir-bist

The two whole sign-off runs gave:

.. code-block:: text

    SIGNOFF PASS wdec_partition_l2: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS auklet_wdec_l2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both final GDS have the SHA-256 of the build behind pd01 and td01
(``b365c0a7...`` for the partition, ``1fb61d81...`` for the top), so the
derivative's layout is rebuilt byte for byte from the committed files. Every
sign-off figure of the layout equals pd01's and td01's. The bench of this
commit holds the three cases added for survivors (``doc/verification.rst``,
Mutants of the derivative), and the mutant draws changed with it:

====================  ===============  ===============
Mutants caught        pd01, td01       cs04
====================  ===============  ===============
partition, all        27 of 30         28 of 30
partition, control    18 of 20         18 of 20
top, all              28 of 30         29 of 30
top, control          16 of 20         17 of 20
====================  ===============  ===============

The top's draw proves two more equivalent in both runs. Coverage and the
bench figures did not change (lines and branches 98.92% and 99.08% at the
partition, 99.29% and 99.40% at the top; weights_per_lane_cycle 2.883,
west_east_cycles 17, table_ready_cycles 275, bist_cycles 2,602).

The own checks read sign-off's netlists and parasitics after the whole runs:

======================================  =========================================
Check                                   Result
======================================  =========================================
flat timing across both levels          18 of 18; setup +28.6 ps SS, hold +8.4 ps FF
macro paths, func                       +125.6 ps macro to register, +113.5 ps
                                        register to macro (at least 90 ps)
SLVT share                              11.8% partition, 0.1% top, 10.8% in all
floorplan, partition and top            20 and 30 passed; start at 64.3%
IR drop in BIST, 32 macros at 1.5 mW    0.65% and 0.48% partition, 0.49% and
                                        0.58% top
scan shift                              5 chains of at most 1,185 flops, 48 at
                                        the top (902 in its own)
reset X check                           RTL and netlist at both levels
======================================  =========================================

On the flow's own extraction, before any whole run, the same layout gave
+11.7 ps setup and +8.8 ps hold across both levels and +121.9 ps and
+102.4 ps on the macro paths. The hand-off check is left out for the
derivative, whose hand-off is not written yet.
