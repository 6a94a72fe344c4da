Auklet-WDEC specification
=========================

Auklet-WDEC decodes per-channel Huffman-coded INT4 weights for one NPU core.
Coded blocks arrive from the weight DMA on a 256-bit stream at the west edge,
are sent to one of eight identical partitions, and leave as INT8 weights on
eight 128-bit streams at the east edge, one for each MAC column. The design
runs on one clock (``clk``, 1.1 GHz at SS, 0.63 V, 100 C) in the ASAP7 kit.
The partition ``wdec_partition`` is hardened once and placed eight times
(``u_part0`` to ``u_part7``, partition 0 southmost) in the top level
``auklet_wdec``. The ports and the stream formats are given in
:doc:`interface`.

Parameters
----------

Two products are built from the same sources. They differ only in the lane
count, which each partition module sets as its own ``LANES``.

=========  =====================  ======================  ==============================
Name       ``wdec_partition``,    ``wdec_partition_l2``,  Meaning
           ``auklet_wdec``        ``auklet_wdec_l2``
=========  =====================  ======================  ==============================
``LANES``  4                      2                       lanes per partition
C          8                      4                       chunks per block, ``2 * LANES``
macros     8                      4                       table macros per partition
=========  =====================  ======================  ==============================

Both partition modules include one body (``rtl/wdec_partition.vh``), and both
tops include ``rtl/auklet_wdec.vh`` with the partition module and its lane
count given by the text macros ``WDEC_PARTITION`` and ``WDEC_LANES``. The tops
have the same ports and instance names, and the top instantiates its partition
with no parameter override.

An output beat of eight pairs must hold whole rounds of C pairs. At C = 8 a
round is a beat, and at C = 4 the packer joins two rounds into a beat. The
router frees at most one payload beat a round, which holds for C up to 8.
``LANES`` = 3 would split a round of six pairs across beats, and 5 or 6 would
need more than a beat of pairs and of words a round. Elaboration of any
``LANES`` other than 2 and 4 therefore stops with the message "LANES = n is
not built: the packer serves LANES = 2 and 4 only", so that no partition that
can hang is built.

Top level
---------

============================  ===================================================
Unit                          Function
============================  ===================================================
``wdec_west_in``              two-entry input buffer; ``west_in_ready`` from a register
``wdec_dispatch``             framing per destination, channel check, header slots, credits, header release on tokens
``wdec_bus_station``          pipeline register on a trunk (payload, headers, BIST commands, credits, tokens, status)
``wdec_config``               configuration decoder, status answers
``wdec_status``               two beat registers on ``west_st``
``wdec_bist_seq``             March C- sequencer for all macros at once, result collection
``wdec_reset``                reset synchronizer (``wdec_sync``), registered fan-out and port gate copies
============================  ===================================================

Input buffer
~~~~~~~~~~~~

The west input has a buffer of two entries, written in turn. An accepted beat
is registered in the free entry, and the dispatcher reads the older entry.
``west_in_ready`` comes from a register, gated by reset (see Reset), and is 1
when an entry will be free in the next cycle, so a beat can pass every cycle. A beat whose bits 255:252 are
4'h2 and bits 247:240 are 8'h02 may be a BIST start, so ``west_in_ready``
falls in the next cycle and stays 0 until the dispatcher has classified the
beat. A payload beat with these bits therefore costs a few idle cycles, a
refused BIST start the same, and an accepted one keeps the port closed until
its result packet is handed to the status output.

Dispatcher
~~~~~~~~~~

The dispatcher takes one beat a cycle from the input buffer. Each
destination has a framing machine that tells what its next beat is:

=============  ====================================================  ===============
State          Meaning                                               Next beat
=============  ====================================================  ===============
idle           every header sent has had its payload                 header position
pending        header(k) sent, payload(k-1) complete                 header position
payload        payload(k-1) under way, header(k) pending             payload
last           payload of a header with ``last``                     payload
=============  ====================================================  ===============

The second beat of a header is taken as such whatever the state, and the
payload beat count ``ceil(L/8)`` comes from the first beat. A block with
``L`` = 0 has no payload beat, so its state is skipped. At a header position
kind 4'h1 opens a header, kind 4'h2 is a configuration packet and every other
kind is dropped with the flag kind. A header whose channel modulo 8 differs
from its destination raises the flag channel and goes to its destination.
The dispatcher raises channel with the header's first beat and kind with the
beat that it drops, so a read status reports them for every beat ahead of it
in the stream.

Each partition has one header slot of two beats. Both beats are written into
the slot, and the header is released as two consecutive ``in_`` beats with
``in_header`` = 1 when the slot is full and the partition's token count is not
0. The release starts in the cycle in which the second beat reaches the
dispatcher while a token waits, or in which the token reaches the dispatcher
while the slot is full. Each trunk releases one header at a time, the lowest
partition first, and a release takes the trunk for two cycles.

A beat waits in the input buffer, and the whole input with it, when it is:

* a payload beat for a partition with no credit, or for a trunk that is
  releasing a header;
* the first beat of a header for a partition whose slot holds a header;
* a configuration packet while the previous answer is not yet handed to the
  status output.

Credits start at 8 a partition after reset, one is taken by each payload beat
and one is returned by each ``in_credit`` pulse. Header tokens are counted,
and each release takes one.

Trunks
~~~~~~

The south trunk serves partitions 0 to 3 and the north trunk 4 to 7. Each has
two stations (``wdec_bus_station``) between the dispatcher's trunk register
and the partitions. Downwards they carry the beat with its header flag and
partition number and the BIST command. Upwards they carry
``in_credit``, ``hdr_ready``, ``stat_idle``, ``stat_fail`` and ``stat_error``
of every partition. The second station drives the four partitions of its
trunk with one data bus and one ``in_valid`` each.

==========================================================  ======
Path (rising edges)                                         Cycles
==========================================================  ======
payload beat, west port to the partition sampling ``in_``   4
header, second beat at the west port to first header beat   4
header, first beat to first header beat, beats adjacent     5
``hdr_ready`` sampled to first header beat, slot full       5
BIST command, sequencer register to partition ``bist_``     2
partition flag to the dispatcher, decoder or sequencer      2
==========================================================  ======

