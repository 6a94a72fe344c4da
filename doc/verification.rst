Verification
============

The top-level testbench ``tb/auklet_wdec_tb.sv`` (module ``auklet_wdec_tb``)
holds one instance of ``auklet_wdec`` as ``dut`` and sees it only at its
ports. It drives the west input stream of a test case, takes the east and
status outputs and compares every beat with the beats that the reference
model wrote for that case. It is written from :doc:`interface` and
:doc:`spec`, not from the RTL.

The bench's body is ``tb/auklet_wdec_tb.svh``. Each bench module sets the
lane count and the case folder and names the design before it includes the
body, so the two-lane derivative is tested by the same checks (Two-lane
derivative).

The bench is plain SystemVerilog without classes, DPI or file output. The
sign-off command builds it with Verilator (``--binary --timing``) and runs it
from the project root, once for each run below, on the RTL and on the gate
netlists. The table macro is simulated by the bench's own model
``tb/fakeram7_256x32.sv``, named as the macro's model in both sign-off
configurations, so that the same model serves the RTL, the netlists, coverage
and mutants. It is a single-port RAM that returns the old word on a write and
unknown data while its enable is low, and it can hold one memory fault chosen
by plusargs (Memory faults). The kit's own Verilog model writes the OR of the
new and the old word and is not used.

The macro model also reports its own pin activity to the bench through the
package ``auklet_wdec_pins`` (``tb/auklet_wdec_pins.svh``), which both
include. Each instance numbers itself 8p + 2l + t from its hierarchical name,
as the BIST result bit, and at every rising edge with its enable high it
records a read, or a write with its address, stamped with the bench's cycle.
The macros are the design's boundary to a part that the bench supplies, so
this observes pins, as the bench does at the ports, and reaches no signal
inside the design. Every case checks that each macro of the lane count
reports and no other. The bench does not see ``bist_en``. From the transfer
of an accepted BIST start to the first beat of its answer it judges only the
writes of a build and ignores every other macro access.

``make rate-scan`` builds the same bench once more, as a two-state binary
of the simulator, for the rate scan (Rate scan).

The bench is not run in the four-state simulator. Only the reset X check of
``scripts/x_check.py`` runs in four states, and finds every control output of
both levels known by the fifth edge of the reset.

Stimulus and checking
---------------------

The clock period comes from ``+period_ns`` (0.909 ns unless given). Inputs
change at the falling edge and outputs are sampled a quarter period after it,
so a transfer is decided from values that are stable at the next rising
edge. This holds for RTL and for zero-delay netlists alike.

A case is a folder of ``tests/cases`` (its README gives the file formats).
The bench drives the items of ``west.hex`` in order. An item with op 0 is
one west beat, held until ``west_in_ready`` takes it. An item with op 1 is a
barrier: the bench waits until every east and status beat due so far has
arrived, then stays idle for 64 cycles plus the count in bits 15:0 of the
item. The latency and table cases use such a wait to let a table finish its
build.

The bench follows the packet order of each destination (header positions,
headers of two beats, payloads of ``ceil(L/8)`` beats, configuration packets
and beats of unknown kind at header positions). From this it knows which
block every east beat belongs to, how many beats are due at a barrier, the
weight count of every partition and the configuration packet that every
status packet answers. At the end of a case the counts that it derived must
equal those of ``counts.hex``.

Every run applies the checks below. The first one that fails ends the run
with a ``BENCH FAIL`` line that gives the partition or the status stream, the
beat index, and the expected and received values.

=======================  ===========================================================================
Check                    Rule
=======================  ===========================================================================
east beat                equal to the next line of ``eastP.hex``
status beat              equal to the next line of ``status.hex``
extra beat               no beat beyond the count of ``counts.hex``, also in the 200 cycles after
                         the last one
beat order               no east beat before the header of its block, no status beat before its
                         configuration packet
BIST port                ``west_in_ready`` is 0 in the cycle after the transfer of any beat whose bits
                         255:252 are 4'h2 and 247:240 are 8'h02, and no west beat is taken after an
                         accepted BIST start until the first beat of its answer is on ``west_st``
BIST time                an accepted run answers at least 2,596 cycles after its start packet (16
                         idle cycles, 4 set-up cycles, 2,560 operations and 16 flush cycles) and at
                         least 256 + 2,596 cycles after the last header before it, whose table must
                         be built before the run begins; a run started with no header before it
                         answers within 3,200 cycles
BIST result              with a macro fault chosen, every BIST answer carries the result bit of each
                         faulty macro and no other (Memory faults)
held beat                ``east_valid[p]`` and ``west_st_valid`` stay 1 with unchanged data until
                         the beat is taken
control outputs          ``west_in_ready``, ``east_valid`` and ``west_st_valid`` are never X or Z
                         after reset
table write              outside BIST a macro is written only by a build: addresses 0 to 255 in
                         order, one a cycle, the same address of the same table in every lane of
                         the partition at once, into the table of the parity of the next block whose
                         header has passed the west port; at the end of a case every header has had
                         one build
table read               no macro is read before a build has written it
reset                    as described below
watchdog                 no transfer at any port for 8,000 cycles, or a case longer than its cycle
                         allowance, fails the run
=======================  ===========================================================================

Outputs are judged only from the first reset on, so a random or all-ones
start state of a netlist does not count. ``scan_en`` and ``scan_in`` are held
at 0, and ``test_mode`` too except in the last case of ``reset`` and its resets
in test mode (Reset edges).

Every case starts with ``rst_n`` low for 8 cycles, the minimum of
:doc:`interface`. From the sixth rising edge of the reset on (two
synchronizer stages, two fan-out stages, one gated cycle and one pipeline
cycle) until ``west_in_ready`` first rises, ``west_in_ready``,
``east_valid`` and ``west_st_valid`` must be 0. ``west_in_ready`` must rise
within 8 cycles after ``rst_n`` rises. The first beat of the case is
presented from the sixth edge on, so it is taken in the first cycle in which
``west_in_ready`` is high.

Runs
----

The sign-off command takes at most twelve runs, so a run may drive several
cases in turn, with a reset before each.

==========================  ==================  ============================================================
Run                         Cases               Stimulus and checks beyond the common ones
==========================  ==================  ============================================================
``+test=workload``          workload            every east output ready; throughput figure of at least 2.5;
                                                no lookup lost at a block boundary (Decode bubbles)
``+test=latency``           latency, table,     west-to-east figure on the block whose table was built
                            timing, rates,      before its payload came; the same blocks on each partition
                            one_length          in turn, whose east beats must come at the same cycles on
                                                every partition; table-ready figure on the first block of
                                                table; every east beat of timing at the cycle that
                                                :doc:`spec` (Block timing) gives; no lookup lost at a
                                                boundary that the cases hold; the decode rate of each
                                                measured set (Rates of codes at risk)
``+test=bist``              bist, bist_refused  BIST figure; the result packet names no failing macro; a
                                                second run started directly behind a header of N = 0; at
                                                least one BIST start answered with type 8'h03
``+test=short``             short, unbalanced   short blocks back to back, N from 0 to 64, and N = 128 and
                                                24; one block of N = 8192 with 1-bit codes in chunk 0 and
                                                3-bit codes in chunk 1
``+test=errors``            errors, config      every error of :doc:`interface` once, each followed by a
                                                read status; each block of N = 0 is followed by two more
                                                blocks; then each partition error on all eight partitions at
                                                once; configuration packets at every header position
``+test=reset``             short, config,      random inputs before any reset, then a reset; a reset
                            short, mixed        halfway through short and halfway through config, in
                                                mid-traffic with random ready; then the whole short case
                                                with ``test_mode`` at 1 (synchronizer bypassed, every clock
                                                gate on); then eight resets at a random phase in mixed, each
                                                port judged at every edge (Reset edges)
``+test=stalls +seed=N``    short, config,      short with east outputs 0, 2 and 6 held for 3000 cycles,
                            short               then random ready, and outputs 1, 5 and 7 held for 2500
                                                cycles, then random; then config and short with a gap of 1
                                                to 4 cycles before a quarter of the west beats, random data
                                                on idle cycles, east ready at 60% and status ready at 50%
``+test=bist_fault``        bist_fault          five runs, each with one kind of macro fault (Memory faults)
==========================  ==================  ============================================================

While its east outputs are held in ``stalls`` the headers of a held partition keep arriving until its
slot is full, and the whole input then stops behind them (head-of-line, see
:doc:`interface`).

The ``latency`` case opens with a barrier, so that the header tokens sent
after reset have arrived, and then sends three blocks to destination 0 alone,
then the same blocks to destination 1, and so on up to destination 7, with a
barrier after each block. The third block (N = 2,048) draws every symbol at
the rate of its code length, so half of its codes are 1 bit long. The
partitions are one design, and each is the same number of stations away from
the west port (:doc:`spec`, Trunks). Every partition must therefore give its
east beats at the same cycles, counted from its own first west beat, as
partition 0 does. The check fails at the first beat that differs. It catches
changes that move a beat in one instance without changing its data, such as a
context that takes fewer symbols a read or a word that is no longer taken
ahead of its grant.

Reset edges
~~~~~~~~~~~

The ``reset`` run ends with eight resets in mid-traffic on the ``mixed``
case, four in func and then four with ``test_mode`` at 1, which is set while
``rst_n`` is low. They check the rule of :doc:`interface` (Reset) that no port
completes a transfer at a rising edge at which the logic behind it samples its
reset. The same resets run alone as ``+test=reset_edges``.

