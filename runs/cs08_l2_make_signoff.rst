cs08: make signoff of the two-lane product with the port gates
==============================================================

The two-lane levels were laid out with the sources of commit ``c0141a5``
(``make signoff-build PRODUCT=l2 THREADS=8``): the port gates, the shift
constraints and the builder fence of pl02. On that build::

    make signoff PRODUCT=l2 SIGNOFF_CLEAN=0 THREADS=6

ran the sign-off command at each level with ``--record`` and then every own
check and the hand-off check. Two steps ended short of a verdict:

* The top's sign-off was killed by the out-of-memory killer while the CI
  rehearsal (ci11) and the release's own checks shared the machine. It was
  run again alone with ``make signoff-top PRODUCT=l2`` (run td03), and
  ``check-flat-timing``, which failed for want of that run's netlist, was run
  again after it.
* ``check-scan-final`` failed on the scan map of the old layout, as in cs07.
  ``make scan-map PRODUCT=l2`` wrote ``doc/scan_map_l2.rst`` again, and the
  check then passed (``SCAN SHIFT PASS: auklet_wdec_l2, 48 chains, 2471
  cycles at 5 ns``).

.. code-block:: text

    SIGNOFF PASS wdec_partition_l2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS auklet_wdec_l2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    pass check-reset-x-final
    pass check-flat-timing (run again after td03)
    pass check-macro-slack
    pass check-vt-share-final
    pass check-floorplan-final
    FAIL check-ir-bist
    pass check-handoff

The partition run is pd03 and the top run td03. ``check-ir-bist`` fails on
the partition's VDD drop in the BIST workload::

    FAIL drop/VDD/wdec_partition_l2: 9.91 mV, 1.416% of 0.7 V at clkbuf_0__06053_ (165.0780, 33.2100), at most 1.0%, fed at its 8 pin shapes, over 38710 cells and macros

``clkbuf_0__06053_`` is the BUFx16f root of lane 1's gated clock. The
builder fence moved lane 1's logic, its clock gate and that buffer into the
space between lane 0's macros, and the buffer stands at the end of a row
beside lane 0's B macro, 4 um past the VDD strap at x = 160.68 um, the last
M5 strap that reaches that row (the next, at 166.08 um, lies beyond the
row's end). The row's rail falls about 2 mV a micron toward it. The
partition's functional drop (0.50%) and the top's drop in BIST (0.49% and
0.59%) pass. This stays open.

==========================================  ==================  ==================
Figure                                      pd02, td02 (1.1)    pd03, td03
==========================================  ==================  ==================
setup, func at SS, partition and top        +29.4, +52.8 ps     +25.5, +58.9 ps
hold, worst mode and corner                 +8.4, +10.8 ps      +7.5, +10.6 ps
setup in shift at SS                        ``scan_en`` held    +1,895, +1,889 ps
IR drop, partition VDD and VSS              0.55%, 0.37%        0.50%, 0.33%
mutants, partition                          28/30, 18/20        28/30, 18/20
mutants, top                                29/30, 18/20        28/30, 18/20
==========================================  ==================  ==================

The partition's survivors are those of pd02 (18, 24, 90 and 102). At the top
the draw now holds mutant 8, the reset value of bit 1 of ``u_input.pending``
in ``u_part4``, which survives beside 24, 91 and 108. It is the site of the
release top's mutant 9, and the input stage is the same module with the same
parameters at both lane counts (``VIEW`` = 2), so the proof of that mutant
(``pending9`` in ``make check-formal-builder``) covers it. The top's
functional drop is 1.12% (VDD) and 1.33% (VSS), at 186.2 mW at TT.

Own checks on the same build:

=============================================  ==========================================================
Check                                          Result
=============================================  ==========================================================
flat timing across both levels                 +25.0 ps setup (SS), +7.4 ps hold (FF); in shift the
                                               worst setup path starts at ``scan_en``, +1,154.5 ps (SS)
macro to register, register to macro (func)    +113.6 and +107.9 ps
SLVT share of cells                            7.1% (partition 7.8%, top 0.2%)
static IR drop in BIST                         **fails**: partition 1.42% (VDD) and 0.67% (VSS); top
                                               0.49% and 0.59%
scan chains                                    5 a partition (1,185 flops), 8 top chains (902), flushed
reset X check                                  every control output known after reset, both levels
floorplan and scan targets                     utilization 64.2%, every item passes
hand-off constraints                           within 0.127 ps in 132 timed group checks, 144 passed
=============================================  ==========================================================
