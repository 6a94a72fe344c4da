ho03: hand-off of the release from the scripts that serve both products
=======================================================================

The hand-off scripts now take the level names and lane count from the
product, so the release's hand-off was written again to show that it did not
change. The build held the final layouts of both release levels, with the
top's stages from ``5_2_route`` on out of date. Rebuilding them
(``make partition_final top_final`` and the top's views, ``THREADS=4``) took
2 minutes and left every file of the layout byte for byte as it was.
``make handoff THREADS=4`` then wrote ``build/handoff`` in 6 seconds:

.. code-block:: text

    pass handoff-sdc/auklet_wdec: ..., reference u_west_in.entry_select[1][7]$_DFFE_PP_/CLK,
         offsets -1.203/-0.923 ps, residual at most 0.021 ps
    pass handoff-sdc/wdec_partition: ..., reference g_lane[0].u_lane.g_context[1].u_context.active$_SDFFE_PP0P_/CLK,
         offsets -5.066/-5.027 ps, residual at most 0.354 ps
    pass manifest: 29 files in build/handoff/MANIFEST.txt

The manifest lists the same 29 file names as release 1.0.1's (ho02). Against
its digests:

=================================================  ============  ===========================================
Files                                              Same SHA-256  Cause of a difference
=================================================  ============  ===========================================
GDS, LEF, netlists, SPEF, every Liberty view       20 of 20
``scan_map.rst``                                   yes
constraints, 3 modes at each level                 0 of 6        the header names the commit, 25 bytes more
``interface.rst``, ``integration.rst``             no            both were edited since release 1.0.1
``MANIFEST.txt``                                   no            commit and build folder
=================================================  ============  ===========================================

Below the header, each constraint file equals release 1.0.1's line for line,
and the reference registers and offsets are the same. The third header line
names commit ``113fb45d822d with uncommitted changes``, since the run was
made in a worktree with the change uncommitted, against ``40bf8ae10c5a`` in
ho02. The manifest's layout lines give the same DEF digests as ho02.

The check and its faults, whose scripts now take the level names as well,
gave hs01's results on this hand-off. ``make check-handoff THREADS=4`` took
about 6 minutes and ``make check-handoff-faults THREADS=4`` 2:

.. code-block:: text

    largest difference 0.354 ps over 132 timed group checks, table in build/own/handoff/comparison.tsv
    144 passed, 0 failed
    pass fault/release_1_0: FAIL session/wdec_partition/func/SS/handoff: read /opt/signoff, /opt/signoff/sdc.tcl
    pass fault/west_budget: FAIL setup/wdec_partition/func/SS/west_in: project 63.366, hand-off 53.430 (-9.936 ps)
    2 caught, 0 missed

The largest difference of each level, mode and corner equals hs01's table,
0.065 ps (setup) and 0.354 ps (hold) at the partition at SS and 0.021 ps at
the top.

Written once more after ``doc/integration.rst`` gained the derivative's
section, the folder differed from ho02's in the same files and in no other.

Not checked: the hand-off from a clean clone of a commit, which would name
the commit without uncommitted changes.