Before each reset the case is driven from its first item with
``west_in_valid`` at 1 in every cycle, every ``east_ready`` at 1 and
``west_st_ready`` at 1 in every third cycle, so that the status answers wait.
From a west item drawn between 8 and half the case, the bench waits for a
cycle in which ``west_in_ready`` is 1, the first beat of a status packet waits
with ``west_st_ready`` at 0 and an east output holds a beat. The
``east_ready`` of that output is held at 0 from that cycle until the reset
ends. If no such cycle comes within 1,000 cycles, the reset comes anyway and
its line says so. ``rst_n`` then falls after the next rising edge, at a delay
drawn from the seed between 1 ps and one period less 1 ps, stays low for at
least 8 periods and rises at another such delay.

Edges are counted from each change of ``rst_n``, and edge 1 is the first
rising edge after it. Each port must be 0 at every edge of its window, from
the first edge at which the unit behind it samples the reset after the fall to
the last one after the rise:

=====================================  ==============================  ==============================
Port                                   func                            ``test_mode``
=====================================  ==============================  ==============================
``west_in_ready``, ``west_st_valid``   edge 4 after the fall to edge   edge 2 after the fall to edge
                                       3 after the rise                1 after the rise
``east_valid``, every bit              edge 5 to edge 4                edge 3 to edge 2
=====================================  ==============================  ==============================

A port that is not 0 in its window is printed with the reset, the edge, the
mode and whether a transfer took place. Each reset also prints the first edge
after the fall at which ``west_in_ready``, ``west_st_valid`` and the held
``east_valid`` were 0. After the last reset the run fails with the first such
port (``BENCH FAIL reset edges``) and the count of them, so that one run shows
every port that stays open. It also fails unless, in each mode, some reset had
each of these three ports at 1 at the edge just before its window, so that the
rule is tried where it starts to apply. The beats taken before each reset, and
the whole case after the last one, are checked as in every run.

The check that the ports were at 1 before their window was seen to fail on a
scratch copy of the bench that resets at west item 8 without waiting, before any table is built, so that no east
output holds a beat. That run ended with ``BENCH FAIL reset edges: no reset in
func had west_in_ready at 1 at the edge before it must be 0``.

On the current RTL every reset of the ``reset`` run found a transfer due on
every port, at both lane counts. The first edges at 0 over the four resets of
each mode were:

=====================  ==========  ==========  ===============  ===============
Port                   func, 4     func, 2     test_mode, 4     test_mode, 2
=====================  ==========  ==========  ===============  ===============
``west_in_ready``      2 to 4      3 to 4      2                1 to 2
``west_st_valid``      4           4           2                2
held ``east_valid``    5           5           3                3
=====================  ==========  ==========  ===============  ===============

Where ``west_in_ready`` was 0 before its window, the input had stopped by
itself before the reset reached it. Run alone, ``reset_edges`` gives the same
figures but at two lanes in func, where ``west_in_ready`` was first 0 at edge 4
in every reset.

With the six files of the RTL before the ports were gated (commit
``63a56f3``), the ``reset`` run fails at both lane counts and flags every one
of the eight resets. The held ``east_valid`` and ``west_st_valid`` are then
first 0 one edge late (edges 6 and 5 in func, 4 and 3 in test mode), and so is
``west_in_ready`` wherever the input was still open. The four-lane run ends
with::

    BENCH FAIL reset edges: reset 1: west_st_valid 1 at edge 4 after rst_n fell in func, a transfer, while the status unit samples its reset; it must be 0 from edge 4 (49 ports open in their window in 8 of 8 resets) (case mixed, cycle 10973)

The planted fault ``open_ports`` of ``tests/faults/bench_faults.py`` drives
the three ports from their registers alone, as the RTL did before each port
was given its own copy of its unit's reset, and ``reset_edges`` must then fail
at both lane counts. It fails with the same lines as the RTL of commit
``63a56f3``.

Memory faults
~~~~~~~~~~~~~

The macro model reads ``+fault=KIND``, ``+fault_macro=P.L.T`` (partition,
lane and table letter, or ``all``), ``+fault_word`` and ``+fault_bit``, and
for a coupling fault ``+fault_aggressor``. Each instance finds its partition,
lane and table from its own hierarchical name, which is the same in the RTL
and in the netlists, and stops the run if it cannot. With no ``+fault`` it is
a fault-free RAM, and every other run gives exactly the results it gave with
the kit's model, the OR corrected.

=========  ========================================================================
Kind       Cell of ``fault_word``, bit ``fault_bit``
=========  ========================================================================
sa0, sa1   reads 0 or 1 whatever is written
rise       cannot change from 0 to 1 (a transition fault)
fall       cannot change from 1 to 0
couple     set to 1 when a write changes the same bit of ``fault_aggressor`` from 0
           to 1 (an idempotent coupling fault)
=========  ========================================================================

The ``bist_fault`` case holds one BIST start on an idle design and nothing
else, so that no block decodes through a faulty macro. The bench derives the
expected result from ``+fault_macro`` (bit 8p + 2l + b, b = 1 for table B, or
every bit for ``all``), puts it in place of the fault-free answer of the
case, and checks the answer beat by beat, and its time, as in every run.

======================================================================  ===========================
Run                                                                     Expected result
======================================================================  ===========================
``+fault=sa0 +fault_macro=0.0.a +fault_word=0 +fault_bit=0``            bit 0
``+fault=sa1 +fault_macro=7.3.b +fault_word=255 +fault_bit=31``         bit 63
``+fault=rise +fault_macro=3.1.b +fault_word=128 +fault_bit=17``        bit 27
``+fault=couple +fault_macro=5.2.a +fault_word=12``                     bit 44; the aggressor lies
``+fault_aggressor=77 +fault_bit=5``                                    above the victim, so the
                                                                        fault shows in a down element
``+fault=fall +fault_macro=all +fault_word=9 +fault_bit=30``            every bit
======================================================================  ===========================

The runs cover macros A and B, all four lanes, partitions 0, 3, 5 and 7 and
each fault kind. Every answer came 2,602 cycles after its start, as on good
macros. With the compare of ``wdec_part_bist`` pointed at the other macro of
its lane, in a scratch copy of the RTL, the ``sa0`` run failed with bit 1 in
place of bit 0 and the ``couple`` run with bit 45 in place of bit 44, so a
swapped bit does not pass.

Cases from the design review
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each case below is driven by the run named and checked beat by beat against
the reference model, with the common checks above.

=============================================================  ===================================  ==========================================================
Case                                                           Run                                  Checked by
=============================================================  ===================================  ==========================================================
N = 128 with four 2-bit codes, every chunk exactly one word    ``short`` (destinations 2 and 5),    east beats
                                                               also ``reset`` and ``stalls``
N = 24, chunks 0, 5, 6 and 7 without a pair in the last round  as above                             east beats
BIST start while destination 3 holds header(0) and header(1)   ``bist`` (case bist_refused)         answer type 8'h03, BIST port check, the rest of the
without payload(0)                                                                                  stream decoded
unbalanced chunks on a long block (N = 8,192)                  ``short`` (case unbalanced)          east beats, watchdog
header directly behind the BIST packet, first block after      ``bist``                             BIST port and time checks, east beats of every
BIST                                                                                                partition after the run
BIST start directly behind a header of N = 0                   ``bist``                             BIST time check (the run waits for the table build)
east back-pressure held long while headers arrive              ``stalls``                           east beats, held-beat check, watchdog
each error of :doc:`interface`                                 ``errors``                           read status answer after each segment, east beats
code, offsets, overrun and length errors on every partition    ``errors``                           read status answer with the flag of all eight partitions
the same blocks on every partition in turn                     ``latency``                          east beat cycles equal on every partition
configuration packets at every header position                 ``errors``, ``stalls``               status beats in order
N = 0 blocks next to a header with ``last``                    ``short`` (destinations 0, 1, 3)     beat counts, status and east beats
a macro fault in one macro, or in all 64                       ``bist_fault``                       result bit of each faulty macro alone, BIST time
=============================================================  ===================================  ==========================================================

Not yet built
~~~~~~~~~~~~~

The RTL takes ``LANES`` of 2 and 4 (:doc:`spec`, Parameters), and
elaboration of the partition stops for any other lane count. The cases below
belong to other lane counts and are planned, not run.

* ``LANES`` = 6 (C = 12): a beat of eight pairs ends inside a round, so the
  packer must carry the rest of the round into the next beat.

``LANES`` = 2 is built and has its own cases (Two-lane derivative).

Figures
-------

Each figure is printed as ``FIGURE name value``. Every run also prints
``FIGURE cycles``, its length in clock cycles.

===========================  ==========================================================================  ============
Figure                       Measured as                                                                 Goal
===========================  ==========================================================================  ============
``weights_per_lane_cycle``   weights of a partition divided by 4 lanes times the cycles from its first   at least 2.5
                             to its last east beat, both counted; the lowest partition is printed
``west_east_cycles``         cycles from the west transfer of a block's first payload beat to its first  at most 17
                             east beat, for blocks whose table was built before the payload came; the
                             largest is printed
``table_ready_cycles``       first east beat less the west transfer of the header's first beat, less     at most 300
                             the header latency (5) and the decode latency (7 at four lanes, 10 at two)
``bist_cycles``              cycles from the transfer of the BIST start packet to the last beat of its   at most 3200
                             answer
``boundary_cycles``          cycles from a short block's first east beat to the next block's, when the   at most 300
                             next header came before that beat; the largest is printed (two lanes)
``boundary_lost_lookups``    lookups lost by all lanes at the judged boundaries of the run               0
``boundary_table_slack``     the least table slack of the run's judged boundaries                        none
``boundary_gap_excess``      the most by which the beat gap after a block of 300 cycles or more exceeds  none
                             the largest gap inside it
