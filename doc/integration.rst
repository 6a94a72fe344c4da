Integration
===========

``auklet_wdec`` is placed in the NPU core as one hard block of 340.038 x
424.980 um. It takes one clock (``clk``) and one supply pair, receives the
weight stream from the DMA on its west edge, drives the eight MAC columns on
its east edge and is tested over its north edge. The partition
``wdec_partition`` (293.328 x 50.760 um) stands eight times inside it, in one
column against the east edge, partition 0 southmost. The ports, the stream
formats and the reset sequence are given in :doc:`interface`.

Every figure names its run. ps07 and ts06 are the whole sign-off runs of the
partition and the top (``runs/``). The own checks and
``report-clock-insertion`` (``scripts/clock_insertion.tcl``, run by ``make
report-clock-insertion``) ran on the same build after them. That build is
rebuilt byte for byte from a clean checkout of the release, and the views
listed below are those that ``make handoff`` wrote there (runs cs02 and ho01,
:doc:`release_notes`).

Hand-off views
--------------

``make handoff`` copies the views of both levels into ``build/handoff``, the
partition's under their own names in ``build/handoff/wdec_partition``. Every
view comes from the final layout of the build that ps07 and ts06 signed off.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Made from
   * - ``auklet_wdec.gds``
     - the final DEF, with the kit's cell layouts and the partition's GDS merged in
   * - ``auklet_wdec.lef``
     - the final layout, written in the SS session of the timing views
   * - ``auklet_wdec_slow.lib``, ``auklet_wdec_typical.lib``, ``auklet_wdec_fast.lib``
     - the final layout and SPEF, one corner a session (SS, TT, FF), timed with the
       ``func`` constraints less their driver lines
   * - ``auklet_wdec.v``
     - the final netlist, in which the partitions are instances of ``wdec_partition``
   * - ``auklet_wdec.spef``
     - the flow's extraction of the final layout, one set for every corner
   * - ``auklet_wdec.sdc`` with ``.func.sdc``, ``.bist.sdc``, ``.shift.sdc``
     - ``constraints/``, the shared file and one file for each mode
   * - ``wdec_partition/``
     - the same views of the partition
   * - ``scan_map.rst``
     - generated from the final netlists and DEFs of both levels
   * - ``interface.rst``, ``integration.rst``
     - ``doc/``

=======  ======  ===========
Corner   Supply  Temperature
=======  ======  ===========
SS       0.63 V  100 C
TT       0.70 V  25 C
FF       0.77 V  0 C
=======  ======  ===========

The table macro ``fakeram7_256x32`` has no layout in the kit. Its 64
instances are empty cells in the GDS and black boxes in LVS, so the memory's
own layout must be merged in before the chip's DRC and LVS. The abstract
blocks every layer from M1 to M9 over the whole die, and its only supply
pins are the M9 straps.