Each figure counts from the rising edge at which the first event is sampled
to the one at which the partition samples the beat. The header figures from
the west port hold when the slot is empty, a token waits and the trunk
releases no other header. A payload beat right behind a released header on the
same trunk waits up to two cycles. West port to east port is these 4 cycles
plus the partition's latency.

Configuration and status
~~~~~~~~~~~~~~~~~~~~~~~~

The configuration decoder holds one packet, forms its answer in an answer
register in the next cycle (an accepted BIST start when its run has ended)
and hands it to the status output, which sends it as two beats. The status
output takes a packet only when both of its beat registers are free, so one
packet can leave every three cycles.

A partition reports each error as a one-cycle pulse on ``stat_error``. The
configuration decoder collects the pulses that arrive over the stations in
flags of its own, and a read status answers with these flags, the pulses
arriving in that cycle and the top's channel and kind flags, and clears them
in the same cycle. An error is therefore never lost or reported twice. A
partition's errors reach the decoder two cycles after the partition raises
them. A partition raises a block's flags before the block's last east beat,
but raises ``length`` only once the block's last payload beat has reached it.
A read status that enters the west port 64 cycles or more after both the
block's last east beat and the second beat taken after its last payload beat
reports every error of the block. A block with no weights
raises its flags only when its header enters the partition, which is after
the table of the block before it is built, so its errors are sure to be in
such a read once the next block with weights on that destination has sent
its last east beat.

A BIST start is accepted when every destination is idle, that is, its
latest header had ``last`` and all of its payload has been sent. Otherwise it is refused with
type 8'h03 and the stream goes on at once.

BIST sequencer
~~~~~~~~~~~~~~

An accepted start waits until the header slots, the trunk register and both
stations of each trunk are empty and every partition reports ``stat_idle``,
for 16 cycles in a row. ``bist_en`` then rises, and the first operation
follows 4 cycles later. The March C- elements take 2,560 cycles, one
operation a cycle, and the sequencer then waits 16 cycles for the last compare
to come back up the stations before it samples ``stat_fail``. The result
packet (type 8'h02, bit ``8p + 2l + b``) is handed to the status output,
``bist_en`` falls and ``west_in_ready`` rises in the following cycles. From
the BIST start packet at the west port to its answer, an idle design takes
about 2,600 cycles.

Reset
~~~~~

``rst_n`` passes the two-flop synchronizer (bypassed in ``test_mode``) and
then one register for each top unit and one for each partition, which
registers it again. ``west_in_ready``, ``west_st_valid`` and ``east_valid``
are each gated by a copy of the reset register of the unit behind them
(``wdec_reset`` gives the west input and the status output one each, and
each partition keeps one beside its own), so a port is 0 in every cycle in
which its unit's registers sample the reset. The top's logic leaves reset
three cycles after ``rst_n`` rises and ``west_in_ready`` rises one cycle
later.

Partition
---------

==========================  =========================================================
Unit                        Function
==========================  =========================================================
``wdec_part_input``         input register, payload buffer of 8 beats, credit return
``wdec_header``             header register, canonical first codes, block table by parity
``wdec_word_router``        hands payload words to the chunks by the refill rule
``wdec_table_builder``      one table entry a cycle into the shadow macro of every lane
``wdec_lane`` x LANES       two contexts, two table macros, codebook expansion, pair queues
``wdec_packer``             takes a round of pairs a cycle, joins two rounds a beat at C = 4, 128-bit output with skid buffer
``wdec_part_bist``          registers BIST commands, compares read data, sticky fail flags
``wdec_sram``               wrapper of one ``fakeram7_256x32``
``wdec_clock_gate``         wrapper of the kit's clock gate, reset ORed into its enable
==========================  =========================================================

Blocks in flight
~~~~~~~~~~~~~~~~

Block k of a partition has parity ``b = k mod 2``, counted from reset across
sequences. The header unit keeps, for each parity, the block's N, L, the word
count and symbol count of every chunk, the codebook, an offsets-error flag and
a table-ready flag. Macro A of every lane holds the table of parity 0 and
macro B that of parity 1.

The router, every context and the packer each keep a two-bit counter of the
block that they work on or wait for. Block k is finished when every one of
these counters is k+1 or k+2. No unit gets further while block k is held,
because the header of block k+2, which has the same parity, is only taken
after block k is finished. Parity b is then freed. A header token is sent
when the header register is free, the builder is idle and the parity of the
next header is free. A block with no pair can be freed while its table is
still being written, so a new header clears the table-ready flag of its
parity, and only its own build sets it.

``stat_idle`` is registered. It is 1 when no block is held, the input register
and payload buffer are empty, no header is half received, the builder is idle
and the output buffer is empty.

Canonical table
~~~~~~~~~~~~~~~

A table has 256 entries, one for each 8-bit window (the next 8 code bits, bit
7 first). Entry bits:

=========  =================================================================
Bits       Meaning
=========  =================================================================
15:0       symbols 0 to 3, symbol i at bits 4i+3:4i
31:16      cumulative length after symbol i at bits 16+4i+3:16+4i, 0 if not decoded
=========  =================================================================

Symbol 0 is decoded from the window. Symbol i+1 is decoded from the window
shifted left by the cumulative length, with zeros shifted in, and is kept only
if its cumulative length is at most 8. A window whose first bits match no code
has cumulative length 0 for symbol 0. The fields of symbols that are not
decoded are 0.

The builder computes the length counts, the left-aligned first code of each
length and the code of each symbol in three cycles after the header's first
beat leaves the input register. It then computes one entry a cycle through
eight stages, two a symbol: the codes that match the shifted window, then the
shortest of them, since an over-subscribed code can match twice. Entry w is
written through one register station to address w of the shadow macro of
every lane at once. The table is ready at most 272 cycles after the cycle in
which the header's first beat is on ``in_data``. With the block's payload
waiting and its lanes idle, the first east beat of the block leaves 7 cycles
after the table-ready flag is set at ``LANES`` = 4 (the decode latency), and
10 cycles after it for the ``table`` case at ``LANES`` = 2 (Block timing).

Context
~~~~~~~

A lane holds two contexts. Context ``x`` of lane ``l`` decodes chunk
``c = 2l + x``. A context keeps:

* a bit buffer of 48 bits, left-aligned, with its fill count and a pending
  shift. The refill rule keeps a chunk at 47 bits or fewer, and a word only
  arrives while fewer than 16 bits are held;
* ``held``, the code bits that the refill rule counts: words taken times 32
  less the bits of completed pairs;
* the chunk's words and symbols left, from the header unit, with registered
  flags for no word, one word and no symbol left;
* the symbol and bits of a pair in assembly;
* a queue of finished pairs, 5 deep, each with its two symbols and block
  parity;
* the bit counts of finished pairs that ``held`` has not yet taken, 6 deep;
* a standby word with the round 0 grant of the next block, for a grant that
  comes while the context still decodes its block.

Pairs are formed from the chunk's symbols in order, two at a time. When the
block has an odd N, the chunk that holds pair P-1 ends with a pair of one
symbol.

At ``LANES`` = 2 the queue head flows through. While the queue is empty, the
first pair of the assembly is offered to the packer in the assembly cycle,
and a pair taken there is written and read out of the queue in that cycle. The
room check that sets the usable symbols then counts only the packer's pops of
rounds whose pairs were all queued, which keeps the assembly of every context
off the path into that check. The count errs by one entry at most, and only
in a context whose queue holds pairs while another context's queue is empty.

The lane issues one table read a cycle, alternating between its contexts, so
each context closes its loop in two cycles. In the first (issue) cycle the
context applies the shift found in its last decode, inserts a word that
arrives, and its window goes through the lane's address mux (context,
builder, BIST) into the macro of its block parity. A word that arrives in
that cycle is already in the window. In the second (decode) cycle the read
data gives the entry, the usable symbols are taken and the shift by their bits
is registered. A word that arrives in a decode cycle is placed at the fill
point ahead of the shift. The taken symbols are assembled into pairs in the
next cycle, which pushes the pairs into the queue and their bit counts toward
``held``. The read data goes from the macro pins into this logic with no
register, bypass or mux other than the table select.

