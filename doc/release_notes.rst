Release notes
=============

Since release 1.1
-----------------

These changes follow release 1.1 (commit ``63a56f3``) and are not yet a
release. They change the RTL, the constraints and the layouts of both
products, and CI.

* **Ports in reset.** The west input, the status output and the east
  outputs kept transferring at the edge at which the logic behind them
  sampled its reset (``west_in_ready`` and ``west_st_valid`` up to edge 4
  after ``rst_n`` fell, ``east_valid`` up to edge 5, edges 2 and 3 in test
  mode), and a beat taken there was lost. Each port is now gated by a copy
  of the reset register of its unit, so it is 0 from edge 4 (top) and edge 5
  (partition), and from edges 2 and 3 in test mode. :doc:`interface`
  (Reset) gives the edges. The bench's ``reset`` run judges every port at
  every edge of eight resets at a random phase in mid-traffic, fails on the
  RTL of release 1.1 at both lane counts and passes now.
* **scan_en in shift.** The constraints held ``scan_en`` at 1 in shift, so
  its 2 ns budget timed no path. Shift now holds only ``test_mode``, and
  ``scan_en`` is timed to every scan enable pin at both levels of both
  products and met (ps09, ts08, pd04, td04).
* **Throughput target.** The specification had narrowed the target to the
  workload's distributions. ``make rate-scan`` now measures five families of
  block of at most 2 bits a weight over a scan of each one's parameter, 40
  draws a point at both lane counts (run rs01), and :doc:`spec` (Pair queue
  depth) lists the range over which each family falls under 2.5 weights a
  lane a cycle, its floor and its cause. The scan fails when it departs from
  that listing. :doc:`spec` (Context) gives the rates of codes of one length
  against one lookup a lane a cycle.
* **Power from the workload.** The rate cases run in the latency run, so the
  workload run, whose activity gives the sign-off power and functional
  drop, holds only the sustained workload (and at two lanes the
  channel-structured workload).
* **Supply at the row ends.** Rows stop 2 um short of a macro, and a row end
  could lie up to a strap pitch past the last M5 strap of its net. At two
  lanes a clock root placed at such an end dropped 1.42% of VDD in BIST.
  The partition's grid now gives every row end beside a macro a VDD and VSS
  strap pair, at both lane counts (run pl03), and both products were laid
  out again.
* **CI.** ``make ci-l2`` now takes both derivative levels through the finish
  and runs the layout checks, the floorplan check and the equivalence check
  on them, as ``make ci`` does for the release.
* **Derivative floorplan.** With the new RTL the two-lane partition
  overflowed at global routing across the macro walls. Its table builder is
  now fenced in the west strip (run pl02). The outline is unchanged.
* Ten sentences of the specification and the interface that were false or
  left a reader to guess were corrected.

Sign-off
~~~~~~~~

``make signoff`` ran every step for both products on the layouts of
commit ``57283b3`` (runs cs09 and cs10), with record runs of the sign-off
command, and every own check passes:

======================  ========  ===================  =====================================
Level                   Run       Verdict              Checks
======================  ========  ===================  =====================================
``wdec_partition``      ps09      SIGNOFF PASS         28 passed, 6 not applicable
``auklet_wdec``         ts08      SIGNOFF PASS         29 passed, 5 not applicable
``wdec_partition_l2``   pd04      SIGNOFF PASS         28 passed, 6 not applicable
``auklet_wdec_l2``      td04      SIGNOFF PASS         29 passed, 5 not applicable
======================  ========  ===================  =====================================

The scan maps (``doc/scan_map.rst``, ``doc/scan_map_l2.rst``) were written
again for the new chains. On clean clones, the release's function checks
(run ci12) and both products' layouts at four threads with their early,
routed, floorplan, equivalence and hand-off checks (run ci13) passed.

Open items
~~~~~~~~~~

``signoff/pending`` is empty. These stay open or are new:

* The RTL falls under 2.5 weights a lane a cycle in five families of block
  of at most 2 bits a weight at four lanes (floors 1.80 to 2.45) and in two
  at two lanes (floors 2.00 and 2.35). Codes of 6 to 8 bits fall under one
  lookup a lane a cycle. :doc:`spec` lists each with its cause.
* Survivors of the command's draws are those of release 1.1 at every level
  but the derivative's top, whose draw now holds mutant 8 at the site of the
  release top's 9, which the same proof covers. The report branch at
  ``wdec_context.v`` line 473 stays counted as uncovered.
