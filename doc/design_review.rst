Design review
=============

The architecture was reviewed before any RTL was written. Each finding below
was shown on a concrete case that breaks the plan, and the plan was changed
before the specification was written. Findings R1 to R11 come from the first
review of the plan. Findings S1 to S4 come from a second review of the
corrected plan, and their fixes are part of :doc:`spec` and :doc:`interface`.
Findings D1 and D2 come from a review of the two-lane derivative, and E1 to
E4 from a reading of its first sign-off.

Bench runs are named by their ``+test`` argument in the top-level testbench
(``tb/auklet_wdec_tb.sv``). The floorplan check is ``scripts/check_floorplan.tcl``
on the placed design.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A long block (N = 8,192) with 1-bit codes in chunk 0 and 3-bit codes
       in chunk 1 gets one word per chunk per beat under a fixed rotation.
       Context 0 piles up unused words while context 1 runs dry, the packer
       waits for context 1 and the west stream hangs.
     - high
     - Payload words follow a refill rule that the encoder applies too, so a
       chunk gets a word only when its buffer runs low. A buffer never holds
       more than 47 bits.
     - ``unbalanced``
   * - R2
     - The first outline was not sized from 64% utilization. At 64% of
       37,000 cells and eight macros a partition is about 39 um tall, less
       than an upright macro.
     - high
     - The outline is derived from the first synthesis at 64% starting
       utilization. The macro orientation that followed was replaced by S1.
     - floorplan check
   * - R3
     - A single header register and chunk-offset table are overwritten by
       header k+1 while most of payload k is still routed, so words of block
       k go to the wrong contexts.
     - high
     - N, L and the chunk word counts are kept for both blocks in flight,
       selected by block parity, and a parity is freed only when the router
       and every context have finished its block.
     - ``workload``, ``short``
   * - R4
     - A level ``hdr_ready`` crossing two trunk stations lets a second header
       go on a stale value, and its build overwrites a table that the
       contexts still read.
     - high
     - ``hdr_ready`` is a one-cycle token, sent only when the header register
       and builder are free and the target table is no longer read. Exactly
       one header is released for each token.
     - ``short``, ``backpressure``
   * - R5
     - A header accepted in the cycle after a BIST start, before the idle
       flags stop the stream, reaches a partition whose macros BIST now
       drives. The table is lost and the stream hangs.
     - high
     - ``west_in_ready`` falls in the cycle after the BIST packet, the run
       waits for every slot, station and partition to be idle, and the
       builders are held while BIST owns the macros.
     - ``bist``
   * - R6
     - A new sequence's first header came only after the last payload of the
       previous one, so its table was late by 170 to 240 cycles and the
       credits ran out in every partition.
     - high
     - A new sequence continues the header order, block parity runs on
       across sequences, and ``last`` is used only before idle.
     - ``workload``
   * - R7
     - The west-to-east count left out the second context of a lane and the
       second read for two codes longer than 8 bits together, which takes
       the count to 17 or 18.
     - medium
     - The budget counts both, and input with routing and decode with
       expansion share a stage, giving 12 of 17 cycles.
     - ``latency``
   * - R8
     - The no-bubble budget left out the header's round trip of about 7
       cycles, so a context skew of 28 cycles gave a 2-cycle bubble.
     - medium
     - First codes are computed in the dispatcher while the header waits,
       the round trip is counted, and the packer queues bound the skew to
       about 10 cycles, about 280 of 300.
     - ``table``
   * - R9
     - A clock-gated register misses the synchronous reset while its gate is
       off, so ``east_valid`` is unknown after reset.
     - medium
     - Reset is ORed into every clock gate's enable, and the minimum reset
       length covers one gated cycle.
     - ``reset``, four-state reset simulation
   * - R10
     - A legal code mixing 1-bit and 8-bit codes 6 to 1 averages 2 bits per
       weight but gives about 2.4 weights per read, below 2.5.
     - medium
     - None. It is a limit of the four-symbol lookup. The specification
       lists every family of block found under 2.5, this one included, with
       its range and floor from the rate scan.
     - ``workload``, ``make rate-scan``
   * - R11
     - With a fixed pair-to-chunk map, a block laid out by input channel in
       multiples of 16 gives each chunk fixed channels, and the slowest chunk
       limits the partition to 2.32 weights per read.
     - high
     - The pair-to-chunk map rotates by one chunk every round, so every
       chunk sees every position. Queue depth is set from the model.
     - ``workload``
   * - S1
     - Macros turned by 90 degrees cannot be made in a FinFET kit.
     - high
     - Macros stand upright (R0 or MY). The partition is 293.328 x
       50.760 um, a core tall enough for an upright macro and for M2 and M4
       tracks above it.
     - floorplan check
   * - S2
     - The refill rule asked a finished chunk for words that it does not
       have.
     - high
     - A chunk is its coded bits rounded up to whole words. It takes a word,
       its first one too, only while it has one left, and bits beyond its end
       read as 0.
     - ``short`` (N = 24, and N = 128 with all 2-bit codes), model
       round-trip test
   * - S3
     - A BIST start in a legal position while payload is still owed could
       block the west port for ever.
     - high
     - A BIST start is refused with status type 8'h03 unless every
       destination is idle.
     - ``bist_refused``
   * - S4
     - Refill per output beat hangs at LANES = 2 or 3, and at 5 or 6 lanes a
       beat cannot hold one pair of every chunk.
     - high
     - Rotation and refill are defined per round of C pairs, and the packer
       cuts rounds into beats.
     - Closed for 2 and 4 lanes. At LANES = 4 a round is a beat, and at
       LANES = 2 the packer joins two rounds into a beat while the refill
       stays once a round. The model, the cases of ``tests/cases_l2`` and
       the bench run at both counts, and ``agree`` holds a chunk that one
       refill a beat would run dry. Still missing: 3, 5 and 6 lanes, whose
       rounds do not fill whole beats. Elaboration stops for them with the
       message that :doc:`spec` (Parameters) explains, and CI checks that
       it does (``scripts/check_lanes.sh``). The four-lane netlists are
       unchanged by the shared bodies, byte for byte.
   * - D1
     - At LANES = 2 the first beat holds two rounds, so every context must
       deliver two pairs. A chunk opening with code lengths 5, 4, 5, 4 (or
       8, 1, 8, 1) needs four reads, and as the second context of its lane
       it reads in cycles 8, 10, 12 and 14. Counted with the four-lane
       stages the beat leaves in cycle 18, one over the 17-cycle bound, and
       the no-bubble margin shrinks to about 292 of 300.
     - high
     - At two lanes the contexts' queue heads flow through: the packer
       takes a pair in its assembly cycle while the queue is empty, which
       takes one stage out of the path. The beat leaves in cycle 17, with
       no cycle left for a wire station; the derivative's layout needs
       none.
     - ``latency`` at two lanes (``west_east_cycles`` 17, all three
       openings), ``boundary`` (``boundary_cycles`` 282)
   * - D2
     - The first statement of the stream format dealt pairs by output beat,
       and the interface by round. The two agree only at C = 8, so at C = 4
       an encoder written from the first one gives another word order, and
       a chunk that spends two 16-bit pairs in one beat runs dry. A
       16-weight pattern reaches every chunk only at C = 8.
     - medium
     - The stream format is stated by round for any C, and the spreading
       claim is limited to C = 8, with the C = 4 case stated
       (:doc:`interface`, Coding).
     - ``agree`` (encoder and decoder at C = 4), ``channel``
       (``weights_per_lane_cycle_channel`` 2.846)
   * - E1
     - The bubble check compared beat gaps, and the content of the next
       block alone could fail it. At two lanes an N = 2048 block followed by
       a block whose chunks open with 5, 4, 5 and 4 bits gave 8 cycles to
       the next block against at most 6 inside, and the sequence was changed
       to end with a Laplacian block, which hid the case.
     - high
     - The bubble is defined by the lanes' table reads (:doc:`spec`, Block
       boundaries) and measured at the macro pins: a context may lose no
       read slot between its last read of a block and its first read of the
       next once the next block's words can be at the lane. The sequence is
       back in ``boundary`` beside the Laplacian one, and the lanes lose no
       lookup there at either lane count. The beat gap is still printed. A
       context held back 2 or 3 cycles at a new block, and a table-ready
       flag 24 cycles late, fail the check (``make check-bench-faults``).
     - ``workload`` and ``latency`` (``boundary_lost_lookups`` 0 at both
       lane counts), ``boundary``
   * - E2
     - The two arms of ``wdec_part_input`` that remove two payload beats in
       one cycle were not reached at two lanes, and whether they can be was
       not analysed.
     - low
     - A cover on the input stage and word router at C = 4 reaches them: a
       block whose last round takes words from two beats frees both with its
       last grant. Encoder output reaches this only with long codes at the
       end of its chunks, so the case ``straddle`` builds 24 such blocks.
     - ``reach_pop2_l2`` (``check-formal``), ``short`` at two lanes
       (``straddle``)
   * - E3
     - Survivors of the mutant draws were explained by reading alone, and
       one proof covered four lanes only.
     - medium
     - Each was answered by a case or check that kills it, a proof of
       equivalence under the stated rules with a weakened proof that fails,
       or a statement of why neither was had (:doc:`verification`, the two
       survivor tables). The reading was wrong for release partition 91,
       which is not equivalent, and for the address of top 103's stale write.
     - ``check-formal``, ``check-formal-builder``, the table-write check of
       ``bist`` and ``bist_fault``
   * - E4
     - ``table_ready_cycles`` at two lanes subtracted the four-lane decode
       latency of 7 cycles, so it was only a bound.
     - low
     - :doc:`spec` (Block timing) derives 10 cycles for the ``table`` case at
       two lanes, and the bench subtracts it.
     - ``latency`` (``table_ready_cycles`` 272 at both lane counts)