===========================  ==========================================================================  ============

The ``channel`` case of the two-lane bench prints
``weights_per_lane_cycle_channel``, measured and judged as
``weights_per_lane_cycle`` with the two lanes of the derivative.

The header latency is the trunk path of :doc:`spec` (header, first beat to
first header beat), and the decode latency is the partition's, from the
table-ready flag to the first east beat (:doc:`spec`, Canonical table).

Decode bubbles
~~~~~~~~~~~~~~

A bubble is judged by the rule of :doc:`spec` (Block boundaries) from the
macro model's record. The bench assigns every read of a table to the block
whose build last completed in that table, and every read to a context by the
parity of its cycle. A boundary is judged after every block whose east beats
span 300 cycles or more, when the next block on the partition has a payload
that passed the west port before the block's last east beat. For each
context the bench takes its last read of the block and its first read of the
next one and counts the slots between them, from the later of its next slot
and the cycle 7 cycles after the next block's first payload beat. It prints
one line for each judged boundary, with the loss of each lane and the cycles
from the build's last write to the first read of the new table, then the
figures of the run. Any lost lookup fails the run with ``BENCH FAIL decode
bubble``. A judged boundary at which a context has no read of one of the two
blocks also fails the run, so the rule cannot pass without a measure.

The rule is applied in ``workload`` (and ``channel`` at two lanes), where a
case without a judged boundary fails, and in every case of ``latency``. Both
runs hold every ``east_ready`` at 1. The runs with random or held
back-pressure are not judged, because a context with a full queue keeps
reading and takes nothing.

The beat gaps at these boundaries are still printed for every block of 300
cycles or more that is followed by another block, with the largest gap inside
the block, and ``boundary_gap_excess`` gives the most by which a boundary gap
exceeds it. This is not judged, since the next block's own opening reads set
the gap. At two lanes a block whose codes share no read leaves its first beat
8 cycles after the long block's last, against at most 6 inside it, with no
lookup lost.

The planted faults of ``tests/faults/bench_faults.py`` (``make
check-bench-faults``) show that the rule fails when the table swap is held
back. The script copies the RTL under ``build/bench_faults/``, plants one
change, and runs ``workload`` and ``latency`` through the sign-off command's
bench with a scratch configuration there. It passes only if the clean RTL
passes every run at both lane counts and every fault fails with its message.
The script also holds the fault ``open_ports`` of the reset ports, with the run
``reset_edges`` (Reset edges).

=====================  ==========================================================  ==========
Fault                  Change                                                      Lanes
=====================  ==========================================================  ==========
``context_wait_2``     a context waits 2 cycles after it enters a block before     2 and 4
                       its first read
``context_wait_3``     the same, 3 cycles                                          2 and 4
``late_ready_24``      the table-ready flag is set 24 cycles after the build's     2
                       done flag
=====================  ==========================================================  ==========

A context that waits 2 cycles loses one slot at every boundary, and one that
waits 3 cycles loses two. In run pf03 (``make check-bench-faults`` on commit
``138b516``, 16 minutes at four threads) the clean RTL passed both runs at
both lane counts, and ``workload`` failed with 192 and 384 lookups lost at
both lane counts (48 boundaries of ``workload`` and ``channel`` at two lanes,
24 at four). ``latency`` failed at two lanes with 32 and 64 lookups lost at
its 8 judged boundaries. At four lanes ``latency`` holds no judged boundary
and passes. Run pf04 (commit ``36f0b03``, with the rate cases in the latency
run and the ``rate_scan`` test in the bench, 46 minutes at four threads)
gave the same verdicts and lookup counts for every fault.

A table-ready flag that is late delays every block whose start waits for its
own table by the same amount, so it shows only where a block starts on time
and the next table is built late. The fifth sequence of ``boundary`` is such
a place, with the least table slack of all cases, 22 cycles on partition 7
(the N = 1792 block), so a flag up to 22 cycles late goes unseen. The other
boundaries of ``boundary`` have a slack of 60 cycles or more and those of
``workload`` about 390 at two lanes and 76 at four. With the flag 24 cycles
late both lanes of partition 7 lost a lookup there (run pf03, 2 lookups, in
``latency``), and in a scratch run with 32 cycles the lanes of both
partitions lost 27. At four lanes no case is
that tight, and a flag up to 76 cycles late passes.

Rates of codes at risk
~~~~~~~~~~~~~~~~~~~~~~

The run ``+test=latency``, after its latency cases, measures the decode rate
on blocks of at most 2 bits a weight where the goal of 2.5 weights a lane a
cycle is at risk, and on codes of a single length. It drives the cases
``rates`` and ``one_length`` with every ``east_ready`` at 1, and every common
check applies, so a wrong or lost beat or a stall fails it. The workload run,
whose activity gives power and static drop, holds only the sustained workload.

Each case has a file ``sets.hex`` that names its measured sets. A set is one
block of N = 16,384 or four blocks of N = 4,096 on one partition alone. The
first two headers of a set are followed by a barrier with a wait of 400
cycles, and its payloads and later headers are then sent back to back, so
the payload waits in the input. The run fails when the first table of a set
was not written before its first payload beat, when a payload of the set
comes after the block ahead of it has left, or when another partition gives
an east beat during the set.

