cs06: make signoff of the two-lane derivative for release 1.1, with the release bars
====================================================================================

In the clean clone of cs05 at ``/work/r11``, beside ``../shared/lock``, the
derivative ran::

    make signoff PRODUCT=l2 THREADS=8 SIGNOFF_RUN=--release
    make report-shift-views report-clock-insertion PRODUCT=l2 CLOCK_CORNERS="SS TT FF"

The clone stood at commit 4749577 when the run began. While the partition's
release run went on, the clone was updated to c60eb75, which adds only the
run record of td02 and its figures in ``runs/signoff.csv``, so that the top's
release run compared its figures with them. The first command rebuilt both
derivative levels from the committed files, ran the sign-off command at each
level with its release bars and then every own check and the hand-off check.
It passed every step in 65 minutes (exit 0):

.. code-block:: text

    SIGNOFF PASS wdec_partition_l2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS auklet_wdec_l2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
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
    pass check-handoff

The top's release run, in part:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  coverage     4 of 4 items passed, 325 s
    PASS  mutants      2 of 2 items passed, 1295 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS auklet_wdec_l2: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock check passed at both levels, every goal was met, die area and the
bench goals included, and the record check found every figure within 2% of
``runs/signoff.csv``, as pd02 and td02 wrote it. The clone's working tree
stayed clean.

Both layouts are byte for byte those of cs04, pd02 and td02 (SHA-256, first
16 digits):

======================  ====================  ====================  ====================
Level                   GDS                   DEF                   netlist
======================  ====================  ====================  ====================
``wdec_partition_l2``   ``b365c0a72fe92b78``  ``74475a4d7fd8930d``  ``fb45b9a58957086f``
``auklet_wdec_l2``      ``1fb61d81b4ffbaee``  ``0b05cbe3fcfb214c``  ``4d33b13c6729a739``
======================  ====================  ====================  ====================

Mutants: 28 of 30 and 18 of 20 in the partition, 29 of 30 and 18 of 20 at
the top, with the survivors of pd02 and td02. The own checks gave the
figures of cs04: flat timing +28.6 ps setup (SS) and +8.4 ps hold (FF), macro
paths +125.6 and +113.5 ps, SLVT 10.8%, utilization 64.3%, drop in BIST
0.65 and 0.48% (partition) and 0.49 and 0.58% (top), chains of at most 1,185
flops.

The hand-off check wrote ``build/handoff_l2`` (29 files and the manifest),
with the reference registers of ho04, and agreed with the project's
constraints within 0.145 ps in 132 timed group checks (144 items passed).
The constraint files name commit c60eb75. The shift views and the clock
insertion report then passed at SS, TT and FF.
