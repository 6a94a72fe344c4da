cs02: make signoff from a clean clone of the release
====================================================

A clean clone of the release commit f3ae6a1, with ``build/`` as a plain
folder, ran::

    make signoff THREADS=8

It rebuilt both levels from the committed files, ran the whole sign-off of
each level and every own check, and passed every step in 47 minutes (exit 0):

.. code-block:: text

    SIGNOFF PASS wdec_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS auklet_wdec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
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

The final GDS and netlists of both levels have the same checksums as the
build that ps07 and ts06 signed off, and every figure equals theirs: setup
+23.9 and +23.2 ps, hold +9.7 and +10.7 ps, die areas 14,889 and 144,510 um2
within their goals, mutants 28 of 30 and 15 of 20 (partition) and 27 of 30
and 17 of 20 (top). ``runs/signoff.csv`` came out unchanged. The own checks
gave the figures of ``runs/own_checks.rst``: flat timing +23.8 ps setup (SS)
and +9.7 ps hold (FF), macro paths +119.0 and +99.4 ps, SLVT 13.5%, drop in
BIST 0.50 and 0.82% (partition) and 0.58 and 0.62% (top).

The lock check is not applicable in a clone that stands alone, as in CI.