* The hand-off constraints of both products fit their present layouts only.
* ``LANES`` of 3, 5 and 6 are not built.
* The bench runs in two states only, scan capture is timed only at the
  shift clock, and no test patterns were produced. Only the static drop was
  analysed.

Release 1.1
-----------

Release 1.1 adds the two-lane derivative (``wdec_partition_l2``,
``auklet_wdec_l2``) as a second product beside the four-lane release, with
its outline in the locked limits and a hand-off of its own. It also judges
the decode bubble at the lanes, and answers the surviving mutants of both
products by cases, checks and proofs. The four-lane RTL, constraints, flow
and layouts are those of release 1.0.1, and its GDS are byte for byte the
same. The derivative's RTL is frozen at ``88597c0`` and its layouts are
those of run cs04. Release 1.1 is the commit that brings this section, whose
sources and scripts are those of the runs below.

Release 1.1 was signed off from clean clones of its commits, placed beside
the locked limits. ``make signoff SIGNOFF_RUN=--release`` rebuilt each
product's layouts, ran the sign-off command at each level with its release
bars, which compare every figure with ``runs/signoff.csv`` and let nothing
stay open, and then every own check and the hand-off check. The four-lane
product passed every step on commit ``4749577`` (run cs05) and the
derivative on the same clone, updated to commit ``c60eb75``, which added
only run records, before its top was signed off (run cs06). The derivative's figures were first
recorded by whole runs with its outline as a goal (runs pd02 and td02).

======================  ========  ===================  =====================================
Level                   Run       Verdict              Checks
======================  ========  ===================  =====================================
``wdec_partition``      cs05      SIGNOFF PASS         29 passed, 5 not applicable (release)
``auklet_wdec``         cs05      SIGNOFF PASS         30 passed, 4 not applicable (release)
``wdec_partition_l2``   cs06      SIGNOFF PASS         29 passed, 5 not applicable (release)
``auklet_wdec_l2``      cs06      SIGNOFF PASS         30 passed, 4 not applicable (release)
======================  ========  ===================  =====================================

``.ci/run`` on a clean clone of ``1378319`` passed every part in 73 minutes,
beside two sign-off runs (run ci10).

Layouts
~~~~~~~

The four-lane files are byte for byte those of release 1.0.1, and the
derivative's those of cs04 (SHA-256, first 16 digits, from cs05 and cs06):

======================  ====================  ====================  ====================
Level                   GDS                   DEF                   netlist
======================  ====================  ====================  ====================
``wdec_partition``      ``508f8607a810c07d``  ``821e2584e8b7e54e``  ``7e66a73235e97f7c``
``auklet_wdec``         ``829f0732502cdfee``  ``c809c1a286f34b00``  ``ab2bad77064e91cc``
``wdec_partition_l2``   ``b365c0a72fe92b78``  ``74475a4d7fd8930d``  ``fb45b9a58957086f``
``auklet_wdec_l2``      ``1fb61d81b4ffbaee``  ``0b05cbe3fcfb214c``  ``4d33b13c6729a739``
======================  ====================  ====================  ====================

The four-lane hand-off has the digests of release 1.0.1's in every GDS,
LEF, netlist, SPEF and Liberty file and in ``scan_map.rst``. The six
constraint files differ only in the commit that their third line names, and
``interface.rst`` and ``integration.rst`` are this release's (cs05).

Derivative
~~~~~~~~~~

* The locked limits hold the frozen outline as a die-area goal, at most
  9,910 um2 for the partition (229.392 x 43.200 um) and 106,308 um2 for the
  top (291.654 x 364.500 um). Both are met (pd02, td02).
* ``make handoff PRODUCT=l2`` writes the derivative's hand-off into
  ``build/handoff_l2`` from the release's scripts, with the level names and
  the lane count passed in. ``make check-handoff PRODUCT=l2`` agrees with the
  project's constraints within 0.145 ps in every port group, mode and corner
  checked, reads no file of the sign-off install, and fails on both planted
  faults (ho04). The top in shift through the shift views agrees with flat
  timing within 0.7 ps at the partition pins (ho05). :doc:`integration`
  (Two-lane derivative) gives its pins, bumps, power, BIST map, scan map,
  clock insertion by corner, port budgets and modes.
