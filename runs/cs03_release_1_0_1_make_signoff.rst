cs03: make signoff from a clean clone of release 1.0.1
======================================================

A clean clone of the release commit 40bf8ae at ``/work/rel101``, beside the
folder ``../shared/lock`` that holds the locked limits, with ``build/`` as a
link to an empty folder, ran::

    make signoff THREADS=8

It rebuilt both levels from the committed files, ran the whole sign-off of
each level and every own check, the hand-off check included, and passed
every step in 59 minutes (exit 0):

.. code-block:: text

    SIGNOFF PASS wdec_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS auklet_wdec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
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

The lock check passed at both levels, since the clone stands beside the
locked files. Every figure equals that of ps07, ts06 and cs02: setup +23.9
and +23.2 ps, hold +9.7 and +10.7 ps, die areas 14,889 and 144,510 um2.
``runs/signoff.csv`` came out unchanged, and the clone's working tree stayed
clean. The own checks gave flat timing +23.8 ps setup (SS) and +9.7 ps hold
(FF), macro paths +119.0 and +99.4 ps, SLVT 13.5%, drop in BIST 0.50 and
0.82% (partition) and 0.58 and 0.62% (top), and the hand-off constraints
agreed with the project's within 0.354 ps in 132 timed group checks.

The final files are byte for byte those of release 1.0 (SHA-256, first 16
digits, the same in the clean build of cs02):

==================  ====================  ====================  ====================
Level               GDS                   DEF                   netlist
==================  ====================  ====================  ====================
``wdec_partition``  ``508f8607a810c07d``  ``821e2584e8b7e54e``  ``7e66a73235e97f7c``
``auklet_wdec``     ``829f0732502cdfee``  ``c809c1a286f34b00``  ``ab2bad77064e91cc``
==================  ====================  ====================  ====================

The run took 12 minutes longer than cs02, and the hand-off check, new in
this release, accounts for 11 of them: it wrote the shift views and the
arrival tables and timed 24 sessions. The other steps took 8 minutes
(build), 15 (partition sign-off), 19 (top sign-off) and 6 (other own
checks).
