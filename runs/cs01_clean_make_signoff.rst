cs01: ``make signoff`` from a clean clone
=========================================

A fresh clone of commit 2ba85e4, with an empty build folder, ran::

    make signoff THREADS=8

which builds both levels from the committed files to GDS, runs the whole
sign-off of the partition and then of the top, and then every own check. It
took 47 minutes and every step passed:

.. code-block:: text

    SIGNOFF PASS wdec_partition: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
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

The ``lock`` check has nothing to compare in a clone that stands alone, so
each level counts one check fewer than in ps06 and ts05. The final DEF and
netlist of both levels are byte for byte those of the build behind ps06 and
ts05, and the figures equal theirs: setup +23.9 ps and +23.2 ps, hold +9.7 ps
and +10.7 ps, 44.13 mW and 369.65 mW, static drop 0.77% and 1.73%, mutants
27 of 30 at each level (15 and 16 of 20 in control logic); flat timing +23.8 ps
setup and +9.7 ps hold, macro paths +119.0 ps and +99.4 ps.
