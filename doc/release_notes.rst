Release notes
=============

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
