sv01: timing views for shift, and the top's shift timing through them
=====================================================================

On the build that ps07 and ts06 signed off, ``make shift_views`` wrote the
shift views of both levels at SS, TT and FF, one session a corner, in 20
seconds, and left every layout file unchanged (scripts of commit e9750c1).
Each of the six views reads in the stock timer (OpenSTA 3.1.0).

=========  ===============================  ===============  =================
Level      ``scan_in``                      ``scan_out``     ``rst_n``
=========  ===============================  ===============  =================
partition  setup and hold on each of 5      clock to output  setup and hold
top        setup and hold on each of 48     clock to output  setup and hold
=========  ===============================  ===============  =================

Against the ``func`` views, the top's shift views add the 48 ``scan_in``
arcs and the hold of ``rst_n``. The partition's ``func`` view already had
scan arcs, since the partition's ``func`` constraints give its scan ports a
400 ps budget, and only four of its tables move by more than 0.5 ps in
shift (``in_valid`` hold by 5.7 ps, ``out_ready`` hold by 16.4 ps).

Views written with the ``bist`` constraints at SS are byte for byte the
``func`` views of both levels, library name included.

Clock gates in the stock timer
------------------------------

With the kit's sequential library, the stock timer finds no rising arrival
at 2,644 of the partition's 7,579 registers in ``shift`` (its hand-off
netlist, SPEF and shift constraints), and none is missing with the copy
that the shift views read, in which the ICG's rising arc has no condition.
The count came from a session of ``scripts/handoff_session.tcl`` with and
without ``HANDOFF_PATCHED_SEQ``, followed by a loop over
``all_registers -clock_pins`` that counts pins without ``arrival_max_rise``.
That loop is not committed.
The layout tool clocks every register either way, and its shift view from
the kit's library equals the one from the copy within 0.5 ps.

Shift through the views against flat timing
-------------------------------------------

``make report-shift-views`` (3.5 minutes) timed the top in ``shift`` through
the partition's shift views, the same netlists flat with the flow's SPEF,
and flat with sign-off's netlists and SPEF, each corner in a session of its
own, and wrote ``build/own/shift_views/shift_views.txt``:

.. code-block:: text

    group           check  corner     views      flat  views-flat   signoff  views-signoff
    west_out        setup  SS        4278.8    4233.2        45.6    4239.3           39.5
    east_in         setup  SS        4114.9    4130.7       -15.8    4138.4          -23.5
    part_scan_in    hold   FF          22.2      31.2        -9.0      20.8            1.4
    part_scan_out   setup  SS        1946.9    1970.4       -23.5    1954.5           -7.6
    part_trunk_in   setup  SS        4167.3    4167.0         0.3    4172.3           -5.0
    part_trunk_out  setup  SS        4132.3    4133.6        -1.3    4150.2          -17.9
    part_rst_n      setup  FF        4716.6    4717.9        -1.3    4719.9           -3.3
    all             setup  SS        1946.9    1970.4       -23.5    1954.5           -7.6
    all             hold   FF          10.8      10.3         0.5       9.7            1.1
    pass shift_views: 15 groups at SS, FF through the views and flat

    port budgets count from the clock arrival, early and late in ps, at
    views    SS    403.2   462.6  u_dispatch.slot_second[1][55]$_DFFE_PP_/CLK
    flat     SS    388.0   446.7  u_part0/u_input.buffer[6][248]$_SDFFE_PP0P_/CLK
    views    FF    224.5   255.5  u_north_station1.down_control_out[15]$_DFF_P_/CLK
    flat     FF    233.3   266.6  u_part2/u_header.block_words[77]$_SDFFE_PP0P_/CLK

Where a path crosses a partition pin and no port budget enters, the views
and flat timing agree within 1.3 ps (trunk, ``out_*`` and ``rst_n`` pins)
and 2.0 ps (``scan_in`` and ``scan_out``). The view's arcs carry no derate,
and the top's 5% derate applies to them once. The port groups differ by 9 to
46 ps, and the causes lie in the reference of the port budgets, not in the
views:

* The reference register is the one nearest the mean clock arrival. With
  views only the top's registers count, and flat timing counts the
  partitions' as well, so its reference lies 15.2 ps (early) and 15.9 ps
  (late) before the views' at SS, and 8.8 and 11.1 ps after it at FF. This
  accounts for the west and east inputs, the test inputs and ``rst_n``
  within 0.3 ps, and for ``scan_in`` within 2.0 ps.
* Flat timing removes the pessimism of the clock path that a port's
  register shares with the reference register. Its reference lies inside
  ``u_part0`` at SS, so ``scan_out[10]``, launched there, gets 43.1 ps of
  credit, against 5.7 ps through the view, whose shared path ends at the
  partition's ``clk`` pin. ``west_out`` at SS gains 30.4 ps the other way.
* In two rows the worst path itself differs: the hold of ``scan_out`` at SS
  and the setup of the east outputs at SS.

Sign-off's extraction moves single groups by up to 21 ps more. Every shift
slack is positive in all three timings, and the worst hold at FF (+9.7 to
+10.8 ps) lies inside ``u_part4``, which only flat timing shows.

A missing view fails the report (``FAIL inputs: missing or empty ...``), and
so does a cut view (``FAIL views/SS: no group table`` and a failed line for
each group).