* ``doc/scan_map_l2.rst`` numbers each macro's fail flag by its status bit,
  8p + 2l + b, as the result packet keeps eight flags a partition. The first
  map gave the sequencer's numbering, 4p + 2l + b.
* ``make signoff PRODUCT=l2`` now includes the hand-off check.

Verification
~~~~~~~~~~~~

* The decode bubble is defined by the lanes' table reads (:doc:`spec`,
  Block boundaries) and measured at the macro pins by the bench's macro
  model. No lane loses a lookup at any boundary after a block of 300 cycles
  or more at either lane count (``boundary_lost_lookups`` 0). The sequence
  that failed the earlier beat-gap check is back in ``boundary``, and a
  context held back 2 or 3 cycles at a new block, or a table-ready flag 24
  cycles late, fails the new check (``make check-bench-faults``, run pf03).
* ``table_ready_cycles`` at two lanes subtracts the two-lane decode latency
  of the ``table`` case, 10 cycles, and is exact: 272 at both lane counts.
* Outside BIST the bench allows a table write only as part of a whole build.
  This kills the builder's stale-write mutant (release top 103, derivative
  top 98) and an inverted macro address bit that the command had set aside.
* The case ``straddle`` reaches the two arms of ``wdec_part_input`` that
  remove two payload beats in one cycle at two lanes, found by a cover. The
  only line and branch left uncovered at any level is the report branch at
  ``wdec_context.v`` line 473, which is proved unreachable at both lane
  counts.
* Proofs settle more survivors, each with a weakened task that must fail
  (``make check-formal``, ``make check-formal-builder``): builder hold,
  stage and step2 mutants, the header's parity write, two reset values, the
  derivative's ``held_taken`` and ``symbols_left`` mutants. Release
  partition mutant 91, explained before by reading, is shown not equivalent.
* CI runs the builder proofs beside the others.

Open items
~~~~~~~~~~

``signoff/pending`` is empty. These stay open:

* Register to macro paths of the four-lane partition keep +99.4 ps on
  sign-off's extraction but +90.6 ps on the flow's own. All macro paths and
  power figures rest on the macro's typical-only view and are estimates.
* Survivors of the command's draws. In the four-lane partition, 91 is not
  equivalent and no case yet checks the beat timing that it moves, and 4,
  90, 95 and 106 are explained by reading, with bounded checks for the
  three ``pair_single`` mutants. In the derivative's partition, 90 is of the
  same kind. Every other survivor of both products is proved equivalent by
  the project's proofs, which the command does not count, and those proofs
  rest on rules of the units around each model that were read, not proved.
* The report branch at ``wdec_context.v`` line 473 is proved unreachable at
  both lane counts and stays counted as uncovered.
* At two lanes the first beat leaves 17 cycles after its payload, the whole
  budget. After a long block, a block whose codes share no read opens with a
  beat gap of 8 cycles against 6 inside the block, with no lookup lost.
* The least table slack of the cases is 22 cycles at two lanes and 76 at
  four, so a table-ready flag late by less than that passes the bench.
* The hand-off constraints of both products fit their present layouts only.
* ``LANES`` of 3, 5 and 6 are not built.
* The bench runs in two states only, scan capture is not a timed mode, and
  no test patterns were produced. Only the static drop was analysed.

Of release 1.0.1's open items, this release settles the survivors of the
four-lane top, which are all proved or killed now, and two of the
partition's (20 and 109, proved), and it corrects the reading of the
partition's 91. The other items stand.

Release 1.0.1
-------------

Release 1.0.1 makes the hand-off views usable outside this project, and
settles two verification items of release 1.0 by proof. It is commit
``40bf8ae``, which brings this section. The RTL, the constraints in
``constraints/``, the flow and both layouts are those of release 1.0, and the
bench is unchanged.

A clean clone of ``40bf8ae``, placed beside the locked limits, passed ``make
signoff`` in 59 minutes with every step, the hand-off check included, and
rebuilt both layouts byte for byte (run cs03). ``make handoff`` then wrote the
29 hand-off files and their manifest (run ho02), and ``signoff run
--release`` gave SIGNOFF PASS at both levels with nothing open, the lock
check passing (run rl02).

