ho05: shift through the views and clock insertion of the derivative
===================================================================

On the build of ho04, whose layout is cs04's, the two reports of the
release's integration were run for the derivative.

Clock insertion
---------------

``make report-clock-insertion PRODUCT=l2 THREADS=4 CLOCK_CORNERS="SS TT FF"``
timed both netlists as one design with the flow's SPEF, one session a
corner, in 18 seconds. Every clock driver carries parasitics at each corner
(321 drivers without parasitics elsewhere), and all four register groups
and eight ``clk`` pins were found:

.. code-block:: text

    group                registers    min ps    max ps     (SS)
    west_capture               607     334.7     356.5
    status_launch               66     335.6     354.8
    east_launch               1032     322.0     351.3
    east_ready_capture        2064     321.9     355.9

At TT the groups span 243.8 to 268.8 ps and at FF 197.9 to 220.6 ps. The
``clk`` pins of the eight partitions lie from 123.3 to 127.0 ps at SS and
from 74.0 to 78.7 ps at FF. ``doc/integration.rst`` gives the full tables.

Shift through the views
-----------------------

The build holds no sign-off results of its own, so the report read cs04's,
whose final DEFs have the same MD5 as this build's::

    make report-shift-views PRODUCT=l2 THREADS=4 SIGNOFF_RESULTS=/var/cache/wdec/build_cs04/signoff

It took 2 minutes and passed (``pass shift_views: 15 groups at SS, FF
through the views and flat``). The worst slack of each timing:

==========================  ==========  ==========  ==========  ==========
Worst shift slack (ps)      Setup, SS   Setup, FF   Hold, SS    Hold, FF
==========================  ==========  ==========  ==========  ==========
top through shift views     +2,090.8    +2,482.4    +32.9       +11.2
flat, same SPEF             +2,087.7    +2,484.5    +22.3       +8.8
flat, sign-off's SPEF       +2,108.4    +2,482.5    +21.8       +8.4
==========================  ==========  ==========  ==========  ==========

.. code-block:: text

    group           check  corner     views      flat  views-flat   signoff  views-signoff
    west_out        setup  SS        4292.7    4255.3        37.4    4266.4           26.3
    part_trunk_out  setup  SS        4367.7    4368.4        -0.7    4360.3            7.4
    part_scan_in    hold   SS          66.0      56.3         9.7      54.5           11.5
    all             hold   SS          32.9      22.3        10.6      21.8           11.1

    port budgets count from the clock arrival, early and late in ps, at
    views    SS    320.9   372.1  u_west_in.entry_data[0][23]$_DFFE_PP_/CLK
    flat     SS    311.1   366.1  u_part3/g_lane[1].u_lane.g_context[1].u_context.decoded_symbol[15]$_SDFFE_PP0P_/CLK
    views    FF    190.2   218.6  u_config.answer_head[40]$_DFFE_PP_/CLK
    flat     FF    192.4   222.3  u_part5/u_input.beat_data[122]$_SDFFE_PP0P_/CLK

Paths across the partitions' trunk, ``out_*`` and ``rst_n`` pins agree
within 0.7 ps. Paths from input ports follow the move of the reference
register (9.8 ps early and 6.0 ps late at SS) within 1.7 ps, and paths to
output ports differ by up to 37.4 ps, since the credit for the clock path
shared with the reference depends on whether the reference is a top
register (views) or a partition register (flat). The worst hold in flat
timing, +8.4 to +8.8 ps at FF, lies along a scan chain of a partition's
builder (``u_part0`` with the flow's SPEF, ``u_part2`` with sign-off's),
which the views do not show.

Not checked: TT in the shift report, which runs at SS and FF only, and the
clock insertion with sign-off's SPEF.