A symbol is usable when its cumulative length is not 0, the chunk still owes
that symbol, the queues have room for the pairs that it completes, at most two
pairs are completed by the read, and either the chunk owes no word or the
cumulative length is at most the buffer's fill. A window that matches no code
gives one symbol 0 of 8 bits. It is used once 8 bits are present or the chunk
owes no word, and it raises overrun. Reading past the chunk's words also
raises overrun. In a block whose offsets are bad, the offsets flag takes the
place of the block's overrun and length flags, and a bad code is still
flagged. The codebook of the pair's
block expands the pair at the queue head for the packer.

One read a cycle is the lane's issue rate, not a retire rate. A read takes at
most four symbols and at most 8 bits, and a read whose context is waiting for
a word retires no symbol. The bench measures one block of 16,384 weights
whose codes all have one length L, with its table built, its payload waiting
and ``east_ready`` at 1 (``one_length`` in the latency run, runs ps09 and
pd04):

=========================================  =====  =====  =====  =====  =====  =====  =====  =====
L (bits)                                   1      2      3      4      5      6      7      8
=========================================  =====  =====  =====  =====  =====  =====  =====  =====
weights a lane a cycle, ``LANES`` = 4      4.000  4.000  2.001  2.001  1.001  0.963  0.945  0.865
weights a lane a cycle, ``LANES`` = 2      4.000  4.000  2.001  2.001  1.001  0.980  0.970  0.924
=========================================  =====  =====  =====  =====  =====  =====  =====  =====

Codes of 1 to 5 bits retire at least one lookup a lane a cycle. Codes of 6 to
8 bits retire one symbol a read and fall short of one a cycle, since some
reads find their context waiting for a word.

A context leaves its block when its last symbols have been decoded and it owes
no word, and starts the next block in the same cycle if that block's header is
here. With the next block's round 0 already granted it starts from its standby
word, so that its first read is issued in the cycle after its last decode.

Refill handshake
~~~~~~~~~~~~~~~~

The router walks the rounds of a block, r = 0 to R-1 with R = ceil(P/C).
Round 0 gives a word to every chunk that has one, whatever the contexts
report, so the router grants it as soon as the block's header is here. For
r of 1 or more a context reports for round r once its pair of round r-1 is
complete and round r-1 has been granted. The report carries ``need``, which is
``held < 16`` and a word left. When every context has reported for round r,
the router grants round r to all of them in one cycle and sends each context
with ``need`` its word, taken in chunk order from the payload, in the next
cycle. A context may decode ahead from its buffer while it waits for a grant.
Reports, grants and words carry the block counter (two bits), so a context
that has moved on to the next block waits there.

A context that waits for its next pair reports in the cycle after the decode
that completes it. That decode registers the report and the need from the
pair's cumulative length against a bound prepared from ``held``, and the pair
itself is assembled in the next cycle. Round r is therefore granted in the
cycle after the decode that completes pair r-1 in the last context, and its
words reach the contexts in the following cycle. A report that is granted in
the cycle of such a decode counts the granted word at once.

The word of chunk c in round r is known once every chunk before c has
reported for round r. The router offers it from then on, and a context that
has reported with ``need`` takes it in that cycle, ahead of the grant. The
grant then sends that context no word. A round is granted only when the words
present in the first two beats of the payload buffer cover C words or the
block's words left, whichever is fewer, so that the count of the needs is not
on the path of the grant.

Once the last payload beat of a block is at the head of the buffer, or the
block has none left, and the next block's header is here with more than one
round, the router grants round 0 of the next block from that block's first
beat, in a cycle with no grant of the current block. A context that is still
in the current block keeps the grant and its word in its standby register.
The last grant of a block also frees the rest of its last beat, and the router
goes on with round 1 of the next block, or with round 0 if that was not
granted ahead. A block whose L leaves further beats has them dropped, one a
cycle. The router frees at most two beats a cycle.