The timing views carry no arc on ``scan_in``, ``scan_en`` and ``test_mode``,
because ``func`` holds the last two constant and treats ``scan_in`` as a false
path. Shift is therefore timed against the budgets of the ``shift``
constraints (Port budgets). The constraints source the SDC helper of the sign-off
command (``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``, so they can be
read only where that command is installed.

Outline and pins
----------------

The outline, from the final DEF of ts06's build:

==========================  ==================================================================
Item                        Size or place (um)
==========================  ==================================================================
top die                     340.038 x 424.980, core 1.080 inside every edge
west strip                  40.230 wide, the top's logic and both trunks
east strip                  4.320 wide, the buffers of the east ports
partition die               293.328 x 50.760, placed R0 at x = 41.310
partitions                  y = 1.920, 54.720, 107.712, 160.512, 213.504, 266.304, 319.296,
                            372.096 for partitions 0 to 7
channels                    2.040 and 2.232 in turn, with no rows
==========================  ==================================================================

The pins of the top, from its final DEF in ts06's build:

.. list-table::
   :header-rows: 1
   :widths: 16 30 8 12 34

   * - Interface
     - Ports
     - Edge
     - Layers
     - Place and order
   * - clock
     - ``clk``
     - west
     - M4
     - y = 212.508 um, mid-height, on an M4 track
   * - west streams
     - ``west_in_*`` and ``west_st_*``, 327 pins
     - west
     - M4, M6
     - y = 152.5 to 272.5 um, within 60 um of mid-height, in the order that
       the pin placer chose
   * - east streams
     - ``east_data``, ``east_valid``, ``east_ready``
     - east
     - M4 for data, M6 for valid and ready
     - beside each partition, the data in bit order from south to north at a
       pitch of 0.096 um (table below)
   * - test and reset
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - north
     - M5, M7
     - x = 0.732 to 41.296 um, over the west strip, in the order that the pin
       placer chose
   * - supply
     - ``VDD``, ``VSS``
     - face
     - M9
     - 2.0 um straps from y = 1.071 to 423.909 um, 31 for VDD and 32 for VSS
       (Power)

The south edge has no pin. Each MAC column's pins stand at the height of its
partition's ``out_*`` pins, so its bus crosses the east strip straight.

==========  ============================  ==================  ==================
MAC column  ``east_data`` bits, y (um)    ``east_valid``, y   ``east_ready``, y
==========  ============================  ==================  ==================
0           39.708 to 51.900              40.912              43.600
1           92.508 to 104.700             93.648              96.336
2           145.500 to 157.692            146.640             149.328
3           198.300 to 210.492            199.504             202.192
4           251.292 to 263.484            252.496             255.184
5           304.092 to 316.284            305.232             307.920
6           357.084 to 369.276            358.224             360.912
7           409.884 to 422.076            411.088             413.776
==========  ============================  ==================  ==================

The constraints take the MAC array as abutting the east edge and the weight
DMA as lying beyond a NoC stop to the west. Because the abstract blocks the
whole die on every layer, a neighbour may stand against any edge as far as
routing goes. No DRC has been run across such a seam.

The partition has every port but ``out_*`` on its west edge, on M4 and M6,
with ``clk`` at y = 25.404 um on M4. ``out_data`` leaves its east edge on M4
in bit order from y = 37.788 to 49.980 um, with ``out_valid`` at 38.992 um and
``out_ready`` at 41.680 um on M6. Its supply pins are M6 straps 0.288 um wide
across the core, every 5.4 um for each rail (9 for VDD, 10 for VSS). Its
abstract blocks M1 to M6, and the top's M7 straps and signals pass over it.

Power
-----

The block has one domain with the nets ``VDD`` and ``VSS``, and no switch,
isolation or level shifter. The partitions have M1 and M2 rails and M5 and M6
straps, and the top adds M7, M8 and M9 over them, with M1 and M2 rails in its
own rows (:doc:`spec`, Power grid). The grid is fed from a bump lattice on its
M9 straps, which ``scripts/gen_bumps.py`` writes from the routed top of ts06's
build into ``signoff/auklet_wdec.bumps.toml`` (``make bumps``). Each
rail has its own lattice at a pitch of 43.2 um, with one column on the M9
strap nearest the partitions' centre line (x = 187.974 um), and each row on
the M8 strap of that rail nearest the lattice point. A 16 um pad is fed at
eight points 2 um apart along its strap.

====  =====  ==================================================  ============================================
Rail  Bumps  Columns, x (um)                                     Rows, y (um)
====  =====  ==================================================  ============================================
VDD   80     16.674 + 43.2k for k = 0 to 7                       21.513, 63.753, 105.993, 153.513, 195.753,
                                                                 237.993, 280.233, 322.473, 364.713, 412.233
VSS   81     13.674 + 43.2k for k = 0 to 7, and 337.674          45.273, 87.513, 129.753, 171.993, 214.233,
                                                                 261.753, 303.993, 346.233, 388.473
====  =====  ==================================================  ============================================

The ninth VSS column is the lattice point past the east edge, moved onto the
last VSS strap. The chip's bumps must stand on these points, or the drop
figures below no longer hold.

.. list-table::
   :header-rows: 1
   :widths: 34 22 26 18

   * - Workload, TT
     - Partition
     - Top, in all
     - Run
   * - functional (bench ``workload``, ``func``, 909 ps)
     - 44.13 mW, of it 24.75 mW in the eight macros
     - 369.65 mW, of it 353.04 mW in the partitions
     - ps07, ts06
   * - BIST (``bist`` constraints, every net at 0.1 of the clock rate, 1.5 mW
       a macro)
     - 34.94 mW
     - 297.73 mW
     - own checks

The static drop is budgeted at 3% of the supply for each rail, 2% in the top
and 1% in a partition. The analysis takes every feed point as an ideal supply
and each partition's current at the centre of its supply pins, so the drop in
the bumps, the package and the chip's grid above M9 is outside these figures.

=========  ======  =============  =============  =============  =============
Level      Budget  func, VDD      func, VSS      BIST, VDD      BIST, VSS
=========  ======  =============  =============  =============  =============
partition  1%      0.42% (ps07)   0.77% (ps07)   0.50% (own)    0.82% (own)
top        2%      1.59% (ts06)   1.73% (ts06)   0.58% (own)    0.62% (own)
=========  ======  =============  =============  =============  =============

The percentages are of 0.70 V. The worst functional drop at the top lies at
``u_part0`` for VSS (12.1 mV) and at ``u_part7`` for VDD (11.2 mV).

Clock
-----

``clk`` is the only clock. It enters at the west edge (y = 212.508 um) and
drives the top's tree, whose leaves clock the top's registers and the ``clk``
pin of each partition, where the partition's own tree starts. In ``func`` and
``bist`` it runs at 909 ps, in ``shift`` at 5 ns. The constraints give it
27 ps of setup and 8 ps of hold uncertainty, which must cover the NPU's
jitter, and a BUFx4_ASAP7_75t_R driving the pin.

The insertion delay is the arrival of the rising edge at a register's clock
pin, counted from the edge at ``clk``. ``report-clock-insertion`` times both
netlists as one design with the final SPEF of the top and the partition's
final SPEF read once for each instance, so the partition's latency is
included as laid out rather than added from its own layout. It reads the
``func`` constraints, propagates the clock and leaves out their 5% OCV
derate, so the figures are nominal, and a timer's early and late arrivals lie
about 5% either side. One session is run for each corner, and each writes
its table to ``build/own/clock_insertion/CORNER.txt``. The target fails when
an input is missing or empty, when a clock driver has no parasitics, or when
a group of registers or an arrival cannot be found.

=======================================================  =======  ===============  ===============
Registers                                                Count    SS (ps)          FF (ps)
=======================================================  =======  ===============  ===============
top, capturing ``west_in_*`` and ``west_st_ready``       607      420.6 to 443.2   233.8 to 246.2
top, launching ``west_in_ready`` and ``west_st_*``       66       422.4 to 441.2   234.1 to 245.8
partitions, launching ``east_data`` and ``east_valid``   1,032    398.5 to 447.1   234.7 to 275.2
partitions, capturing ``east_ready``                     2,064    398.5 to 447.1   234.6 to 275.2
=======================================================  =======  ===============  ===============

The table below gives the east registers by MAC column, with the arrival at
each partition's ``clk`` pin. The partition's own share, from that pin to its east registers, is 264.4
to 290.0 ps at SS and 160.0 to 177.4 ps at FF.

==========  =============  ==================  =============  ==================
Partition   SS, clk pin    SS, east registers  FF, clk pin    FF, east registers
==========  =============  ==================  =============  ==================
0           157.5          422.3 to 444.5      99.1           259.3 to 275.2
1           156.5          421.1 to 443.3      98.2           258.2 to 274.0
2           156.9          424.8 to 446.8      90.3           252.2 to 267.7
3           157.0          424.9 to 447.0      90.4           252.4 to 267.8
4           134.1          398.5 to 420.7      74.3           234.6 to 250.1
5           134.9          399.5 to 421.7      75.1           235.6 to 251.1
6           159.6          424.2 to 447.1      98.8           259.0 to 275.1
7           159.5          424.1 to 447.0      98.7           258.9 to 275.0
==========  =============  ==================  =============  ==================

With the parasitics that sign-off extracted in ps07 and ts06 the same script
gives 3 to 6 ps more at the top's port registers and 5 to 19 ps more at the
east registers. The top's timing views of ts06's build carry the insertion
delay for a tree builder as ``min_clock_tree_path`` and
``max_clock_tree_path`` on ``clk``, 363.9 and 436.6 ps at SS and 217.4 and
270.7 ps at FF for a sharp rising edge.

Port budgets
~~~~~~~~~~~~

A budget is the time outside the block. It counts from the clock edge at the
block's reference register, the register nearest the mean arrival of the
top's own registers, which ts06 puts at 438.3 ps (SS), 313.7 ps (TT) and
244.2 ps (FF). Every minimum delay is 0, so a path must also hold against that
edge.

==========================================================  ====  ================  ================
Ports                                                       Dir   func, bist        shift
==========================================================  ====  ================  ================
``west_in_valid``, ``west_in_dest``, ``west_in_data``,      in    410 ps            410 ps
``west_st_ready``
``west_in_ready``, ``west_st_valid``, ``west_st_data``      out   450 ps            450 ps
``east_ready``                                              in    320 ps            320 ps
``east_valid``, ``east_data``                               out   320 ps            320 ps
``scan_in``, ``scan_out``                                   both  false path        2,000 ps
``scan_en``, ``test_mode``                                  in    constant 0        2,000 ps
``rst_n``                                                   in    909 ps of wire,   2,000 ps
                                                                  no hold check
==========================================================  ====  ================  ================

At 909 ps the block keeps 499 ps of the period on a west input, 459 ps on a
status output and 589 ps on an east port, each less the 27 ps of
uncertainty. These shares hold when the NPU clocks the registers that face
the block at the reference time, that is, when its tree balances this
block's ``clk`` as a sink with the insertion delay above. A neighbour that is
clocked earlier by some amount gains it on a path into the block, where it
needs as much more hold margin, and loses it on a path out of the block. A
neighbour clocked later does the reverse.

Against that reference the west and status registers lie within 18 ps at SS
and 11 ps at FF, with either extraction. The east registers lie from 40 ps
before to 9 ps after it at SS and from 10 ps before to 31 ps after it at FF.
With sign-off's parasitics the latest of them lie 26 ps (SS) and 50 ps (FF)
after it. Partitions 4 and 5 receive the clock 22 to 26 ps earlier at SS than
the others. Sign-off and the
flat timing check time the block with these arrivals, so the NPU adds none
of this spread to the budgets.

The tightest port path at the top is ``east_ready[1]`` into ``u_part1``, with
23.2 ps of setup slack at SS (ts06), so the ``east_ready`` budget cannot grow
by more than that. The east outputs keep 125.2 ps of setup slack at SS, and
the status outputs keep 134.3 ps of hold slack at SS and 57.7 ps at FF
(ts06).

Reset and modes
---------------

``rst_n`` enters on the north edge (x = 35.580 um, M5). It is asserted
asynchronously and released through a two-flop synchronizer, so it may come
from any clock domain. ``clk`` must run while it is low, because every
register resets synchronously. The minimum low time (8 cycles) and the port
behaviour during and after reset are given in :doc:`interface` (Reset). With
``test_mode`` at 1 the synchronizer is bypassed and ``rst_n`` is timed as a
synchronous input with the 2 ns budget of ``shift``.

=======  =============  ===========  ==========  =================================================
Mode     ``test_mode``  ``scan_en``  ``clk``     Entered by
=======  =============  ===========  ==========  =================================================
func     0              0            909 ps      reset
bist     0              0            909 ps      a configuration packet with opcode 8'h02 (BIST
                                                 start), accepted only when every destination is
                                                 idle
