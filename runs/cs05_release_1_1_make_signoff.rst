cs05: make signoff of the four-lane product for release 1.1, with the release bars
==================================================================================

A clean clone of commit 4749577 at ``/work/r11``, beside the folder
``../shared/lock`` that holds the locked limits, with ``build/`` as a link to
an empty folder, ran::

    make signoff THREADS=8 SIGNOFF_RUN=--release
    make report-shift-views report-clock-insertion CLOCK_CORNERS="SS TT FF"

The first rebuilt both four-lane levels from the committed files, ran the
sign-off command at each level with its release bars, which compare every
figure with ``runs/signoff.csv`` and let nothing stay open, and then every
own check, the hand-off check included. It passed every step in 85 minutes
(exit 0), with CI and the two-lane top's sign-off on the machine beside it
for most of that time:

.. code-block:: text

    SIGNOFF PASS wdec_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS auklet_wdec: 30 passed; not applicable: frozen, antenna, rebuilt, faults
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
    PASS  coverage     4 of 4 items passed, 210 s
    PASS  mutants      2 of 2 items passed, 830 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS auklet_wdec: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock check compared the clone's limits with ``../shared/lock`` and
passed at both levels, every goal was met, and the record check found every
recorded figure within 2% of ``runs/signoff.csv`` (22 and 23 items), the
three boundary figures of the bench among them. The clone's working tree stayed clean.

The final files are byte for byte those of release 1.0.1 (SHA-256, first 16
digits):

==================  ====================  ====================  ====================
Level               GDS                   DEF                   netlist
==================  ====================  ====================  ====================
``wdec_partition``  ``508f8607a810c07d``  ``821e2584e8b7e54e``  ``7e66a73235e97f7c``
``auklet_wdec``     ``829f0732502cdfee``  ``c809c1a286f34b00``  ``ab2bad77064e91cc``
==================  ====================  ====================  ====================

Every layout figure and own check's figure equals that of cs03: setup +23.9
and +23.2 ps, hold +9.7 and +10.7 ps, flat timing +23.8 ps setup (SS) and
+9.7 ps hold (FF), macro paths +119.0 and +99.4 ps, SLVT 13.5%, drop in
BIST 0.50 and 0.82% (partition) and 0.58 and 0.62% (top). The bench of
release 1.1 gives the same figures as release 1.0.1's and three more,
``boundary_lost_lookups`` 0, ``boundary_table_slack`` 76 and
``boundary_gap_excess`` 0. Mutants: 28 of 30 and 15 of 20 in the
partition, as in ps07, and 27 of 30 and 18 of 20 at the top, where ts06
caught 17 of 20 in control logic. Top mutant 103 is now caught by the
table-write check of ``bist``. The survivors are the partition's 4, 20,
90, 91, 95, 106 and 109 and the top's 9, 22, 29, 92 and 100 (101 in ts06's
draw), each answered in ``doc/verification.rst``.

The hand-off check wrote ``build/handoff`` (29 files and the manifest) and
agreed with the project's constraints within 0.354 ps in 132 timed group
checks, as in hs01. Against release 1.0.1's manifest (ho02), every GDS, LEF,
netlist, SPEF and Liberty file and ``scan_map.rst`` has the same digest.
The six constraint files differ in the commit named in their third line
alone, and ``integration.rst`` and ``interface.rst`` are this release's.
The shift views and the clock insertion report passed at SS, TT and FF.