A context whose pairs are all decoded and which owes no word leaves the block
without waiting for its last grants. A context with no pair in a block leaves
it at once, so a run of short blocks can put a context two blocks ahead of the
router. The router counts a context that is one or two blocks ahead as
reported, with no need.

Payload buffer
~~~~~~~~~~~~~~

The input stage registers every beat and keeps payload beats in a buffer of 8
beats, the credit count with which the top starts each partition. The depth
needed follows from the credit round trip:

============================================================  ======
Step                                                          Cycles
============================================================  ======
beat freed by the router, ``in_credit`` registered             1
two trunk stations up to the dispatcher                        2
credit counted, beat taken from the head register              1
trunk register and two stations down to ``in_``                3
input register, then the buffer entry                          2
round trip                                                     9
============================================================  ======

The lanes take at most one word a cycle (four reads of at most 8 bits), so a
beat lasts at least 8 cycles and the round trip holds 2 beats in flight. The
router reads from the first two beats, since a round can straddle two beats
and the next block's round 0 is read from the second one. That gives 4 beats.
The west stream adds head-of-line waits, since a beat for another partition
can hold it while this partition still has credit. In the workload case with
the top, 4 beats leave a gap of 10 cycles at a block boundary and 5 beats keep
the rate and every boundary, so 5 beats are enough. The depth and the top's
credit count change together, and both stay at 8 until the top's count
follows.

Packer
~~~~~~

Pair p of a block is in round ``r = p div C`` at place ``j = p mod C`` and
comes from chunk ``(j + r) mod C``. The packer takes the C pairs of a round
from the queues of their chunks when all are present and fills places beyond
P with zeros. At C = 8 the round is a beat and is written into a two-entry skid
buffer. At C = 4 beat n holds rounds 2n (bits 63:0) and 2n+1 (bits 127:64).
Round 2n is kept in a half-beat register and the beat is written when round
2n+1 is taken, or alone with zeros in bits 127:64 when the block ends with
round 2n. A beat holds one block only. The queues are refilled once a round
at either C.

A pair that is decoded in cycle t is assembled in t+1 and can leave in a beat
in t+2. At C = 4 the flow-through queue head (Context) lets it leave in t+1.

Block timing
~~~~~~~~~~~~

The cycle of every east beat of a block is fixed by the rules above when the
block leaves the partition no choice:

* the code has four symbols, each of 2 bits;
* N is a multiple of 128 and at most 1,024, so every chunk holds N/128 whole
  words and the payload is at most 8 beats, which the top's 8 credits let pass
  in consecutive cycles;
* the table is built and no other block is held when the first payload beat
  arrives;
* the other partitions are idle, and the payload beats pass the west port in
  consecutive cycles with no other beat between them;
* ``east_ready`` of the partition is held at 1.

Cycle 0 is the cycle in which the first payload beat passes the west port, and
a step of cycle n is registered at its end. The first beat takes 12 cycles:

=====  ==========================================================================
Cycle  Step
=====  ==========================================================================
4      the partition samples the beat on ``in_`` (Trunks)
5      the beat is written into the payload buffer
6      the router grants round 0 from the beat, which holds eight words
7      the words reach the contexts, and one context of each lane issues its read
8      the other context of each lane issues its read, and the first one decodes
9      the other context decodes four symbols, its pairs of rounds 0 and 1
10     the pairs are assembled and queued
11     the packer takes the beat of round 0 into its skid buffer
12     the beat passes the east port
=====  ==========================================================================

A read of four 2-bit codes completes two pairs, the most that one read may
complete, and each context reads every second cycle. Every chunk therefore
completes one pair a cycle, the eight chunks a round a cycle, and the packer
takes a beat a cycle. The context that issues first in its lane completes its
pairs of rounds 2k and 2k+1 in cycle 8 + 2k, the other one in cycle 9 + 2k.
Which context of a lane issues first depends on how many cycles the lane's
clock has run, and the timing is the same either way.

The refill keeps pace with the reads. Round 1 is granted in cycle 10, after
the last decode of a pair of round 0, and round r in cycle 9 + r. When round r
is granted, the first context of each lane already holds its pair of round r.
The other one holds it too for an odd r, and for an even r completes it in the
decode of that same cycle. A report granted in such a decode counts the
granted word at once (Refill handshake), so every context reports for round
r+1 in the next cycle. A chunk spends 4 bits a round, so the refill rule gives
it a word before round 0 and then before round 8m - 3 (m = 1, 2, ...), when it
holds 12 bits. That word reaches the context in cycle 8m + 7, the issue cycle
of the first read that needs it (rounds 8m and 8m+1 of the first context), and
no read waits for a word. The packer takes a pair from every queue in each
cycle, so no queue fills.

Beat b thus has its eight pairs queued by cycle 10 + b, is taken by the packer
in cycle 11 + b and passes the east port in cycle 12 + b. The last beat,
b = N/16 - 1, passes this many cycles after the first payload beat::

    T = N/16 + 11

The ``timing`` case sends a block of N = 1,024 three times to each partition,
so the 64 beats of every block must pass in cycles 12 to 75.

At ``LANES`` = 2 the same rules hold with N a multiple of 64, so that every
chunk holds N/64 whole words. Cycles 4 to 9 are as above, and a round takes
four words of the beat. In cycle 10 the pairs are assembled and the packer
takes round 0 into its half-beat register, with the pairs of the lanes' second
contexts taken through their flow-through heads. In cycle 11 it takes round 1
and writes beat 0, which passes the east port in cycle 12. The packer takes a
round a cycle, so beat b passes in cycle 12 + 2b and the last one in::

    T = N/8 + 10

A beat of two rounds needs two pairs from every context before it leaves. A
chunk whose codes share no read (lengths 5, 4, 5, 4 or 8, 1, 8, 1, or four
8-bit codes) needs four reads for them. As the second context of its lane it
issues them in cycles 8, 10, 12 and 14 and decodes the last in cycle 15. Its
second pair is taken through the flow-through head in cycle 16, and the beat
passes the east port in cycle 17, within the 17 cycles from west to east.
Without the flow-through head the beat would leave in cycle 18. The same
first reads lengthen the decode latency after the table-ready flag.