==================  ===========  ===================  ===================================
Level               Run          Verdict              Checks
==================  ===========  ===================  ===================================
``wdec_partition``  cs03, rl02   SIGNOFF PASS         29 passed, 5 not applicable (release)
``auklet_wdec``     cs03, rl02   SIGNOFF PASS         30 passed, 4 not applicable (release)
==================  ===========  ===================  ===================================

Every sign-off figure and every own check's figure equals that of release
1.0 (ps07, ts06, cs02).

Layouts
~~~~~~~

Both layouts are byte for byte those of release 1.0. The table gives the
SHA-256 of each level's final files in the clean build of release 1.0 (run
cs02). The clean build of this release (run cs03) and ``.ci/run`` on a
clean clone of commit ``e031a2f``, whose flow is this release's (run ci04),
rebuilt the same bytes. The hand-off files that the two releases share have
the same digests (run ho02).

==================  ====================  ====================  ====================
Level               GDS                   DEF                   netlist
==================  ====================  ====================  ====================
``wdec_partition``  ``508f8607a810c07d``  ``821e2584e8b7e54e``  ``7e66a73235e97f7c``
``auklet_wdec``     ``829f0732502cdfee``  ``c809c1a286f34b00``  ``ab2bad77064e91cc``
==================  ====================  ====================  ====================

Hand-off views
~~~~~~~~~~~~~~

* The constraints stand alone. ``make handoff`` writes one file for each
  level and mode from the project's constraints and the final layout
  (``scripts/handoff_sdc.py``), with the sign-off helper replaced by a named
  reference register and the offset of its clock arrival from the mean. The
  files of release 1.0 sourced that helper and could be read only where the
  sign-off command is installed.
* ``make check-handoff`` times the hand-off netlists and SPEF in the stock
  timer under the hand-off files and under the project's, in every mode at
  SS and FF, and compares the worst setup and hold of six port groups. They
  agree within 0.354 ps in all 132 timed group checks, no hand-off session
  reads the sign-off install, and the check fails on the release 1.0 files
  and on a budget changed by 10 ps (run hs01).
* New Liberty views ``LEVEL_shift_slow.lib``, ``_typical`` and ``_fast``
  time scan shift at both levels, read with the kit's clock gate condition
  removed so that no gated register is left unclocked. The views of release
  1.0 serve ``func`` and ``bist``, which need no views of their own. Timing
  the top in shift through the partition's shift views agrees with flat
  timing within 2.0 ps at every partition pin (run sv01).
* ``MANIFEST.txt`` lists every hand-off file with its size and SHA-256, the
  commit, the build folder and the digest of each final DEF.

:doc:`integration` (Hand-off views, Hand-off constraints, Timing views) gives
the details.

Verification
~~~~~~~~~~~~

* Top mutants 101 (``~grant_last`` stuck at 1 in ``ready_next``) and 29 (bit
  4 of ``held_taken`` stuck at 0) are proved equivalent to the RTL, and the
  report branch at ``wdec_context.v`` line 459 is proved unreachable, by
  k-induction on a context and the word router under the header's and the
  lane's rules. Each proof is shown to fail when an assumption is dropped or
  the mutant is made observable (``make check-formal``, :doc:`verification`,
  Formal proofs). The sign-off command counts only its own proofs, so its
  mutant and coverage figures stay those of release 1.0.
* CI adds the hand-off check and the proofs to its parts.

Open items
~~~~~~~~~~

Nothing is open in ``signoff/pending``. The open items of release 1.0 stand,
with two changes. Of the top's survivors, mutants 29 and 101 are now proved
equivalent, though the sign-off command still counts them. The branch at
``wdec_context.v`` line 459 is proved unreachable and stays counted as
uncovered. The proofs rest on assumptions that were read from
``wdec_header`` and ``wdec_lane`` and not proved on them, and each mutant is
proved at the context where it was drawn. The hand-off constraints hold for
the final layouts of this release only, since their reference registers and
offsets come from them.

Release 1.0
-----------

Release 1.0 hands Auklet-WDEC to NPU integration. It is the commit that
brings these notes, and its views are written by ``make handoff``
(:doc:`integration`, Hand-off views). A clean clone of it is rebuilt and
signed off again by ``make signoff`` and by the release run of the sign-off
command at both levels. For commit ``f3ae6a1``, ``make signoff`` from a clean
clone passed every step in 47 minutes and rebuilt both layouts byte for byte
(run cs02), ``make handoff`` wrote the views (run ho01), and ``signoff run
--release`` gave SIGNOFF PASS at both levels with nothing open (run rl01).