shift    1              1            5 ns        the tester, with every clock gate open
=======  =============  ===========  ==========  =================================================

A BIST run keeps ``west_in_ready`` at 0 and answers after about 2,600
cycles (2,602 from the start packet to the last beat of the answer in the
bench run ``bist``, ps07 and ts06). Every table must be loaded again after it.
A start that is refused is answered with type 8'h03 and the stream goes on.

Scan and memory BIST
--------------------

The 48 chains run from ``scan_in[n]`` to ``scan_out[n]`` on the north edge.
Chains 0 to 7 hold the top's 7,309 flops (914 each, 911 in chain 7), and chain
8 + 5p + k is chain k of partition p (1,516 flops, 1,515 in chain 4). The
longest chain takes 1,516 shift cycles, 7.58 us at 5 ns. Chain 7 and chain 4
of each partition invert. ``doc/scan_map.rst`` gives the first and last flop
of every chain. The own checks shifted a pattern through the partition's 5
chains and the top's 48 (3,133 cycles at 5 ns).

March C- runs on all 64 macros at once. Its answer is a status packet of type
8'h02 whose data bit 8p + 2l + b is the fail flag of table b of lane l in
partition p (:doc:`interface`). ``doc/scan_map.rst`` (Memory BIST) maps each
bit to its macro instance, location and orientation.