The decode latency follows from these rules too. Let cycle 0 be the first
cycle in which the table-ready flag reads 1, with the block's payload waiting
and its lanes idle. An idle context that holds the block issues a read in its
first slot, so one context of each lane issues in cycle 0 and the other in
cycle 1. The ``table`` case opens with symbols 0 to 15 in order, and chunk c
takes pairs c and 4 + (c + 3) mod 4 into beat 0 at C = 4:

=====  ====  =======  =================  =====
Chunk  Lane  Context  First four codes   Reads
=====  ====  =======  =================  =====
0      0     0        1, 3, 4, 3 bits    2
1      0     1        4, 5, 8, 8 bits    4
2      1     0        8, 8, 8, 8 bits    4
3      1     1        8, 8, 5, 5 bits    4
=====  ====  =======  =================  =====

No two of the first four codes of chunks 1 to 3 fit in one 8-bit window.
Both contexts of lane 1 need four reads, so the one that issues second reads
in cycles 1, 3, 5 and 7 and decodes its last symbol in cycle 8. Its pair of
round 1 is taken through the flow-through head in cycle 9, when the packer
writes beat 0, and the beat passes the east port in cycle 10. The decode
latency of the ``table`` case is therefore 10 cycles at ``LANES`` = 2. At
``LANES`` = 4 beat 0 is round 0, every chunk needs at most two reads for its
pair, the last decode is in cycle 4 and the beat leaves in cycle 7, the
decode latency of Canonical table.

Block boundaries
^^^^^^^^^^^^^^^^

A lane reads the macro of its block's parity, macro A for parity 0 and B for
parity 1, and its contexts issue in turn, so each context owns every second
cycle of the lane (its slots). The lane clock runs without a break while the
partition holds a block. A context that decodes the last symbols of block k
leaves the block in the next cycle, which is its next slot, and starts block
k+1 there, from its standby word if round 0 of block k+1 was granted ahead.
It issues its first read of block k+1 in that slot whenever the table of
block k+1 is active, whether or not a word has arrived. A context in a block
issues a read in every slot while the block's table is active and the chunk
has symbols left, also when its queue is full or its buffer is short of bits.

With the next table active, a context's first read of block k+1 therefore
comes exactly two cycles after its last read of block k, and no slot is
lost. A decode bubble is measured at the macro pins by this rule. A context
loses a lookup in each of its slots that lies after its last read of block
k's macro and before its first read of block k+1's macro, and at or after
cycle 7 of the pipeline above counted from the west transfer of block
k+1's first payload beat, the earliest cycle in which block k+1's words can
be at the lane. A lane's loss is the sum over its two contexts. The
requirement holds when no lane loses a lookup at a boundary that follows a
block of 300 cycles or more from its first to its last east beat.

The last write of a build is followed by the build's done flag and then by
the table-ready flag, so a read of the new table can come 2 cycles after its
last write at the earliest. The cycles from the last write to the first read
of the next block, less these 2, are the table slack of a boundary, and a
table-ready flag that is later than the slack costs lookups.

A context can also pass a slot without a read for two reasons other than the
table. If the header of block k+1 has not arrived, its payload has not
either, so no slot counts. If the context has decoded its last symbols before
the grant of a word that it is still owed (a word taken ahead of its grant,
or a chunk with more words than its codes fill), it stays in block k until
that grant. No judged boundary has shown this. East back-pressure does not
remove reads, but a context with a full queue takes no symbol from its
reads, so the rule is judged only with ``east_ready`` held at 1.

Memory BIST
-----------

The sequencer in the top runs March C- over the 256 addresses of every macro
at once, with all-zero and all-one words: up (w0); up (r0, w1); up (r1, w0);
down (r0, w1); down (r1, w0); up (r0). That is 10 x 256 = 2,560 operations,
one a cycle. Commands go down both trunks with their stations, and each
partition compares its own read data with the expected value that travels with
the command, so the station delay needs no correction. The result is
collected after the last compare has passed back up the stations.

At ``LANES`` = 2 the same run covers the 32 macros in the same 2,560
operations. The result packet keeps its layout: bit ``8p + 2l + b`` is the
flag of lane l, macro b of partition p, and bits ``8p + 4`` to ``8p + 7`` read
0. The trunks and the sequencer carry only the 16 flags of each trunk.

With its solid backgrounds March C- finds a cell stuck at 0 or at 1, a cell
that cannot rise or cannot fall, and an idempotent coupling fault between the
same bit of two words in either address order. Each such fault sets the fail
flag of its macro alone, and a macro's flag is set by any bit of any word that
reads back other than expected.

Clocks, reset and modes
-----------------------

There is one clock. In ``func`` it runs at 909 ps with ``test_mode`` and
``scan_en`` at 0. ``bist`` is the same clock, timed with the BIST paths. In
``shift`` it runs at 5 ns with ``test_mode`` and ``scan_en`` at 1. The reset
is given in :doc:`interface`.

Clock gates (``wdec_clock_gate``) switch off the registers of idle lanes.
Each lane has one gate, open while its partition holds a block. The macros'
address, data and enables come from the partition's BIST command register
while its copy of ``bist_en``, registered with the commands, is 1. The port
thus reaches no macro pin directly, and the first operation follows
``bist_en`` by more than that cycle. Both sides of the select are timed in
every mode. The fail flags clear in the first cycle of ``bist_en``.
Macros that are not read or written have their chip enable low and draw no
dynamic power. The macros' clock pins are clocked at the mean arrival of the
lane registers (see Budgets).

Budgets
-------

The partition is timed alone against port budgets taken from the top's
floorplan, and flat timing across both levels checks the result. A budget is
the time outside the partition, counted from the mean clock arrival at the
registers, and the partition keeps the rest of the period less the 27 ps of
uncertainty.

=======================================================  =====  ===========  =========
Ports                                                    Dir    ``func``,    ``shift``
                                                                ``bist``