The RTL is that of commit ``d7ae9fa`` with one guard added in ``0594e1c`` (elaboration stops for a lane count other than four), which leaves
the netlists byte for byte unchanged (run eq01). The layouts of both levels
were built from the scripts of commit ``939c1cb`` (partition flow of
``6531dcc``) and are rebuilt byte for byte by ``make signoff`` from a clean
checkout.

Sign-off
~~~~~~~~

Both levels give SIGNOFF PASS with the sign-off command 1.6d and the limits
that include the frozen outline as a goal on die area.

==================  =====================  ===================  =========================
Level               Run                    Verdict              Checks
==================  =====================  ===================  =========================
``wdec_partition``  ps07, rl01 (release)   SIGNOFF PASS         28 passed, 6 not applicable
``auklet_wdec``     ts06, rl01 (release)   SIGNOFF PASS         29 passed, 5 not applicable
==================  =====================  ===================  =========================

.. list-table::
   :header-rows: 1
   :widths: 36 28 36

   * - Figure
     - Limit
     - Measured
   * - die area
     - 14,890 um2 partition, 144,510 um2 top
     - 14,889 um2 and 144,510 um2
   * - setup, func and bist, SS
     - >= 0
     - +23.9 ps partition, +23.2 ps top
   * - hold, every mode, SS and FF
     - >= 0
     - +9.7 ps partition, +10.7 ps top
   * - static IR drop, functional
     - 1% partition, 2% top
     - 0.77% partition, 1.59% (VDD) and 1.73% (VSS) top
   * - power, functional workload, TT
     - none
     - 44.13 mW partition, 369.65 mW top
   * - coverage, lines and branches
     - >= 90%
     - 99.3% and 99.7% partition, 99.6% and 99.8% top
   * - mutants caught, all and control logic
     - 26 of 30, 14 of 20
     - 28 and 15 partition, 27 and 17 top
   * - weights per lane per cycle
     - >= 2.5
     - 2.599
   * - west to east latency, table resident
     - <= 17 cycles
     - 14
   * - table usable after its header
     - <= 300 cycles
     - 272
   * - BIST, March C- on all 64 macros
     - <= 3,200 cycles
     - 2,602

Own checks
~~~~~~~~~~

The project's own checks ran on the same build after ps07 and ts06 and
passed:

=============================================  ==========================================================
Check                                          Result
=============================================  ==========================================================
flat timing across both levels                 +23.8 ps setup (SS), +9.7 ps hold (FF)
macro to register, register to macro (func)    +119.0 ps and +99.4 ps, at least 90 ps
SLVT share of cells                            13.5%, at most 25%
static IR drop in BIST                         0.50% and 0.82% partition, 0.58% and 0.62% top
scan chains                                    5 a partition (1,516 flops at most), 8 top chains (914),
                                               all flushed
reset X check                                  no unknown control output after reset, both levels
floorplan and scan targets                     utilization 65.2% (64% +/- 3), every item passes
=============================================  ==========================================================

Changes since the first signed-off build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The table macro is simulated by the bench's own model, which can hold a
  stuck-at, transition or coupling fault. Five runs show that the BIST result
  packet flags exactly the faulty macro, or all 64, and the fail path is no
  longer excluded from coverage.
* The ``timing`` case fixes every east beat of a fully determined block to
  the cycle that the specification derives (Block timing). The partition's
  mutant draw now catches 28 of 30.
* The outline is a goal in both levels' limits.
* CI runs its parts side by side, 28 minutes in place of 70 (run ci02).
* ``doc/integration.rst`` gives the integration notes, and ``make handoff``
  copies it with the views.

Open items
~~~~~~~~~~

Nothing is open in ``signoff/pending``. These weaknesses stay listed:

* Register to macro paths keep +99.4 ps on sign-off's extraction but +90.6 ps
  on the flow's own, which the flow repairs against. Both rest on the macro's
  typical-only view and are estimates.
* Mutant survivors: 2 of 30 and 5 of 20 in control logic in the partition,
  3 of 30 and 3 of 20 at the top. None of them moves an east beat, and each one's
  cause is given in :doc:`verification`.
* The partition is built and tested for ``LANES`` = 4 alone.
* The bench runs in two states only, scan capture is not a timed mode, and no
  test patterns were produced. Only the static drop was analysed.
