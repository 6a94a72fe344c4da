Verification
============

The top-level testbench ``tb/auklet_wdec_tb.sv`` (module ``auklet_wdec_tb``)
holds one instance of ``auklet_wdec`` as ``dut`` and sees it only at its
ports. It drives the west input stream of a test case, takes the east and
status outputs and compares every beat with the beats that the reference
model wrote for that case. It is written from :doc:`interface` and
:doc:`spec`, not from the RTL.

The bench is plain SystemVerilog without classes, DPI or file output. The
sign-off command builds it with Verilator (``--binary --timing``) and runs it
from the project root, once for each run below. The same source also runs in
a four-state simulator and on gate netlists.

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
held beat                ``east_valid[p]`` and ``west_st_valid`` stay 1 with unchanged data until
                         the beat is taken
control outputs          ``west_in_ready``, ``east_valid`` and ``west_st_valid`` are never X or Z
                         after reset
reset                    as described below
watchdog                 no transfer at any port for 8,000 cycles, or a case longer than its cycle
                         allowance, fails the run
=======================  ===========================================================================

Outputs are judged only from the first reset on, so a random or all-ones
start state of a netlist does not count. ``test_mode``, ``scan_en`` and
``scan_in`` are held at 0.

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

==========================  ==============  ================================================================
Run                         Case            Stimulus and checks beyond the common ones
==========================  ==============  ================================================================
``+test=workload``          workload        every east output ready; throughput figure; no decode bubble
                                            at a block boundary
``+test=latency``           latency         west-to-east figure on the block whose table was built before
                                            its payload came
``+test=table``             table           table-ready figure on the first block
``+test=bist``              bist            BIST figure; the result packet names no failing macro
``+test=bist_refused``      bist_refused    at least one BIST start answered with type 8'h03
``+test=short``             short           short blocks back to back, N from 1 to 64
``+test=unbalanced``        unbalanced      one block of N = 8192 with 1-bit codes in chunk 0 and 3-bit
                                            codes in chunk 1
``+test=errors``            errors          every error of :doc:`interface` once, each followed by a read
                                            status
``+test=config``            config          configuration packets at every header position
``+test=reset``             short, config   random inputs before any reset, then a reset; a reset halfway
                                            through short and halfway through config, in mid-traffic with
                                            random ready; then the whole short case
``+test=backpressure``      short           east outputs 0, 2 and 6 held for 3000 cycles, then random
                                            ready; outputs 1, 5 and 7 held for 2500 cycles, then random
``+test=random +seed=N``    config, short   a gap of 1 to 4 cycles before a quarter of the west beats,
                                            random data on idle cycles, east ready at 60% and status
                                            ready at 50%, a reset between the two cases
==========================  ==============  ================================================================

In ``backpressure`` the headers of a held partition keep arriving until its
slot is full, and the whole input then stops behind them (head-of-line, see
:doc:`interface`).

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
                             the header latency (5) and the decode latency (7)
``bist_cycles``              cycles from the transfer of the BIST start packet to the last beat of its   at most 3200
                             answer
===========================  ==========================================================================  ============

The header latency is the trunk path of :doc:`spec` (header, first beat to
first header beat). The decode latency counts the partition stages from the
bit buffer to the east register, since :doc:`spec` does not state it yet.

The decode bubble check of ``workload`` takes every block whose east beats
span 300 cycles or more and that is followed by another block on the same
partition. The gap from its last beat to the first beat of the next block
must not exceed the largest gap between two beats inside it.

Results
-------

The latest results on the current RTL:

====================  ======  ==========================================================================
Run                   Result  Figure or failure
====================  ======  ==========================================================================
``workload``          fail    ``weights_per_lane_cycle`` 2.271; decode bubbles of up to 4 cycles over the
                              largest gap inside the block
``latency``           pass    ``west_east_cycles`` 14
``table``             pass    ``table_ready_cycles`` 273
``bist``              pass    ``bist_cycles`` 2601
``bist_refused``      pass
``short``             pass
``unbalanced``        pass
``errors``            pass
``config``            pass
``reset``             pass
``backpressure``      fail    no transfer for 8000 cycles: a held partition never frees the parity of its
                              finished block, so it sends no further header token
``random +seed=1``    pass
====================  ======  ==========================================================================

The twelve runs together take under two seconds of simulation once the bench
is built. Coverage and mutants have not been run yet.