=======================================================  =====  ===========  =========
``rst_n``, ``in_*``, ``bist_*``                          in     400 ps       400 ps
``in_credit``, ``hdr_ready``, ``stat_*``                 out    400 ps       400 ps
``out_valid``, ``out_data``                              out    380 ps       380 ps
``out_ready``                                            in     380 ps       380 ps
``scan_in``, ``scan_en``, ``test_mode``                  in     400 ps       2,300 ps
``scan_out``                                             out    400 ps       2,300 ps
=======================================================  =====  ===========  =========

The west ports face the last station of their trunk, which stands in the top's
west strip beside the middle of its four partitions. Its bus runs at most one
and a half partition pitches (84 um) along the column and 30 um across the
strip. That wire, buffered, and the station's clock-to-output take about
180 ps at SS, and the rest of the 400 ps is left for the skew between the
top's registers and the partitions' until the clock tree is built. The
returns run the same way to the next station up. The east ports add 60 ps for
the top's port buffer and the 4.32 um of the east strip to the top's 320 ps.
In ``shift`` the north edge's 2 ns budget gains 300 ps for the wire from the
north edge along the west strip to the farthest partition.

The paths into and out of the macros must keep 90 ps in ``func``. Placement
and repair aim at that margin directly. Before the clock tree, the macros'
clock pins are taken 90 ps late and paths into them get 180 ps more setup
uncertainty. After it, a pin latency would replace the propagated arrival, so
the repairs of the tree, global route and ECO steps give paths into the
macros 90 ps more setup uncertainty and derate the macros' read by 90 ps. At
placement with ideal clocks the macro to register paths keep 143 ps and the
register to macro paths 143 ps, so the clock tree clocks the macros at the
mean arrival of the lane registers, with no lead.

Floorplan
---------

The macros stand upright (R0 or MY), since a FinFET kit allows no rotation by
90 degrees. In the partition the data flow sets the order from west to east:
the input stage, header, builder, router and BIST interface in a west strip,
then the four lanes at a regular pitch, then the packer beside the ``out_``
pins on the east edge. Each lane's macro A stands at the lane's west side
mirrored (MY), with its pins facing east into the lane's logic, and macro B at
its east side (R0), with its pins facing west. Macro B of one lane and macro A
of the next stand back to back, where neither has pins. All macros are flush
with the core's south edge, and the rows in the short strip above them are
cut. Every port but ``out_*`` is on the west edge, the clock at mid-height,
on M4 and M6.

In the top, the eight partitions stand in one column against the east strip,
partition 0 southmost. The top's logic fills the west strip, where the west
ports sit around mid-height and the trunks run north and south. The east
ports of each partition lie beside it in bit order, and the scan, test and
reset ports on the north edge above the west strip. No row is left in the
channels between partitions.

Power grid
~~~~~~~~~~

The partition has M1 and M2 rails, M5 and M6 straps, and its M6 straps are
its supply pins, which run the partition's full width every 5.4 um for each
rail. Rows stop 2 um short of a macro, where the regular M5 straps may not
reach them, so every row end beside a macro has a VDD and VSS pair of M5
straps of its own, within 1.3 um of the end. The top adds M7, M8 and M9 and
is fed from a bump array on M9.

==========  =============================  =========  ================================================
Layer       Straps                         Pitch      Placement
==========  =============================  =========  ================================================
M7          0.544 um, VDD and VSS pair     5.4 um     one pair on the partitions' centre line
M8          1.6 um                         5.28 um    a tenth of the partition pitch, a VDD strap on
                                                      partition 0's lowest VDD pin
M9          2.0 um, VDD and VSS pair       10.8 um    one pair on the partitions' centre line
bumps       16 um pads                     43.2 um    each rail's own lattice on its M9 straps, VSS
                                                      rows half a pitch above VDD rows
==========  =============================  =========  ================================================

The eight partitions draw 354 of the top's 371 mW (ts08). The drop analysis takes
each partition's current at the centre of its supply pins, so the straps that
carry it up stand on that line. Because the M8 pitch divides the partition
pitch (52.8 um between partitions 0 and 1), every partition sees its M8
straps at the same place over its pins, to within 0.19 um.
The 2% that the top may take of the 3% budget leaves the partition 1%.

Floorplan derivation
~~~~~~~~~~~~~~~~~~~~

The first synthesis of the partition gave 48,743 cells of 6,449.6 um2 and
eight macros of 351.1 um2 (8.36 x 42 um), 9,258.5 um2 in all. At 64%
utilization the core needs 14,466 um2, and that core area is kept.

A first core of 160 rows (43.2 um), just taller than a macro, did not route:
the two macros that stand back to back at each lane boundary block M2 to M4
over the core's whole height, and 764 nets had to cross one such wall on the
678 M6 tracks left there (global route overflow 7,199, ``runs/``). The core
is therefore 184 rows (49.68 um) tall, which leaves 7.7 um of M2 and M4
tracks above the macros, and 291.168 um wide for the same area. With margins
of 1.08 um west and east and 0.54 um north and south the partition's die is
293.328 x 50.760 um.

The logic shares the core's width less the macros' by the area of its units
in a synthesis that kept them apart: a west strip of 126.522 um for the input
stage, header, builder, router and BIST interface, four lanes at a pitch of
about 37 um each holding its two macros, and an east strip of 7.83 um for the
packer.

The frozen RTL synthesizes to 49,002 cells of 6,566.8 um2, so the partition
starts at 64.8% of its core.

The top's die is as wide as the partition, a west strip, an east strip of
4.32 um and margins of 1.08 um, and 1.25 times as tall as it is wide. The
height must hold eight partitions and seven channels. The top routes nothing
through the channels (its logic and trunks are in the west strip, its M7 and
the grid cross the partitions), so the channels are set only wide enough for
the partitions' halos, 2.4 um or less. That gives a die of 340.038 x
424.980 um (144,510 um2), a west strip of 40.230 um and channels of 2.136 um
at a partition pitch of 52.896 um, a multiple of the M4 pitch so that every
partition's M4 pins lie on the top's M4 tracks. The placer puts each
partition on a 0.096 um grid, so the pitch alternates between 52.800 and
52.992 um and the channels between 2.040 and 2.232 um. The top's logic (26,308
cells, about 3,900 um2) fills about a quarter of the west strip.