Partition budgets and flat timing
---------------------------------

The partition is signed off alone against the port budgets of
``signoff/wdec_partition.toml`` (``[[timing.port]]``): 380 ps on ``out_*``,
2.3 ns on ``scan_*`` and ``test_mode`` in ``shift``, and 400 ps on every other
port, each with a BUFx4_ASAP7_75t_R driver and a 4 fF load. :doc:`spec`
(Budgets) derives them from the top's floorplan. The top's sign-off times
each partition through its timing views.

``scripts/flat_timing.tcl`` then times both netlists as one design with
sign-off's parasitics of both levels, the partition's read once for each
instance, in every mode at SS and FF, each in a session of its own. It closed
on ts06's build (own checks):

===============================  ===========  ===============================================
Check                            Slack        Worst path
===============================  ===========  ===============================================
setup, ``func`` and ``bist``,    +23.8 ps     inside ``u_part5``, router to a context
SS
setup, ``shift``, SS             +1,954.5 ps
setup, FF                        +230.7 ps    ``west_in_data[246]`` to ``u_west_in``
hold, SS                         +25.0 ps     reset fan-out to a north station's scan input
hold, FF                         +9.7 ps      inside ``u_part3``, along a scan chain
===============================  ===========  ===============================================

Checks and open items
---------------------

