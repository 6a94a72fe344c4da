hs01: stand-alone hand-off constraints against the project's
============================================================

On the build that ps07 and ts06 signed off, ``make handoff`` (the scripts of
commit a6509ed) wrote the hand-off constraints of both
levels from the register clock arrivals of the final layouts at SS, TT and
FF, and ``make check-handoff`` then timed each level, mode and corner under
both sets of constraints in the stock timer (OpenSTA 3.1.0), six sessions at a
time, in 4 minutes.

.. code-block:: text

    pass handoff-sdc/auklet_wdec: ..., reference u_west_in.entry_select[1][7]$_DFFE_PP_/CLK,
         offsets -1.203/-0.923 ps, residual at most 0.021 ps
    pass handoff-sdc/wdec_partition: ..., reference g_lane[0].u_lane.g_context[1].u_context.active$_SDFFE_PP0P_/CLK,
         offsets -5.066/-5.027 ps, residual at most 0.354 ps
    largest difference 0.354 ps over 132 timed group checks, table in build/own/handoff/comparison.tsv
    144 passed, 0 failed

No hand-off session opened a file of the sign-off install. The differences
are the residuals of the reference registers' offsets, the same in every
mode: at most 0.065 ps in setup and 0.354 ps in hold at the partition, and
0.021 ps at the top. Twelve group checks are untimed under both sets: the
top's test ports in ``func`` and ``bist`` (false paths and constants) and the
hold of ``rst_n`` in ``func`` and ``bist`` at both levels (false path).

================  ======  =========================  ========================
Level, mode       Corner  Largest difference, setup  Largest difference, hold
================  ======  =========================  ========================
partition, each   SS      0.065 ps                   0.354 ps
partition, each   FF      0.052 ps                   0.353 ps
top, each         SS      0.021 ps                   0.021 ps
top, each         FF      0.007 ps                   0.017 ps
================  ======  =========================  ========================

``make check-handoff-faults`` then ran the check on two planted faults, on the
partition in ``func`` at SS, in 3 minutes. Both were caught:

.. code-block:: text

    pass fault/release_1_0: FAIL session/wdec_partition/func/SS/handoff: read /opt/signoff, /opt/signoff/sdc.tcl
    pass fault/west_budget: FAIL setup/wdec_partition/func/SS/west_in: project 63.366, hand-off 53.430 (-9.936 ps)
    2 caught, 0 missed

The first fault is the pair of constraint files that release 1.0 handed off,
which source the sign-off helper. The second is the generated file with the
west input budget 10 ps longer.

Not checked: the hand-off files were timed at TT only through the residuals
that the generator prints, and in no timer but OpenSTA.