==========================  ======================  ===========
Outline at RTL freeze       Size (um)               Area (um2)
==========================  ======================  ===========
partition die               293.328 x 50.760        14,889
partition core              291.168 x 49.680        14,465
top die                     340.038 x 424.980       144,510
channel between partitions  2.040 and 2.232
==========================  ======================  ===========

Two-lane derivative
^^^^^^^^^^^^^^^^^^^

The first synthesis of ``wdec_partition_l2`` gave 34,058 cells of
4,749.1 um2 and four macros, 6,125.0 um2 in all, so the core needs
9,570 um2 at 64% utilization. The derivative keeps the four-lane
arrangement: the shared units in a west strip, then macro A of lane 0, the
lane's logic, the back-to-back B and A macros of lanes 0 and 1, lane 1's
logic and its B macro, and the packer in an east strip.

The die's height is the column of eight partitions, so the partition is
made as short as it can be. With two lanes only one wall of back-to-back
macros stands in the core, and 551 nets cross it, which M5 and M6 carry over
the macros. Cores of 184 down to 156 rows were taken through routing
(pl01), and all of them routed with no overflow and no violation and closed
timing in the flow. 156 rows (42.12 um) is the least that holds an upright
macro (42 um), so the macro sets the height. The core is then 227.232 um
wide for the same area. The west strip of 132.786 um and the east strip of
9.882 um keep the four-lane layout's density for the shared units and the
packer, and the two lanes share the rest at a pitch of 42.282 um. With the
four-lane margins (1.08 um west and east, 0.54 um north and south) the
partition's die is 229.392 x 43.200 um.

That wall leaves little to spare. With the port gates the placer centred the
table builder, which writes every macro, on the walls and moved the lanes'
logic west of them, and 653 nets had to cross the wall on 610 tracks (pl02).
The builder is therefore fenced in the west strip between x = 40 and 76 um,
and the lanes' logic takes the space between the fence and the macros.

The top follows the four-lane rules. Eight partitions and seven channels of
at most 2.4 um with 1.08 um margins need 364.56 um, and a die 1.25 times as
tall as it is wide on the row and site grid is then 291.654 x 364.500 um
(106,308 um2). That height leaves channels of 2.160 um at a partition pitch
of 45.360 um, a multiple of the M4 pitch, and a west strip of 55.782 um for
the top's logic (26,204 cells, about 3,800 um2) beside the 4.32 um east strip.

==========================  ======================  ===========
Derivative outline          Size (um)               Area (um2)
==========================  ======================  ===========
partition die               229.392 x 43.200        9,910
partition core              227.232 x 42.120        9,571
top die                     291.654 x 364.500       106,308
channel between partitions  2.160
==========================  ======================  ===========

The derivative's RTL is frozen at commit 88597c0, whose first synthesis the
outline is derived from, and the outline above was set at commit 81bfd64.
The four-lane outline and RTL freeze are unchanged.

Size
~~~~

The first synthesis counted 48,743 cells a partition at ``LANES`` = 4 and
25,348 at the top, about 415,000 in all against a planned 320,000. The four
lanes hold about 43% of the partition's cell area (2,796 of 6,450 um2), and
the input buffer, header, builder, router and packer do not shrink with fewer
lanes, so ``LANES`` = 3 would give about 43,500 cells a partition (about
374,000 in all) but only 48 macros.
``LANES`` stays at 4, which keeps the 64 macros of the requirement, the
chunk count of eight that the packer and the result packet assume, and the
floorplan above. The cell counts are estimates and no logic was added or cut
to reach them.

The derivative was planned at about 25,000 cells a partition in the
requirements and about 38,000 when the four-lane count was scaled by its
lanes. The first synthesis of ``wdec_partition_l2`` counted 34,062 cells,
four of them macros, of 6,125.0 um2 with the macros (4,749.1 um2 without),
and 5,922 registers. The top ``auklet_wdec_l2``, synthesized with its
partitions as black boxes, counted 26,204 cells of 3,817.3 um2. The planned
size of the derivative is corrected to these figures, about 298,700 cells in
all. The partition has about 70% of the four-lane one's cells and 65% of its
area with the macros, since the input buffer, header, builder and router do
not shrink with the lanes.

RTL freeze
~~~~~~~~~~

The RTL is frozen at the commit that this section is part of. The outline
above is derived from it. Later RTL changes need a report, a review finding
or a failing test as their reason.

Reference model
---------------

The reference model (``model/wdec_model.py``, Python 3.11 with the standard
library only) gives the expected east beats of every partition and the
expected status beats from the west stream alone. It contains the code
builder (package-merge, lengths limited to 8 bits), the writers of headers,
configuration packets and payload, and a decoder that reads every symbol from
the table entry of the chunk's next 8 bits, with bits past the chunk's last
word read as 0. The test cases in ``tests/cases`` are written from it by
``model/gen_cases.py``, and ``model/test_model.py`` checks it (see
``model/README.rst``).

The decoder follows :doc:`interface`, with these rules where the interface
leaves a choice. The RTL must follow them too.

