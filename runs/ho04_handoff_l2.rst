ho04: hand-off of the two-lane derivative
=========================================

The derivative's hand-off is written by the release's scripts, which take
the level names, the lane count and the scan map from the product. The build
held the layout of cs04 (the same GDS digests, ``b365c0a7...`` for the
partition and ``1fb61d81...`` for the top), without the top's views and the
partition's shift views. ``make handoff PRODUCT=l2 THREADS=4`` wrote those
views, the arrival tables of both levels at SS, TT and FF, and
``build/handoff_l2``, in 4 minutes 43 seconds:

.. code-block:: text

    pass handoff-sdc/auklet_wdec_l2: ..., reference u_west_in.entry_data[1][36]$_DFFE_PP_/CLK,
         offsets -0.904/-0.827 ps, residual at most 0.065 ps
    pass handoff-sdc/wdec_partition_l2: ..., reference u_input.buffer[7][45]$_SDFFE_PP0P_/CLK,
         offsets +0.198/-0.446 ps, residual at most 0.144 ps
    pass manifest: 29 files in build/handoff_l2/MANIFEST.txt

The folder holds the 29 files of the release's hand-off under the
derivative's level names, with ``scan_map_l2.rst`` in place of
``scan_map.rst``. No layout stage was run again.

``make check-handoff PRODUCT=l2`` timed each level, mode and corner under
both sets of constraints in the stock timer (OpenSTA 3.1.0), four sessions
at a time, in 3 minutes 50 seconds:

.. code-block:: text

    largest difference 0.145 ps over 132 timed group checks, table in build/own_l2/handoff/comparison.tsv
    144 passed, 0 failed

No hand-off session opened a file of the sign-off install.

==================  ======  =========================  ========================
Level, mode         Corner  Largest difference, setup  Largest difference, hold
==================  ======  =========================  ========================
partition, func     SS      0.144 ps                   0.099 ps
partition, bist     SS      0.144 ps                   0.099 ps
partition, shift    SS      0.144 ps                   0.099 ps
partition, func     FF      0.144 ps                   0.098 ps
partition, bist     FF      0.144 ps                   0.098 ps
partition, shift    FF      0.145 ps                   0.098 ps
top, func           SS      0.022 ps                   0.065 ps
top, bist           SS      0.022 ps                   0.065 ps
top, shift          SS      0.022 ps                   0.065 ps
top, func           FF      0.047 ps                   0.063 ps
top, bist           FF      0.047 ps                   0.063 ps
top, shift          FF      0.048 ps                   0.064 ps
==================  ======  =========================  ========================

The differences are the residuals of the reference registers' offsets. The
twelve group checks untimed under both sets are the top's test ports in
``func`` and ``bist`` and the hold of the top's ``rst_n`` in those modes.

``make check-handoff-faults PRODUCT=l2`` took 2 minutes and caught both
faults in the partition's ``func`` constraints at SS:

.. code-block:: text

    pass fault/release_1_0: FAIL session/wdec_partition_l2/func/SS/handoff: read /opt/signoff, /opt/signoff/sdc.tcl
    pass fault/west_budget: FAIL setup/wdec_partition_l2/func/SS/west_in: project 64.446, hand-off 54.303 (-10.143 ps)
    2 caught, 0 missed

The first fault plants the project's constraint files of the derivative's
partition, which source the sign-off helper. The second is the generated
file with the west input budget 10 ps longer.

The constraint files name commit ``113fb45d822d with uncommitted changes``,
since the run was made in a worktree with the change uncommitted, and they
must be written again from the commit that is released. Not checked: the
hand-off files at TT, except through the residuals that the generator
prints, and ``make signoff PRODUCT=l2`` with the new step, which was not run
whole.
