Own sign-off checks
===================

These are the checks that ``make signoff`` runs after the sign-off command on
each level. Each check prints one ``pass`` or ``FAIL`` line an item and fails
when an input is missing or a report cannot be read.

Layout of the sign-off runs ps07 and ts06
-----------------------------------------

ps07 and ts06 judged the same layout as ps06 and ts05, so the checks below
were run again on it after ts06 (``make check-scan-final check-reset-x-final
check-flat-timing check-macro-slack check-vt-share-final
check-floorplan-final check-ir-bist``), with ps07's parasitics for the macro
check and both runs' parasitics for flat timing. Every check passed, and
every figure of the table below came out the same, except three flat timing
figures that moved by less than 1 ps: setup at FF +231.0 ps (+230.7), setup in
shift +1953.6 ps (+1954.5) and hold at SS +24.9 ps (+25.0).
``make report-clock-insertion`` ran on the same build, and
``doc/integration.rst`` gives its figures.

Layout of the sign-off runs ps05, ps06, ts04 and ts05
-----------------------------------------------------

Inputs: the partition of pr07 and the top of tr06 (``final.def``, ``final.v``
and ``final.spef`` of each level), the build that passed ps05 and ts04 and
again ps06 and ts05. The drop checks take the bump array of
``signoff/auklet_wdec.bumps.toml``. The macro check reads the netlist and SS
parasitics of sign-off run ps06 (the same as ps05's), and gives +115.1 ps and
+90.6 ps on the flow's own extraction. The table gives the run made after
ts05 (``make check-scan-final check-reset-x-final check-macro-slack
check-vt-share-final check-floorplan-final check-flat-timing check-ir-bist``),
which matched the run after ts04 within 1 ps.

=============================  =====================================  ===============  ======
Check                          Figure                                 Target           Result
=============================  =====================================  ===============  ======
flat setup, func and bist, SS  +23.8 ps                               0 ps             pass
flat setup, shift, SS          +1954.5 ps                             0 ps             pass
flat setup, FF                 +230.7 ps                              0 ps             pass
flat hold, SS                  +25.0 ps                               0 ps             pass
flat hold, FF                  +9.7 ps                                0 ps             pass
macro to register, func, SS    +119.0 ps                              90 ps            pass
register to macro, func, SS    +99.4 ps                               90 ps            pass
SLVT share, whole design       13.5% (partition 14.4%, top 0.3%)      25%              pass
floorplan and scan, both       20 items in the partition (65.2%       utilization      pass
levels                         utilization), 30 at the top            64 +/- 3%
IR drop in BIST, partition     VDD 0.495%, VSS 0.815%                 1%               pass
IR drop in BIST, top           VDD 0.578%, VSS 0.622%                 2%               pass
scan shift                     5 chains in the partition, 48 at the   flush            pass
                               top, 3,133 cycles at 5 ns
reset X check                  RTL and netlist of both levels         no X             pass
=============================  =====================================  ===============  ======

The five planted faults below were run again on this build
(``make check-own-faults``), and each was caught: the slow macro path at
-480.8 ps (flat) and -494.2 ps (macro check), the SLVT budget at 13.5%
against 5%, the SLVT swap at 84.6%, and the tenfold macro power at 2.455%.

First routed layout of both levels
----------------------------------

Inputs: both levels routed to ``final.def`` and ``final.v`` from commit
fd94780 with the working tree, the partition at 184 rows and a die width of
293.328 um, the top at 329.832 x 412.290 um. No whole sign-off run had been
made, so the parasitics are the ones that ``flat_timing.tcl`` extracts from
each final DEF, with the kit's via resistances.

=============================  =====================================  ===============  ======
Check                          Figure                                 Target           Result
=============================  =====================================  ===============  ======
flat setup, func and bist, SS  +8.7 ps                                0 ps             pass
flat setup, shift, SS          +1966.2 ps                             0 ps             pass
flat setup, FF                 +258.1 ps                              0 ps             pass
flat hold, SS                  +15.3 ps                               0 ps             pass
flat hold, FF                  +8.6 ps                                0 ps             pass
macro to register, func, SS    +36.8 ps                               90 ps            fail
register to macro, func, SS    +8.7 ps                                90 ps            fail
SLVT share, whole design       10.5% (partition 11.0%, top 4.2%)      25%              pass
floorplan and scan, partition  20 items                                                pass
floorplan and scan, top        30 items                                                pass
IR drop in BIST, partition     VDD 0.811%, VSS 0.933%                 1%               pass
IR drop in BIST, top           not measured                           2%               fail
=============================  =====================================  ===============  ======

The worst flat setup path runs from a context's fill counter into the
address pin of a table macro in ``u_part1``::

    pass setup/func/SS: worst 8.7 ps, total 0.0 ps, u_part1/g_lane[0].u_lane.g_context[0].u_context.fill[0]$_SDFF_PP0_/QN to u_part1/g_lane[0].u_lane.u_table_a.u_macro/addr_in[5]

The same path gives the register to macro figure, and the macro to register
paths end in the context's pending shift::

    FAIL macro_to_register: worst slack 36.8 ps from g_lane[3].u_lane.u_table_a.u_macro/rd_out[19] to g_lane[3].u_lane.g_context[1].u_context.shift_pending[8]$_SDFF_PP0_/D, at least 90.0 ps
    FAIL register_to_macro: worst slack 8.7 ps from g_lane[0].u_lane.g_context[0].u_context.fill[0]$_SDFF_PP0_/QN to g_lane[0].u_lane.u_table_a.u_macro/addr_in[5], at least 90.0 ps

The layout steps repair with a 90 ps margin on the macro paths, yet the
final layout keeps only 8.7 ps and 36.8 ps under the constraints. Where the
margin is lost is not known yet.

The top's drop was not measured, because the bump array of the sign-off
configuration was laid out for a larger die. Of its 80 VDD points 63 lie on
a VDD strap, and of its 99 VSS points 72 lie on a VSS strap::

    FAIL drop/VDD/auklet_wdec: only 63 of 80 bumps lie on a VDD wire
    FAIL drop/VSS/auklet_wdec: only 72 of 99 bumps lie on a VSS wire

Fed at the 63 VDD points alone, the top dropped 63.0 mV (9.0%) at
``u_part0`` and about 22 mV (3.1%) at the other partitions, so the top grid
misses its 2% even with every bump placed. Each partition draws its own
33.44 mW there, at the point where the solver attaches the instance.

How the drop is computed
------------------------

Cells draw their Liberty power at the typical corner in the ``bist``
constraints, with every net switching at 0.1 of the clock rate. Each table
macro draws 1.5 mW, set with ``set_pdnsim_inst_power`` in place of its
Liberty figure, and at the top each partition draws the total of its own
run. The partition is fed over its M6 pins, the top at the bump points of
``[power.sources]``. M8 and M9 take 0.4 ohm a square. The cell power rests on
an assumed activity, and the macros' on the stated figure, so both drops are
estimates.

Faults
------

Each fault is planted in a copy of the inputs (``make check-own-faults``),
and counts as caught when its item fails with a worse figure than on the
clean inputs.

==============================  ========================================  ==========================================
Fault                           Clean                                     Faulty
==============================  ========================================  ==========================================
4 delay cells on every read     flat setup +8.7 ps (pass)                 flat setup -433.3 ps (fail)
data bit of one macro
the same netlist                macro to register +36.8 ps (fail)         macro to register -433.3 ps (fail)
SLVT budget of 5%               10.5% against 25% (pass)                  10.5% against 5% (fail)
every RVT cell of the           11.0% (pass)                              81.8% (fail)
partition made SLVT
macro power of 15 mW            VDD 0.811% (pass)                         VDD 2.455% at a macro (fail)
==============================  ========================================  ==========================================

Doubling the macro power to 3 mW moved the drop at the macros from 1.7 mV to
3.4 mV but not the worst drop, which lies at a clock buffer in mid-partition,
so that fault is not used. The floorplan faults run with
``make check-faults-LEVEL`` on the placed design.

Not run here: the sign-off command on either level, and the scan shift and
reset checks on the final netlists.