The rate of a set is its weights over the cycles from the first east beat of
its first block to the last east beat of its last block, divided by the lane
count. The last beat adds the cycles of its rounds (one at four lanes, two at
two lanes), so a packer at full pace gives 4 weights a lane a cycle at either
lane count. A rate under 2.5 is printed as a figure and does not fail the run.
``rates`` holds six draws of each of seven kinds (``tests/cases/rates/info.txt``
gives each block's code and payload bits), and for each kind the run prints
the lowest and highest rate and the number of draws under 2.5. The latency
run takes 151,898 cycles at four lanes and 261,196 at two, about 15 and 17
seconds of simulation.

The figures come from the sign-off runs ps09 (four lanes) and pd04 (two
lanes). The code bits a weight are 2.0 for the mixed kinds and 1.95 to 2.0
for the peaked ones, and the payload bits 1.99 to 2.03.

==========================  ===================================  ================  ================
Figures ``rate_KIND_...``   Blocks                               4 lanes (ps09)    2 lanes (pd04)
==========================  ===================================  ================  ================
``mixed_5``                 one 1-bit and fifteen 5-bit codes,   2.441 to 2.516,   2.726 to 2.770,
                            a quarter of the weights on these    2 under           none under
``mixed_6``                 as above, 6-bit codes, a fifth       2.493 to 2.571,   2.722 to 2.764,
                                                                 1 under           none under
``mixed_7``                 as above, 7-bit codes, a sixth       2.265 to 2.319,   2.431 to 2.476,
                                                                 6 under           6 under
``mixed_8``                 as above, 8-bit codes, a seventh     1.869 to 1.922,   2.050 to 2.100,
                                                                 6 under           6 under
``peaked_7``                Laplacian core at symbol 8, 6.5 to   2.476 to 2.511,   2.696 to 2.743,
                            6.7% spread evenly, own codes        5 under           none under
``peaked_8``                as above, 8.1 to 8.3% spread         2.444 to 2.587,   2.665 to 2.759,
                                                                 3 under           none under
``peaked_10``               as above, 9.6 to 9.9% spread         2.521 to 2.629,   2.735 to 2.848,
                                                                 none under        none under
==========================  ===================================  ================  ================

==========================  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========
Figure                      L = 1        L = 2        L = 3        L = 4        L = 5        L = 6        L = 7        L = 8
==========================  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========
``rate_one_length_L``, 4    4.000        4.000        2.001        2.001        1.001        0.963        0.945        0.865
lanes (ps09)
``rate_one_length_L``, 2    4.000        4.000        2.001        2.001        1.001        0.980        0.970        0.924
lanes (pd04)
==========================  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========

A read takes at most four symbols and at most 8 bits, so a code of one length
L gives 4, 4, 2, 2 and 1 weights a read for L = 1 to 5, and the lanes make
one read a cycle there. At L = 6 to 8 they make fewer.

``model/perf.py --rates`` runs the performance model on the blocks of both
cases. At Q = 4, the depth of the model that matches the RTL's queue of 5
(:doc:`spec`, Pair queue depth), it gives:

============  ===========  =============  =============  ===========  =============  =============
Blocks        Symbols a    d = 0,         d = 1,         Symbols a    d = 0,         d = 1,
              read, 4      4 lanes        4 lanes        read, 2      2 lanes        2 lanes
              lanes                                      lanes
============  ===========  =============  =============  ===========  =============  =============
mixed_5       2.74 to      2.518 to       2.386 to       2.89 to      2.747 to       2.668 to
              2.78         2.583          2.460          2.94         2.814          2.717
mixed_6       2.70 to      2.546 to       2.388 to       2.85 to      2.770 to       2.664 to
              2.79         2.700          2.505          2.89         2.827          2.722
mixed_7       2.46 to      2.313 to       2.196 to       2.54 to      2.454 to       2.376 to
              2.49         2.362          2.243          2.58         2.501          2.425
mixed_8       2.14 to      1.884 to       1.796 to       2.23 to      2.048 to       1.993 to
              2.15         1.923          1.844          2.25         2.096          2.046
peaked_7      2.69 to      2.530 to       2.386 to       2.83 to      2.713 to       2.632 to
              2.72         2.565          2.441          2.86         2.769          2.697
peaked_8      2.67 to      2.496 to       2.373 to       2.80 to      2.675 to       2.594 to
              2.76         2.629          2.510          2.87         2.769          2.698
peaked_10     2.73 to      2.589 to       2.447 to       2.85 to      2.749 to       2.674 to
              2.82         2.693          2.562          2.95         2.880          2.804
L = 6                      0.969          0.941                       0.969          0.941
L = 7                      0.955          0.914                       0.955          0.914
L = 8                      0.889          0.800                       0.889          0.800
============  ===========  =============  =============  ===========  =============  =============

The symbols a read are the weights over the reads that took a symbol, and
bound the rate of a lane that reads in every cycle. The mixed codes of 7 and
8 bits pool fewer than 2.5 symbols a read at four lanes, so no refill brings
them to the goal, and their shortfall is the four-symbol lookup. At two lanes
the 7-bit mix pools 2.54 to 2.58 and the model still stays at or under 2.5
with d = 0, so the lookup is again the cause. The other kinds pool 2.67
symbols a read or more, reach 2.5 at d = 0 (one peaked_8 draw aside, at
2.496) and fall under it at d = 1 at four lanes, so their misses come from
the refill delay. The RTL lies between the model's d = 0 and d = 1 at four
lanes, as Pair queue depth in :doc:`spec` describes, and near d = 0 at two
lanes. On the one-length blocks of 6 to 8 bits at two lanes it gives more
than the model at d = 0 (0.980, 0.970 and 0.924 against 0.969, 0.955 and
0.889). That difference is not explained.

Rate scan
~~~~~~~~~

The ``rates`` case holds six draws of a few points. The listing of the
misses in :doc:`spec` (Pair queue depth) rests on a scan instead, which
``make rate-scan`` runs at four lanes and ``make rate-scan PRODUCT=l2`` at
two. ``model/rate_scan.py`` writes one case a point into
``build/rate_scan/cases`` (``build/rate_scan_l2``), in the form of ``rates``,
with 40 draws of four blocks each, and checks it with the model as
``gen_cases.py`` does. The bench runs each case as ``+test=rate_scan``
(``+case_root`` and ``+case`` name the folder), with every common check, and
prints the rate of every draw. ``scripts/rate_scan.py`` runs the points in
parallel and then 200 further draws at each family's lowest point. It fails
when a run does not pass, when a draw is missing or a set line can't be read,
and when the range or floor that it derives for a family differs from
``tests/cases/rate_scan.json``. It writes ``scan.csv`` (each point's draws,
lowest and highest rate and draws under 2.5) and ``derived.json`` into the
scan's folder.

Run rs01 took about 10 minutes at each lane count with 6 jobs, the two side
by side, for 254 points and 11,160 draws each. Judged against a listing
derived without the 0.02 margin, its table failed the check on two floors at
each lane count, as it should. The families and their points:

=====================  ==========================  ======  ========================
Family                 Parameter                   Points  Points run over
=====================  ==========================  ======  ========================
1-bit and 5-bit codes  weights on the 5-bit codes  49      41 to 1,024 (1% to 25%)
1-bit and 6-bit codes  weights on the 6-bit codes  39      41 to 819 (1% to 20%)
1-bit and 7-bit codes  weights on the 7-bit codes  33      41 to 682 (1% to 16.7%)
1-bit and 8-bit codes  weights on the 8-bit codes  28      41 to 585 (1% to 14.3%)
peaked                 spread                      105     0 to 26%
=====================  ==========================  ======  ========================

Lowest draw of each family over the scan, with the 200 further draws (rs01):

=================================  ==================  ==================
Family                             4 lanes             2 lanes
=================================  ==================  ==================
1-bit and 5-bit codes              2.459 (1,024)       2.692 (1,024)
1-bit and 6-bit codes              2.476 (819)         2.694 (819)
1-bit and 7-bit codes              2.225 (682)         2.402 (682)
1-bit and 8-bit codes              1.854 (573)         2.033 (585)
peaked                             2.387 (8.0%)        2.611 (8.0%)
=================================  ==================  ==================

Coverage and mutants
--------------------

The sign-off command measures line and branch coverage over all twelve runs
and draws mutants from the RTL as Yosys reads it. The partition is measured
where it stands in the top's testbench (``dut.u_part0``), and every instance
of a module counts as one. One exclusion is configured, with its reason in
the top's sign-off configuration: the recovery arm for unused state codes of
``wdec_bist_seq``. The fail-flag set of ``wdec_part_bist`` is counted, and the
``bist_fault`` runs reach it.

``wdec_header`` writes its block table with constant part-selects alone, one
branch for each parity. Yosys wrote the earlier variable-offset selects as
selects with a negative offset, which Verilator reads wrongly, so that every
run hung on a netlist while the RTL passed. The module now reads the same
from RTL and netlist, and its mutants are judged with the others.

A mutant that survives is answered with a stronger check, a new case or a
proof that no input makes it differ, never with an RTL change. The BIST port
and time checks, the rate goal of
``workload`` and the cases of N = 0 were added for that reason: they catch a
BIST run that starts while a table is still being built, a March C- that is
cut short and a lane that takes fewer symbols a read, none of which changes a
beat. For the same reason ``latency`` compares the beat timing of the eight
partitions, and ``errors`` raises each partition error on every partition.
The first catches a context of partition 2 that takes fewer symbols a read,
a router of partition 2 that no longer offers a word ahead of its grant and,
at the partition level, a lane clock gate that is always on. The sign-off
command builds that mutant into every partition. Its lane's clock then also
runs while the partition is idle, so after an idle time of odd length its
contexts read in the other order from the other lanes'. Partition 1 starts
its blocks after an idle time of the other parity from partition 0's, and the
compare fails there for the gate of every lane (lane 0: beat 4 of partition 1
came 300 cycles after its first west beat, 299 on partition 0). The second catches the overrun
event of partition 2 stuck at 0, which the single-destination segments never
raised. The ``timing`` case of ``latency`` was added for a context of
partition 0 that reports a refill granted in its decode cycle one cycle late
(mutant 21 of the partition's draw). That moved beats without changing their
data, and the workload rate fell from 2.599 to 2.583, above the goal. The
case fixes every east beat of a block to the cycle that :doc:`spec` (Block
timing) derives, and the mutant now fails it at beat 136 (21 cycles after the
block's first payload beat, 20 in the specification).

The survivors of the default draws in Results, and their causes. Each
survivor was run again through the runs of the earlier bench on the mutant
netlist of its draw, with a copy of the bench that prints the cycle of every
east beat, and the beats were compared with those of the unmutated design.
None of them moves a beat. Causes marked "by reading" were found from the RTL
and not proved. Those marked "proved" hold for every input under the
assumptions of Formal proofs or Builder, header and input proofs, and
"killed" names the check that now catches the mutant.

=========  ==========================================================  ===========================================================
Level      Survivor                                                    Effect and cause
=========  ==========================================================  ===========================================================
partition  ``wdec_part_input``: ``payload_pop[0]`` stuck at 0 in the   no beat moves; by reading, only a removal of three beats
           compare for a two-beat removal (4)                          would differ, and the router frees at most two. Not proved
                                                                       at C = 8 (Formal proofs)
partition  ``wdec_table_builder``: ``hold`` stuck at 0 (20)            proved equivalent (``hold20``): a run starts only after the
                                                                       builder has been idle for 16 cycles, when its pipeline holds
                                                                       what advancing would keep, and no header comes during it
partition  ``wdec_context``: three mutants of ``~half`` in             no beat moves; by reading, all three drop only the single
           ``pair_single`` (90, 95, 106; control)                      last symbol of an odd chunk from ``closing``. That pair is
                                                                       in the block's last round, so the context has already
                                                                       reported for that round or been granted it as the last,
                                                                       and neither version reports early. Not proved; bounded
                                                                       checks found no difference (Formal proofs)
partition  ``wdec_context``: ``active & ~word_here`` stuck at 1 in     not equivalent (``reach91``): a context with a word of its
           ``finished`` (91; control)                                  block on the router's bus after its last symbol leaves the
                                                                       block a cycle early and issues its first read of the next
                                                                       block two cycles early. Only offsets that give a chunk a
                                                                       word beyond its code bits lead there, and no case checks
                                                                       the beat timing of the block after such a block
partition  ``wdec_header``: ``parity`` stuck at 1 in the write of      proved equivalent (``parity109``): the context of chunk 4
           ``block_symbols`` (109; control)                            loads a waiting odd block two cycles after its header is
                                                                       written, and the next even header, which overwrites that
                                                                       count, needs at least three
top        ``wdec_part_input``: reset value of ``pending`` (9)         proved equivalent (``pending9``): the value differs only in
                                                                       the cycle after a reset edge, when the buffer is empty
top        ``wdec_west_in``: reset value of an entry's data (22)       proved equivalent (``entry22``): the dispatcher reads
                                                                       ``beat_data`` only while a beat is held, and the beat's
                                                                       transfer writes the entry
top        ``wdec_context``: bit 4 of ``held_taken`` stuck at 0 (29)   proved equivalent: it feeds only the report branch at
                                                                       ``wdec_context.v`` line 473, which no input reaches
top        ``wdec_table_builder``: reset of ``step2`` in partition 1   proved equivalent (``step92``) while a reset ends with two
           removed (92; control)                                       cycles or more of the builder's hold (``bist_en``) at 0;
                                                                       ``busy`` differs only in reset, where the partition ignores
                                                                       it
top        ``wdec_context``: ``~grant_last`` stuck at 1 in             proved equivalent. After the last grant of its block the
           ``ready_next`` (101, 100 in cs05; control)                  context keeps ``ready``, and so its report, until it leaves
                                                                       the block. The router then drops the rest of the block or
                                                                       stands one or two blocks on. It reads the report only of a
                                                                       context in its own block, and it cannot come round to the
                                                                       block again while the context holds the block's slot
top        ``wdec_table_builder``: a stage's valid held at 1 while     killed by the table-write check of ``bist`` and every
           the builder holds (103; control)                            ``bist_fault`` run. After each BIST run one stale entry
                                                                       leaves the last stages as a write at address 0 with no done
                                                                       flag and no header to build for (partition 5). No beat
                                                                       moves, since that table is rebuilt before a block reads it
                                                                       (``valid103``)
=========  ==========================================================  ===========================================================

One branch is not reached by any run: the report branch of
``wdec_context.v`` line 473 (line 459 in release 1.0.1), a finished pair
reported without the early report. A proof shows that no input reaches it
(Formal proofs). Until the last round of its block is granted, a context that
has not reported holds no bits of finished pairs, and a pair that it completes
while it waits is reported early by the decode that completes it. The branch
is left counted, so branch coverage stays below 100%.

Formal proofs
~~~~~~~~~~~~~

Proofs in ``formal/`` settle mutants 101 and 29 of the top's draw, mutant 24
of each level of the derivative and the branch at ``wdec_context.v`` line 473
at both lane counts. Cover runs show how the two-beat arms of
``wdec_part_input`` are reached at two lanes and where mutant 91 of the
release's partition draw differs. SymbiYosys runs all of them through the
target ``check-formal`` of ``formal/formal.mk``. The target writes each mutant
from ``rtl/wdec_context.v`` into ``build/formal/`` as a renamed copy with the
one change of the sign-off's draw, and stops if that change does not apply
exactly once.

The context model (``formal/context_miter.sv``) holds the RTL of one context
and of the word router, connected as in the partition, at C = 8 or at C = 4.
At C = 4 the context has the flow-through queue head of the derivative. The
context stands at the chunk where each mutant was drawn:

======================================  =====  =====================
Mutant                                  C      Chunk (lane, context)
======================================  =====  =====================
top 101 of the release                  8      5 (2, 1)
top 29 of the release                   8      1 (0, 1)
top 24 of the derivative                4      1 (0, 1)
partition 24 of the derivative          4      1 (0, 1)
partition 91 of the release             8      7 (3, 1)
======================================  =====  =====================

The branch is proved at chunks 5 and 1 at C = 8 and at chunk 1 at C = 4. The
lane's clock gate is modelled with its latch, so the context sees only the
cycles in which the partition holds a block, is in reset or is in test mode.
Everything else that reaches the two modules is a free input, limited only by
the assumptions below. These inputs are the header table, the payload buffer,
the reports and blocks of the other contexts, the table's read data and the
packer's pops. The model starts in reset, and resets may come again at any
time.

===========================================================  =================================================
Assumption                                                   Reason
===========================================================  =================================================
no slot is valid in the cycle after a reset                  ``wdec_header`` resets with the router and lanes
a valid slot stays valid until the router and this context   :doc:`spec` (Blocks in flight), ``block_finished``
are one or two blocks past its block                         of ``wdec_header``
while a slot stays valid, its index, N, L, flags, word       a header is written only into a free slot, after
counts and symbol counts do not change                       a token that needs the slot free
a valid slot holds a block of its own parity                 ``wdec_header`` writes the slot of the parity
in a valid slot, the empty flag is set exactly when N = 0,   the counts that ``wdec_header`` derives from N
N = 0 gives no symbol, and a chunk holds 2 ((P - 1) div C)
symbols and 0, 1 or 2 more
P is at most 32,768                                          ``wdec_header`` takes P = (N + 1) div 2 of a
                                                             16-bit N
the context decodes in every second cycle of its lane clock  :doc:`spec` (Context), the phase of ``wdec_lane``
read data is valid only in the decode cycle after the        :doc:`spec` (Context), ``read_valid`` of
context's own issue                                          ``wdec_lane``
a pop of queued pairs alone (``pop_held``) comes only with   ``wdec_packer`` forms it from the queued flags
a pop of a queued head                                       of the round that it pops
===========================================================  =================================================

A mutant proof holds two copies of the model on the same inputs, one with the
mutant context, and compares in both phases of every clock cycle from the
first reset edge: the router's grants, block, pops, word valid and standby
flags and length error, every word that is valid or on standby, and the
context's window, issue, parity, block, queue head and overrun. The context's
report, need and took go only to the router, so the router's outputs stand
for them. The branch proof asserts on one copy that the branch condition never
holds.

All proofs close by k-induction with lemmas that are asserted and proved with
them. For mutant 101 every register of the two copies is equal but ``ready``
and the early report's need and base. Where ``ready`` differs, the context is
in its block with every round granted, and the router is in one of the three
places of the survivor table. For the branch, the context's block and a round
0 granted ahead keep their slots, no grant comes after the last, and a context
that waits for a grant holds no finished pair that it has not reported.
Mutant 29's proof asserts the branch as well, and every register equal.
Mutant 24 of the derivative's top is the same change as mutant 29, and its
proof at C = 4 has the same lemmas.

Mutant 24 of the derivative's partition drops bit 15 of ``symbols_left`` from
the compare with 0 in ``issue``, so it is settled by a proof that the bit is
never set. A load takes the header's symbol count, which is at most
2 x 8,191 + 2 = 16,384 at C = 4. A decode takes a symbol only with its bit of ``allow``,
and ``allow`` was worked out from the count left, so the count never wraps
below 0. The lemmas bound the count by 16,384, tie each bit of ``allow`` and
every decode in assembly to the count left, and keep an idle context at no
symbol.

A proof is shown to fail when it is weakened, and each such run must fail for
``check-formal`` to pass. Its counterexample comes from bounded model checking.
Steps count clock phases, two a cycle.

===================  =====================================================  ==============================================
Task                 Change                                                 Counterexample
===================  =====================================================  ==============================================
``ports101``         the context's report, need and took are compared too   report differs after the last grant (step 11)
``open101``          the slot rule is dropped, and the stream is narrowed   the router comes round to the held block four
                     to blocks without payload and contexts that have       blocks on, and only the mutant reports for it,
                     reported                                               so the grants differ (step 19)
``open29``           the counts derived from N are dropped                  an empty flag on a block with pairs lets a
                                                                            grant follow the last one, the branch is
                                                                            taken and the pops differ (step 13)
``open_branch``      the counts derived from N are dropped                  the branch is taken (step 9)
``open24_l2``        as ``open29``, at C = 4                                the pops differ (step 13)
``open_symbols_l2``  the bound on P is dropped                              a block of P = 65,533 loads 32,768 symbols
                                                                            and sets bit 15 (step 7)
===================  =====================================================  ==============================================

Cover runs show that the mutant's ``ready`` does differ, with the router at
each of its three places, and that a waiting context assembles pairs and
reports them early, which ``reach_branch_l2`` repeats at C = 4. A proof that ends undecided or runs
out of time (1,800 seconds a task) fails the target, and so does a cover that
is not reached.

Two-beat removal at two lanes
'''''''''''''''''''''''''''''

The input model (``formal/router_input.sv``) holds ``wdec_part_input`` and the
router at C = 4, with the payload stream, the header table and the contexts'
reports and needs as free inputs. Its covers are limited to well-formed
blocks:

===========================================================  =================================================
Assumption                                                   Reason
===========================================================  =================================================
a payload beat arrives only against one of 8 credits         the top's credit count (:doc:`spec`, Dispatcher)
the slot rules of the context model, with the router alone   as above
as the unit that holds a slot
the offsets are good and the chunks' word counts add up to   ``wdec_header`` takes each count from the offsets
L                                                            and the last one from L
a context needs a word only while its chunk has one left     the need of :doc:`spec` (Refill handshake)
no length error is raised                                    blocks whose words are all taken
===========================================================  =================================================

The router frees two beats in one cycle when the last round of a block starts
at word 5, 6 or 7 of a beat and takes enough words to reach into the next one.
The cover reaches the removal at step 6 (cycles here, one clock) with a block
of P = 12 and L = 9 whose chunks hold 3, 3, 0 and 3 words. Its three rounds
take 3 words each, so the last grant frees both beats. A beat of the next block
behind them gives the shift of the buffer by two entries at step 7. An encoded
block reaches the arms only when the rounds before the last one end 5 to 7
words into a beat and at least two chunks take their last word in the last
round. A chunk takes a word in its last round only when its last two pairs
hold more than 16 bits, which codes of about 2 bits a weight almost never
give. The two-lane case ``straddle`` of ``model/gen_cases.py`` has 24 such
blocks, three on each partition, each followed by a block of N = 256, and
runs in ``short`` at two lanes. In a run of the two-lane bench on a scratch
copy of the RTL that prints both arms, the case passed every check and each
of the 24 blocks took the two-beat removal. With the case in the bench both
arms are covered at two lanes (runs bl08 and bl09), and the only line and
branch left uncovered at either level is the report branch at line 473.

Mutant 91 of the release's partition
''''''''''''''''''''''''''''''''''''

The mutant lets a context leave its block while a word of the block is on the
router's bus. The cover ``reach91`` finds the two contexts asking for a read
in different issue cycles at step 7. In its trace chunk 7 has no symbol in a
block of one round but is given words, and the round 0 word arrives in the
cycle after the grant. The mutant context leaves the block in that cycle and loads
the next one, whose header is here, and so issues its first read two cycles
before the original context. A word of the block arrives after the chunk's
last symbol only when the offsets give the chunk a word beyond its code bits,
which the encoder never writes. Such a word raises the length flag only when
it is left at the end of the block, as in the ``errors`` case. A word that the
refill rule hands out raises no flag: round 0 gives one to a chunk without a
pair, and the last round gives one to a chunk whose held bits are low. The
mutant is therefore not equivalent. A case that kills it needs such a block
followed by a block whose first east beat waits on chunk 7 and whose beat
cycles are checked.

Mutants of ``pair_single``
''''''''''''''''''''''''''

The mutants of ``~half`` in ``pair_single`` (partition 90, 95 and 106 of the
release at chunks 0, 6 and 4, and partition 90 of the derivative at chunk 0)
all remove the single last symbol of an odd chunk from ``closing``. That
changes the early report only if the context waits on its next pair (``waiting``)
in the decode that takes that symbol. The single last pair of a chunk is its
pair in the block's last round, so by then the context has reported for that
round, or the round has been granted as the last one, and ``waiting`` is 0 in
both. This is not proved. A miter of the mutant at C = 4, chunk 0, found no
difference in 18 steps (6 minutes), and the property that ``waiting`` and
``pair_single`` never hold together in a decode cycle held for 30 steps at C =
4 and at C = 8, chunk 0 (about 5 minutes each). k-induction fails on the
property, since it needs the count of rounds that the context has been
granted, which no register of the context holds. These runs are not part of
``check-formal``.

Tasks and times
'''''''''''''''

The whole target took 8 minutes 57 seconds in one run at three threads. The
times below come from a second run in which each task ran alone, with one
solver process at a time. The bounded check of ``open101`` takes the longest,
and its time varies from run to run.

===================  ===================================================  ========  ========
Task                 Method                                               Result    Time (s)
===================  ===================================================  ========  ========
``miter101``         k-induction over 3 steps, C = 8, chunk 5             pass      198
``miter29``          k-induction over 10 steps, C = 8, chunk 1, with      pass      375
                     the branch
``branch5``          k-induction over 10 steps, C = 8, chunk 5            pass      3
``miter24_l2``       k-induction over 10 steps, C = 4, chunk 1, with      pass      97
                     the branch
``symbols_l2``       k-induction over 10 steps, C = 4, chunk 1            pass      2
``reach101``         four covers, reached by step 15                      pass      23
``reach_branch``     two covers, reached at step 9                        pass      3
``reach_branch_l2``  two covers at C = 4, reached at step 9               pass      2
``reach_pop2_l2``    two covers on the input model, reached by step 7     pass      1
``reach91``          one cover, C = 8, chunk 7, reached at step 7         pass      4
``ports101``         bounded model check                                  fail      66
``open101``          bounded model check                                  fail      449
``open29``           bounded model check                                  fail      27
``open_branch``      bounded model check                                  fail      10
``open24_l2``        bounded model check                                  fail      16
``open_symbols_l2``  bounded model check                                  fail      7
===================  ===================================================  ========  ========

The assumptions are taken from ``wdec_header``, ``wdec_lane`` and
``wdec_packer`` by reading and are not proved on those modules, and each
mutant is proved at the chunk of its own draw. The sign-off command counts
only the mutants that its own proofs settle, so the mutants proved here
remain survivors in its figures. Release mutant 4 of the partition
(``payload_pop[0]`` stuck at 0 in the compare of the two-beat arm) is not
proved at C = 8. It differs only on a removal of three beats, which needs the
last grant of a block to free two beats in the cycle in which a round 0
granted ahead with a whole beat is released. A proof needs the word counts of
all eight chunks, which the context model leaves free.

Builder, header and input proofs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Survivors of ``wdec_table_builder``, ``wdec_header``, ``wdec_part_input`` and
``wdec_west_in`` from the draws of both products are settled by proofs in
``formal/``, which SymbiYosys runs through the target
``check-formal-builder`` of ``formal/builder.mk``. The target writes each
mutant into ``build/formal_builder/`` as a renamed copy with the one change of
the draw, and stops unless exactly one line changes. The builder and the two
input units do not depend on ``LANES``, so one proof answers the mutant of
both draws. The header is proved at C = 8 and C = 4, each at the chunk of its
draw.

=============  ==========================================  ==================================================
Task           Mutants                                     Change in the copy
=============  ==========================================  ==================================================
``hold20``     partition 20 (four lanes), 18 (two lanes)   ``advance`` no longer takes ``hold``
``stage108``   top 108 (two lanes)                         ``stage_cumulative`` of stage 0 also loads while
                                                           the builder holds
``step92``     top 92 (four lanes), 91 (two lanes)         ``step2`` is not reset and takes ``step1`` in
                                                           reset
``valid103``   top 103 (four lanes), 98 (two lanes)        ``stage_valid[2]`` is set while the builder holds
``parity109``  partition 109 (four lanes, chunk 4)         an even header also writes the odd slot's symbol
``parity102``  partition 102 (two lanes, chunk 0)          count of the chunk
``pending9``   top 9 (four lanes), 8 of the two-lane draw  ``pending`` resets to 2
``entry22``    top 22 (four lanes), 21 of the two-lane     the reset of entry 1's data writes entry 0
               draw
=============  ==========================================  ==================================================

The builder model holds two builders on the same inputs. Every register
starts with any value, and the outputs are compared from the first reset edge
on. The header model holds two header units on the same inputs, and the block
counter and load rule of the context of the mutant's chunk, which reads them.
That context is clocked while a block is held, in reset or in test mode, as
its lane clock gate allows. It may finish its block in any cycle. The header
data, the builder's busy and done, and the counters of the router, the packer
and the other contexts are free. The input models hold each unit and its
mutant alone, with any start state. Each assumption is listed below with its
reason.

=====================================================  ===================================================
Assumption                                             Reason
=====================================================  ===================================================
``hold`` rises only after 16 cycles in a row out of    :doc:`spec` (BIST sequencer): ``bist_en`` rises after
reset with the builder not busy and no start           ``stat_idle`` for 16 cycles, and ``stat_idle``
                                                       includes the builder's busy flag
no start while ``hold`` is 1                           an accepted BIST start closes the west input, and a
                                                       header needs a token
a reset ends with two cycles or more of ``hold`` at 0  :doc:`spec` (Reset) and :doc:`interface`: the reset
(``step92`` only)                                      lasts 8 cycles, and ``bist_en`` is cleared by the
                                                       top's reset ahead of the partition's
the first beat of a header comes only while a token    the dispatcher sends a header only against a token
is pending (header)                                    of its partition
``beat_take`` only while ``beat_valid`` is 1           every take of ``wdec_dispatch`` is gated by
(``wdec_west_in``)                                     ``beat_valid``
=====================================================  ===================================================

``hold20`` and ``stage108`` compare every output of the builder in every
cycle. ``step92`` does the same, but compares ``busy`` only out of reset,
because the header token and ``stat_idle`` are reset while the partition is.
``valid103`` compares every output but ``write_valid`` and ``busy``. Where
``write_valid`` differs, the original's is 0 and the address is 0. The header
proofs show that the two units hold the same symbol count in the chunk's odd
slot whenever its context loads the odd block, and that every other output is
equal. ``wdec_part_input`` is compared at every output. The entry fields of
``wdec_west_in`` are compared only while ``beat_valid`` is 1, since the
dispatcher and ``wdec_config`` use ``beat_data`` only through a take, a slot
write with ``beat_valid`` or ``request_valid``.

The builder proofs close by k-induction, with lemmas proved with them. Every
register is equal on both sides but those of the mutated step. No length is
over 8. An idle builder holds window 0. After n quiet cycles the first stages
of the pipeline hold the values they would load. This is stage 0 after 1 and
2 cycles, and the write station after 9. A run therefore starts on a pipeline
that advancing would not change. For ``step92`` only ``step2`` may differ,
and only until the second reset edge with ``hold`` at 0. The header and
``pending9`` proofs close by property-directed reachability, with no lemma
given.

=============  ======================================  ======  ========
Task           Method                                  Result  Time (s)
=============  ======================================  ======  ========
``hold20``     k-induction, 3 steps                    pass    95
``stage108``   k-induction, 3 steps                    pass    102
``step92``     k-induction, 3 steps                    pass    143
``valid103``   k-induction, 3 steps                    pass    153
``parity109``  property-directed reachability          pass    18
``parity102``  property-directed reachability          pass    13
``pending9``   property-directed reachability          pass    91
``entry22``    k-induction, 3 steps                    pass    1
=============  ======================================  ======  ========

Each proof has a weakened task that must fail, found by bounded model
checking. Steps count clock cycles.

===============  ==========================================  ==============================================
Task             Change                                      Counterexample
===============  ==========================================  ==============================================
``open_hold``    the two BIST rules are dropped (mutant 20)  ``hold`` in the cycle after a start; the
                                                             mutant's set-up goes on and ``code_error``
                                                             differs (step 4)
``open_stage``   the two BIST rules are dropped (mutant      ``hold`` during a build; the mutant's stage 0
                 108)                                        cumulative moves on and a written entry
                                                             differs (step 14)
``short_step``   a reset of one cycle is allowed             a start, then a one-cycle reset; the mutant's
                                                             ``step2`` survives it and ``code_error`` is
                                                             raised for a build that never started (step 4)
``busy_step``    ``busy`` is compared in reset too           ``busy`` differs in the second reset cycle
                                                             after a start (step 4)
``write103``     ``write_valid`` is compared                 after 16 quiet cycles ``hold`` is 1 for one
                                                             cycle, and the mutant writes address 0 three
                                                             cycles after it falls, ahead of a build that
                                                             starts in between (step 21)
``late109``,     the context may wait any time before it     block 1 waits in the odd slot while the context
``late102``      loads a block whose header it has seen      delays its load; block 0 is freed, the header
                                                             of block 2 arrives, and the context then loads
                                                             block 1 with block 2's count (step 13)
``state9``       ``pending`` itself is compared              ``pending`` differs after the reset edge
                                                             (step 1)
``idle22``       the entry fields are compared while no      a beat that looks like a BIST start closes the
                 beat is held                                port before entry 1 is written, its take moves
                                                             the read pointer to entry 1, and a reset keeps
                                                             entry 1's old data on ``beat_data`` (step 4)
===============  ==========================================  ==============================================

The figures come from one run of ``check-formal-builder`` at three threads,
which took 4 minutes 24 seconds. The weakened builder tasks took 115 to 126
seconds, most of it spent reading two builders, and the other weakened tasks
took 1 to 5 seconds. A proof that ends undecided or runs out of time (1,800
seconds a task) fails the target.

The header model takes the context's load rule from ``wdec_context`` by
reading. A context that waits for a block loads it in the cycle after
``header_here`` sees its header, two cycles after the header is written. The
next even header needs its token, its first beat and its second beat, so it
comes at least three cycles after the odd one. Mutants 103 and 98 are not
equivalent at the builder's ports. The extra write carries the write
station's data and parity, which in an idle builder are the last build's
entry for window 0, computed from code registers that no start has changed.
The macro of that parity then holds that entry in place of the value left by
the March C- run. That table is rebuilt before a block reads it, because
only its own build sets the table-ready flag. The assumptions are not proved
on the sequencer, the dispatcher or the context, and the sign-off command
counts only the mutants that its own proofs settle.

Results
-------

The latest results come from the whole sign-off runs ps09 (partition) and
ts08 (top) of ``make signoff`` in run cs09, with the default draw of
mutants:

============================  ======  ================================================================
Run                           Result  Figure or failure
============================  ======  ================================================================
``workload``                  pass    ``weights_per_lane_cycle`` 2.599, no lookup lost at a boundary
``latency``                   pass    ``west_east_cycles`` 14, the 160 east beats at the same cycles on
                                      every partition; ``table_ready_cycles`` 272; every beat of
                                      ``timing`` at its cycle (12 to 75 after the first payload beat);
                                      the rate figures of Rates of codes at risk
``bist``                      pass    ``bist_cycles`` 2602, and a start refused with type 8'h03
``short``                     pass
``errors``                    pass
``reset``                     pass    no port open in its window in eight resets (Reset edges)
``stalls +seed=1``            pass
``bist_fault``, five runs     pass    each result flags exactly the faulty macro, or all 64, after
                                      2,602 cycles
============================  ======  ================================================================

======================  ======================  ======================  ====
Measure                 ``wdec_partition``      ``auklet_wdec``         Bar
======================  ======================  ======================  ====
lines                   99.32%                  99.56%                  90%
branches                99.69%                  99.80%                  90%
mutants, all            28 of 30                27 of 30                26
mutants, control logic  15 of 20                18 of 20                14
======================  ======================  ======================  ====

Against the bench before the ``bist_fault`` runs and the ``timing`` case, the
same draws caught 27 of 30 (15 of 20 control) in the partition and 27 of 30
(16 of 20 control) at the top. The ``timing`` case catches partition mutant
21, and the ``bist_fault`` runs catch top mutant 96 (the end of the
sequencer's flush count stuck at 0, which left the result at its reset value
of 0, as good macros give).

The twelve runs together take about 24 seconds of simulation once the bench
is built, 15 of them in the latency run. The sign-off command's gate-level
check runs the same twelve runs on the synthesized and the final netlist of
each level, from random and all-ones start states (runs ps09 and ts08 in
``runs/``).

Two-lane derivative
-------------------

``tb/auklet_wdec_l2_tb.sv`` (module ``auklet_wdec_l2_tb``) holds
``auklet_wdec_l2`` as ``dut`` and reads the cases of ``tests/cases_l2``, which
``model/gen_cases.py --lanes 2`` writes. It runs the body of the four-lane
bench with ``LANES`` = 2, so every check, run and figure above applies to it.
Both levels of the derivative run it, the partition as ``dut.u_part0``. The
runs are those of the four-lane levels, with the macros of the
``bist_fault`` runs taken from the two lanes. Where the lane count enters a
check, the bench derives it as follows.

===============================================  ======================  ==============================
Item                                             ``LANES`` = 4           ``LANES`` = 2
===============================================  ======================  ==============================
chunks a block, offsets in the second header     8                       4
rounds an output beat                            1                       2
BIST result bit of macro b, lane l, partition p  8p + 2l + b             8p + 2l + b, bits 8p + 4 to
                                                                         8p + 7 read 0
rate figures, lanes that divide                  4                       2
beat b of ``timing``, cycles after the first     12 + b                  12 + 2b
payload beat
===============================================  ======================  ==============================

The decode latency that ``table_ready_cycles`` subtracts is 10 cycles at two
lanes, the latency of the ``table`` case that :doc:`spec` (Block timing)
derives, so the figure is exact at both lane counts.

Cases of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

The cases below cover the review's findings D1 and D2 (:doc:`design_review`).
The generator checks each of them with the model before it writes it, as it
does every case.

========================================================  ==================  ========================================================
Case                                                      Run                 Checked by
========================================================  ==================  ========================================================
``latency``: blocks 1 to 3 open every chunk with four     ``latency``         ``west_east_cycles`` at most 17 (D1), east beats at the
codes that share no read (8, 8, 8, 8 and 5, 4, 5, 4 and                       same cycles on every partition
8, 1, 8, 1 bits), each with its table resident
``boundary``: a short block, then a block whose header    ``latency``         ``boundary_cycles`` at most 300 (D1)
came before the first one's first beat and whose chunks
open with codes that share no read; destinations 0 and 7
``boundary``: a block of N = 2048, then a Laplacian       ``latency``         no lookup lost at the boundaries after the long blocks
block of N = 256, or a block whose chunks open with                           (Decode bubbles)
codes of 5, 4, 5 and 4 bits; a block of N = 2048, a
block of N = 1792 and a block whose table is built
behind the first one, ready shortly before the boundary
``agree``: every chunk spends 2, 2, 16 and 16 bits in     ``short``           east beats of the round dealing and refill (D2); the
four rounds, so it holds 28 bits before a beat of two                         generator stops unless one refill a beat would run a
16-bit pairs; N = 777 and a channel-structured block                          chunk dry
``channel``: weights repeating every 8, 16 or 32          ``workload``        ``weights_per_lane_cycle_channel`` at least 2.5 (D2), no
weights, half of each period mostly zero, at about 2                          lookup lost at a block boundary
bits a weight
``straddle``: blocks whose last round takes words from    ``short``           east beats; the two-beat removal of ``wdec_part_input``
two payload beats, each followed by a block of N = 256                        (E2)
``timing`` at C = 4                                       ``latency``         every east beat at 12 + 2b cycles (:doc:`spec`, Block
                                                                              timing)
``latency`` block 5: the first beat waits on chunk 3      ``latency``         east beats at the same cycles on every partition; a
alone (four 8-bit codes), and the last barrier of an                          lane clock that runs while the partition is idle
odd destination waits a cycle more                                            changes lane 1's context order on some partitions only
``short``: the N = 47 block of destination 2 also goes    ``short``           east beats; a read of four symbols that ends an odd
to destination 6                                                              chunk must close its last pair
``short``: destination 5 ends with blocks of N = 64, 4,   ``short``           east beats and the watchdog; a one-round block whose
33, 7, 2, 64, 4 and 64                                                        round 0 is granted as it is loaded, then a longer block
                                                                              granted ahead
========================================================  ==================  ========================================================

At C = 4 a 16-weight period is two rounds, so each of its positions reaches
two chunks, not all of them. The model's self-test checks this at both lane
counts, and ``channel`` measures the rate with such weights.

The model's rate estimate (``model/perf.py --lanes 2``) gives 2.80 to 2.90
weights a lane a cycle on the workload blocks at Q = 4 and d = 1, against 2.52
to 2.66 at four lanes, since two lanes wait for fewer contexts at each grant.

Runs
~~~~

The runs below were made with ``signoff run ... --only bench`` (and
``coverage`` where given) at four threads. Runs bl01 to bl05 used the release
RTL or the derivative RTL as first delivered, and bl06 to bl09 the current RTL
with the bench that judges bubbles and table writes at the macro pins. Runs
pf03 and pf04 are ``tests/faults/bench_faults.py`` (Decode bubbles).

=======  ==============================  ================================================================
Run      Level and checks                Result
=======  ==============================  ================================================================
bl01     ``auklet_wdec``, bench, on the  pass, 15 of 15; the four-lane figures are unchanged by the
         shared body and the release     shared body
         RTL
bl02     ``auklet_wdec_l2``, bench       fail, 14 of 15: ``latency`` at the bubble check of ``boundary``
bl03     ``auklet_wdec_l2``, bench and   pass, 15 of 15; lines 99.29% and branches 99.40%
         coverage
bl04     ``wdec_partition_l2``, bench    pass, 15 of 15; lines 98.92% and branches 99.08%
         and coverage
bl05     ``auklet_wdec``, bench, on the  pass, 15 of 15, with the figures of bl01
         derivative RTL
bl06     ``wdec_partition``, bench and   pass, 15 of 15; lines 99.31% and branches 99.69%; no lookup lost
         coverage                        and the table writes hold
bl07     ``auklet_wdec``, bench and      pass, 15 of 15; lines 99.56% and branches 99.80%; as bl06
         coverage
bl08     ``wdec_partition_l2``, bench    pass, 15 of 15; lines 99.32% and branches 99.69%; as bl06
         and coverage
bl09     ``auklet_wdec_l2``, bench and   pass, 15 of 15; lines 99.56% and branches 99.80%; as bl06
         coverage
pf03     ``make check-bench-faults``:    the clean RTL passes, and each fault fails with the bubble
         context waits and a late        message (the late flag in ``latency`` with 2 lookups lost)
         table-ready flag
pf04     as pf03, on ``36f0b03``         as pf03, and ``open_ports`` fails ``reset_edges`` at both lane
                                         counts
=======  ==============================  ================================================================

In bl02 the third sequence of ``boundary`` ended a block of N = 2048 with a
block whose chunks open with 5, 4, 5 and 4 bits. The bench stopped at::

    partition 0 block 4: 8 cycles to the next block, largest gap inside 6
    BENCH FAIL decode bubble at a block boundary, up to 2 cycles over the block's own largest gap

The next table was ready before the long block ended, since a short block
followed by the same kind of block turns in 282 cycles and the long block
spans more than 300. The gap is the next block's own first beat, four reads in
the second context of each lane, which no queue ahead can hide. The sequence
was then changed to end with a Laplacian block, which hid the case. It is now
back in ``boundary`` as the fourth sequence, beside the Laplacian one, and the
bubble is judged at the macro pins (Decode bubbles). In bl08 and bl09 both
lanes lost no lookup at its boundaries, the table was written 93 and 88
cycles before its first read on partitions 0 and 7, and the beat gap of 8
cycles stands in ``boundary_gap_excess`` as 2.

Results
~~~~~~~

====================================  ======================  ======================  ============
Figure                                ``LANES`` = 4 (bl01)    ``LANES`` = 2 (bl03)    Goal
====================================  ======================  ======================  ============
``weights_per_lane_cycle``            2.599                   2.883                   at least 2.5
``weights_per_lane_cycle_channel``    no case                 2.846                   at least 2.5
``west_east_cycles``                  14                      17                      at most 17
``table_ready_cycles``                272                     275                     at most 300
``boundary_cycles``                   no case                 282                     at most 300
``bist_cycles``                       2602                    2602                    at most 3200
====================================  ======================  ======================  ============

Run bl04 gave the same figures at the partition level.

With the decode latency of 10 cycles at two lanes, bl08 and bl09 give
``table_ready_cycles`` 272 at two lanes as well, where the bound of 7 cycles
gave 275. Runs bl06 to bl09 lost no lookup at any judged boundary
(``boundary_lost_lookups`` 0). The least ``boundary_table_slack`` is 76
cycles at four lanes (``workload``) and 22 at two (``boundary``), and
``boundary_gap_excess`` is 0 at four lanes and 2 at two. The other figures are
those of the table above.

At two lanes every resident block of ``latency`` on every partition gave its
first east beat 17 cycles after its first payload beat, for all three
openings, so D1 is met with no cycle to spare. The first beat of ``table``
came 3 cycles later than at four lanes. Every ``bist_fault`` run at two lanes
flagged exactly the faulty macro (bits 0, 59, 27 and 40) or all 32 macros
(``0f0f0f0f0f0f0f0f``) after 2,602 cycles.

Mutants of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off runs of the derivative (pd01, td01) drew the command's 30
mutants over all modules and 20 in control logic at each level, and caught
27 and 18 at the partition and 28 and 16 at the top (two more proved
equivalent by the command). Each survivor was run again through the twelve
runs on a scratch copy of the RTL with its one change, with a copy of the
bench that prints the cycle of every east beat, and the beats were compared
with those of the unmutated design, as for the release. Two survivors moved
beats, and the cases of ``latency`` and ``short`` above were added for them.
With those cases the clean-clone run cs04 caught 28 and 18 at the
partition and 29 and 17 at the top (the same two proved equivalent by the
command). With the bench of release 1.1 the runs pd02 and td02 caught 28 and
18 at the partition and 29 and 18 at the top. With the present bench and
RTL, pd04 catches the same 28 and 18 (cs10). td04 catches 28 and 18, since its draw
holds mutant 8, the reset value of bit 1 of ``u_input.pending`` in
``u_part4``. That is the site of the release top's mutant 9, in the same
module with the same parameters, and the proof ``pending9`` covers it. The table-read rule now catches
the partition's mutant 10 (an address bit of a table inverted at the macro
pin), which the command had set aside, and the table-write rule the top's 98.
The survivors left are the partition's 18, 24, 90 and 102 and the top's 24,
91 and 108, and all but the partition's 90 are proved equivalent.

At the partition level the command builds its drawn mutant into the
partition module, so all eight partitions of the bench carry it, and a
compare of partitions sees the mutant against itself. A mutant that changes
every partition alike is caught there only by a check of the beats
themselves. The release's lane clock gate mutant was checked again in that
form: built into every partition, the gate of each lane still fails the
compare of ``latency``, at four lanes on partition 1 and at two lanes on
partition 2, because those partitions start their blocks after an idle time of
the other parity (Coverage and mutants).

=========  ============================================================  ===========================================================
Level      Survivor                                                      Effect and cause
=========  ============================================================  ===========================================================
partition  ``wdec_clock_gate``: ``SE`` of the lane 1 clock gate stuck    killed by ``latency``. Lane 1's clock then also runs while
           at 1 (9)                                                      the partition is idle, so after an idle time of odd length
                                                                         its two contexts read in the other order from lane 0's. In
                                                                         the earlier cases this moved east beats in seven of the
                                                                         twelve runs without changing their data. Every partition
                                                                         carries a draw of this level, and each of them had started
                                                                         on a cycle of the same parity, so the compare of partitions
                                                                         saw the same beats. The last barrier of an odd destination
                                                                         now waits one cycle more, and a block whose first beat
                                                                         waits on chunk 3 alone was added. The mutant fails at beat
                                                                         1 of partition 2 (296 cycles after its first west beat, 295
                                                                         on partition 0), and the sign-off run ``so_part_l2`` counts
                                                                         it caught
partition  ``wdec_table_builder``: ``hold`` stuck at 0 in ``advance``    proved equivalent (``hold20``), as mutant 20 of the release.
           (18)                                                          The table-write check does not catch it, since the builder
                                                                         is idle for the whole BIST run and its writes do not change
partition  ``wdec_context``: bit 15 of ``symbols_left`` stuck at 0 in    proved equivalent (``symbols_l2``): bit 15 is never set. P =
           ``issue``, chunk 1 (24)                                       (N + 1) div 2 of a 16-bit N is at most 32,768, so a chunk
                                                                         holds at most 2 x 8,191 + 2 = 16,384 symbols at C = 4, and
                                                                         a decode never takes more symbols than are left
partition  ``wdec_context``: ``~half`` stuck at 0 in ``pair_single``,    no beat moves in the twelve runs; by reading, as mutants
           chunk 0 (90; control)                                         90, 95 and 106 of the release. The single last pair of an
                                                                         odd chunk is its pair in the block's last round, so when its
                                                                         symbol is decoded the context has already reported for that
                                                                         round or been granted it as the last, and neither version
                                                                         reports early. Not proved; bounded checks found no
                                                                         difference (Formal proofs)
partition  ``wdec_header``: ``parity`` stuck at 1 in the write of        proved equivalent (``parity102``), as mutant 109 of the
           ``block_symbols`` (102; control)                              release, at chunk 0
top        ``wdec_context``: bit 4 of ``held_taken`` stuck at 0 in       proved equivalent (``miter24_l2``), as mutant 29 of the
           partition 4, chunk 1 (24)                                     release. It feeds only the report branch at
                                                                         ``wdec_context.v`` line 473, which no input reaches at
                                                                         either lane count
top        ``wdec_context``: the constant 3 read as 1 in ``exact`` in    killed by ``short``, ``reset`` and ``stalls``. The fourth
           partition 6, chunk 0 (28)                                     symbol of a read is never flagged as the chunk's last, so a
                                                                         read of four can end an odd chunk with a half pair held and
                                                                         the chunk's last pair is lost. With the mutant in chunk 0
                                                                         of every partition the earlier cases failed on partition 2
                                                                         (east beat 24 of ``short``, a wrong pair in the N = 47
                                                                         block) and on partition 1 in ``errors``, neither of them
                                                                         partition 6. ``short`` now sends that block to destination
                                                                         6 as well, and the mutant, placed in partition 6 alone,
                                                                         stops there (watchdog at west item 317). The sign-off's own
                                                                         count at the top was not finished
top        ``wdec_table_builder``: reset of ``step2`` in partition 1     proved equivalent (``step92``), as mutant 92 of the release
           removed (91; control)
top        ``wdec_table_builder``: the valid of stage 3 held at 1 while  killed by the table-write check, as mutant 103 of the
           the builder holds, partition 5 (98; control)                  release: after each BIST run the stale entry leaves as a
                                                                         write at address 0 with no header to build for
top        ``wdec_context``: ``load`` inverted in the write of           killed by ``short``, which hangs on it (watchdog at west
           ``next_last`` in partition 5, chunk 1 (100; control)          item 341 in ``short``, ``stalls`` and ``reset``). The mutant
                                                                         loads ``next_last`` only in load cycles, so the last flag
                                                                         of a one-round block granted as it was loaded is kept and
                                                                         read by a later block of several rounds whose round 0 was
                                                                         granted ahead. That block starts with ``granted_all`` set
                                                                         and never reports to the router again. Destination 5 of
                                                                         ``short`` now ends with blocks of N = 64, 4, 33, 7, 2, 64,
                                                                         4 and 64, found by a search over such sequences
top        ``wdec_table_builder``: the hold of ``stage_cumulative``      proved equivalent (``stage108``). The draw names the
           never taken in partition 6 (108; control)                     builder's ``hold``, which acts on stage 0 alone. The builder
                                                                         is idle for the whole BIST run, so its stage 0 registers
                                                                         keep their values either way
=========  ============================================================  ===========================================================