============================  ==================================================================
Case                          Rule
============================  ==================================================================
window with no code           the weight is ``codebook[0]`` (the entry's symbol field is 0), 8 bits are consumed and overrun is flagged
over-subscribed code          first codes are computed in 12 bits without overflow, and a code whose value does not fit its length is never matched
refill test                   made by every chunk before every round, whether or not the chunk has a pair in that round
``need`` for round r          counts only the bits of the pairs of rounds 0 to r-1, also when the context has decoded further ahead
overrun                       a code that ends past 32 times the chunk's word count, or a window with no code
length                        the chunks have taken fewer than L words when the block ends
offsets error                 the offsets flag takes the place of the block's overrun and length flags (the decode from zero bits and the dropped payload raise neither), and a bad code is still flagged
============================  ==================================================================

Pair queue depth
~~~~~~~~~~~~~~~~

The depth Q of each context's pair queue is set with ``model/perf.py``, a
cycle-approximate model of one partition. Each of the four lanes issues one
table read a cycle for its two contexts in turn and takes up to four symbols
a read under the usable-symbol rule of the Context section. The router grants
one round at a time when every context has reported, as in the Refill
handshake section. A context holds Q finished pairs plus the pair in
assembly, and the packer takes one beat when all eight of its pairs are
present. Tables are taken as built and the east output is never held. A word
granted in cycle t can be used by the read in cycle t+1+d, where d counts
router or buffer stages beyond the first, so with d = 0 a context that
completes its pair in one read uses the granted word in its very next read.

The rate is measured on four blocks of 4,096 weights back to back. The
figures are weights a lane a cycle, with d = 0 unless noted.

=================================  ===========  ===========  ===========  ===========  ===========  ==============
Blocks                             bits/weight  Q = 2        Q = 3        Q = 4        Q = 8        Q = 4, d = 1
=================================  ===========  ===========  ===========  ===========  ===========  ==============
Laplacian, three seeds             2.00-2.03    2.19-2.26    2.56-2.64    2.73-2.78    2.77-2.81    2.61-2.66
channel-structured, three seeds    2.02-2.04    2.08-2.14    2.46-2.53    2.64-2.69    2.71-2.75    2.52-2.56
``workload`` case, partitions 0-7  2.00-2.04    2.15-2.21    2.53-2.58    2.68-2.76    2.71-2.81    2.54-2.64
1-bit and 8-bit codes, 6 to 1      2.03         1.61         1.83         1.91         1.95         1.82
=================================  ===========  ===========  ===========  ===========  ===========  ==============

Q = 4 pairs a context is the smallest depth that gives at least 2.5 on every
workload block, at d = 0 and at d = 1. Deeper queues add less than 0.05,
because lockstep grants let a context run ahead of the slowest one only by the
bits in its own buffer. The refill loop matters more than the depth: with
d = 2 the Laplacian and channel-structured blocks fall to 2.27-2.40 at any
depth, so report, grant and word must reach the buffer within the next read
of the context, or one cycle later at most.

The RTL behaves as d = 1 with the early report, and as d = 0 for a word that
a context takes ahead of its grant. Its queue entry leaves a cycle later than
the model's, which one more entry makes up for. The partition's own testbench
gives these rates on the ``workload`` case:

========================  ===========  ===========  ===========
Partition RTL             Q = 4        Q = 5        Q = 6
========================  ===========  ===========  ===========
partitions 0-7            2.55-2.64    2.60-2.72    2.60-2.73
lowest (partition 2)      2.55         2.60         2.60
========================  ===========  ===========  ===========

The queue is 5 deep, the smallest depth that reaches 2.6 on the lowest
partition; a sixth entry adds about 0.01 there. With the top, the testbench measures 2.60 on the
workload, and the largest gap at a block boundary is 2 cycles against 4 to 6
inside the blocks.

The throughput target applies to every block of at most 2 bits a weight.
The RTL falls under it in the families of block below, each measured over a
scan of its parameter by ``make rate-scan`` (``PRODUCT=l2`` at two lanes).
Every point of the scan is 40 draws, and a draw is four blocks of 4,096
weights on one partition alone, the first table built before its payload,
the payload waiting and ``east_ready`` at 1, with the symbols in random
order. The mixed blocks have symbol 0 on a 1-bit code and the other fifteen
symbols on L-bit codes. Their parameter is the number of weights on the
L-bit codes, from 1% of the block in steps of 0.5% up to 4096 // (L - 1),
where the block reaches 2 bits a weight. The peaked blocks have a Laplacian
core at symbol 8 and a share of the weights (the spread) drawn evenly over
all 16 symbols, and each block has its own code of 1.95 to 2.0 bits a
weight. The spread runs from 0 to 26% in steps of 0.25%, close to the
largest spread that such a code allows.

A family's range runs from just above the last point ahead of its first
miss at which all 40 draws reach 2.5, to the last point at which a draw
falls under it. The family's lowest
point gets 200 further draws, and these lowered the lowest draw by up to
0.017. The floor is therefore the lowest draw in the range less 0.02,
rounded down to a multiple of 0.05. ``tests/cases/rate_scan.json`` holds the
ranges and floors, and ``scripts/rate_scan.py`` fails when a scan gives
others. The figures come from run rs01.

.. list-table::
   :header-rows: 1
   :widths: 24 26 26 24

   * - Blocks (parameter)
     - ``LANES`` = 4
     - ``LANES`` = 2
     - cause
   * - 1-bit and 5-bit codes (weights on the 5-bit codes)
     - over 963 (23.5%, 1.94 bits a weight) up to 1,024, floor 2.40
     - meets, at least 2.65
     - the refill loop
   * - 1-bit and 6-bit codes
     - over 799 (19.5%, 1.98 bits) up to 819, floor 2.45
     - meets, at least 2.65
     - the refill loop
   * - 1-bit and 7-bit codes
     - over 471 (11.5%, 1.69 bits) up to 682, floor 2.20
     - over 614 (15.0%, 1.90 bits) up to 682, floor 2.35
     - the lookup, and at four lanes also the refill loop
   * - 1-bit and 8-bit codes
     - over 246 (6.0%, 1.42 bits) up to 585, floor 1.80
     - over 328 (8.0%, 1.56 bits) up to 585, floor 2.00
     - the lookup
   * - peaked (spread)
     - over 4.25% up to 26%, floor 2.35
     - meets, at least 2.55
     - the refill loop

Every point of the scan outside these ranges reaches 2.5 in all of its
draws, and so do some inside them (at four lanes, every peaked point from
10.0 to 14.0%). A read takes at most 8 bits, so a 7-bit code shares its read
with one 1-bit code at most and an 8-bit code with none, and the reads then
pool fewer symbols than the lanes need. On the other kinds the model reaches
2.5 with d = 0 and falls under it with d = 1 at four lanes, so the refill
loop is the cause. The causes come from ``model/perf.py --rates`` on the
blocks of the ``rates`` case (:doc:`verification`, Rates of codes at risk).
The Laplacian and channel-structured workloads meet the target at both lane
counts (the bench's ``workload`` run gives 2.599 at four lanes, and 2.883
and 2.846 at two), and other kinds of block were not measured.