Both levels pass the whole sign-off (ps07 and ts06), and the own checks pass
on the same build. The items below rest on estimates, on samples or on
nothing, and their figures come from ps07 and ts06 unless another run is
named.

Estimates:

* The table macro has a typical view alone, so every path into or out of a
  macro is an estimate. The macro paths keep +119.0 ps and +99.4 ps against a
  goal of 90 ps on ps07's netlist and parasitics, but the register to macro
  paths keep only +90.6 ps on the flow's own extraction, which the flow
  repairs against (own checks, both figures).
* The macros' power comes from that view, and the power and drop figures
  rest on it. The BIST power and drop assume every net at 0.1 of the clock
  rate and 1.5 mW a macro.
* Power comes from a run without cell delays, so glitch power is left out.
* One set of RC rules serves the slow and the fast corner.

Sampled or partial:

* The DRC check runs the deck on a sample of windows (36 of 180 in the
  partition, 301 of 1,505 at the top) and leaves 12 and 16 rules that stock
  blocks also break unjudged (18,207 and 614,331 markers).
* The kit has no LVS deck. Metal and vias are traced to the cells' pins and
  no device is extracted. The macro is a black box, and the top traces each
  partition to its pins.
* The equivalence checks compare with ``scan_en`` at 0 and leave out
  ``scan_out``. In the partition's RTL check 174 of 23,225 compare points
  rest on 20,000 random cycles.
* The crossing check does not search ``shift``, and the static crossing of
  ``scan_in`` is listed with a reason, not verified.
* Neither the cell libraries nor the constraints limit fanout.

Sign-off leaves the antenna check (the kit has no antenna rules), frozen
views, rebuilt views, planted faults and the comparison of recorded figures
as not applicable at both levels, and the level check in ps07, since the
partition holds no hardened block. The die-area goal of the frozen outline
passes at both levels.

Not checked:

* Scan capture with ``test_mode`` at 1 and ``scan_en`` at 0 is not a timed
  mode, and no test patterns or fault coverage were produced.
* Only the static drop was analysed, not the dynamic drop or electromigration.
* The bench is not run in four states. Only the reset X check runs there.
* The partition RTL holds for ``LANES`` = 4 alone, and its elaboration stops
  for any other lane count.

Of 30 mutants drawn at each level, 28 (partition) and 27 (top) are caught,
and 15 and 17 of 20 in control logic (ps07, ts06). None of the survivors moves
an east beat, and :doc:`verification` (Coverage and mutants) gives each one's
cause.
