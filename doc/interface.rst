Auklet-WDEC interface
=====================

This chapter states what is seen at the ports of ``auklet_wdec`` and of the
partition ``wdec_partition`` (``LANES`` = 4), and of the two-lane derivative
``auklet_wdec_l2`` and ``wdec_partition_l2``, whose ports have the same names
and widths but for ``stat_fail``. It is the reference for the testbench and the
reference model (``model/``). Bit 0 is the least significant bit of every
field. All ports are synchronous to ``clk`` and sampled on its rising edge.
A valid/ready transfer happens in a cycle where both are 1.

Top-level ports
---------------

=================  ====  =====  ==========================================
Port               Dir   Width  Function
=================  ====  =====  ==========================================
``clk``            in    1      core clock, 909 ps
``rst_n``          in    1      reset, active low, asynchronous assertion
``test_mode``      in    1      1 in scan and at the tester, else 0
``scan_en``        in    1      scan shift enable
``scan_in``        in    48     scan chain inputs
``scan_out``       out   48     scan chain outputs
``west_in_valid``  in    1      input beat valid
``west_in_ready``  out   1      input beat accepted
``west_in_dest``   in    3      partition that the beat belongs to
``west_in_data``   in    256    input beat
``west_st_valid``  out   1      status beat valid
``west_st_ready``  in    1      status beat accepted
``west_st_data``   out   64     status beat
``east_valid``     out   8      output beat valid, bit p for partition p
``east_ready``     in    8      output beat accepted, bit p for partition p
``east_data``      out   1024   output beats, partition p at bits 128p+127:128p
=================  ====  =====  ==========================================

``west_in_ready`` is driven from a register, gated by reset (see Reset).
``west_in_data`` and ``west_in_dest`` are ignored while ``west_in_valid`` is
0, and ``west_in_valid`` may fall before its beat is taken. Once
``east_valid[p]`` or ``west_st_valid`` is 1 it stays 1, with its data
unchanged, until the beat is accepted or a reset closes the port.

Input stream
------------

The input stream is one ordered stream in which the beats of the eight
destinations interleave freely. On each destination the packets follow one
order::

    header(0) header(1) payload(0) header(2) payload(1) header(3) payload(2) ...

Every block's header comes one block ahead of its data. A new sequence (a new
layer) continues the same order, so its first header stands where the next
header would. A header with the ``last`` flag set is not followed by another
header: the payload of that block follows the previous payload directly, and
the destination is then idle. A header with ``last`` may also be the first
header after idle, in which case its payload follows directly.

A configuration packet is one beat and may stand wherever a header may. The
header positions of a destination are:

* while the destination is idle;
* after header(k) without ``last`` once payload(k-1) has been sent (at once
  when header(k) is the first after idle), that is, the position of
  header(k+1) ahead of payload(k).

Headers and configuration packets carry a kind field in their first beat.
Payload beats carry none; their count is ``ceil(L/8)`` for a payload of
``L`` words, as the block's header gives it.

Header
~~~~~~

A header is two beats.

==============  ==========  ======================================================================
Beat, bits      Field       Meaning
==============  ==========  ======================================================================
0, 255:252      kind        4'h1
0, 248          last        no header follows this one (see above)
0, 251:249      flags       reserved, 0
0, 247:232      channel     output channel; ``channel % 8`` must equal the destination
0, 231:216      N           weight count, 0 to 65535
0, 215:200      L           payload length in 32-bit words
0, 199:136      lengths     code length of symbol s at bits 136+4s+3:136+4s; 0 is unused, 1 to 8
0, 135:8        codebook    INT8 weight of symbol s at bits 8+8s+7:8+8s
0, 7:0          reserved    0
1, 16c+15:16c   offset c    first word of chunk c in the chunk image, c = 0 to C-1
1, rest         reserved    0
==============  ==========  ======================================================================

Chunk c is ``offset[c+1] - offset[c]`` words long and the last chunk
``L - offset[C-1]`` words. ``offset[0]`` must be 0. With ``LANES`` = 4 there
are C = 8 chunks and eight offsets. With ``LANES`` = 2 there are C = 4 chunks,
the second beat carries offsets 0 to 3 in bits 63:0, and its other bits are
reserved.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

=========  =======  ==============================================
Bits       Field    Meaning
=========  =======  ==============================================
255:252    kind     4'h2
251:248    flags    0
247:240    opcode   8'h00 echo, 8'h01 read status, 8'h02 BIST start
239:232    tag      returned in the answer
231:0      unused
=========  =======  ==============================================

Every configuration packet is answered by exactly one status packet, in the
order in which the configuration packets were accepted.

Coding
------

Code lengths give a canonical prefix code on the 16-symbol alphabet. Symbols
are sorted by (length, symbol number); the first symbol gets the code of all
zeros of its length, and each next code is the previous one plus 1, shifted
left by the difference in length. Codes are sent most significant bit first.

Weights are taken in pairs: pair ``p`` holds weights 2p and 2p+1, and
``P = ceil(N/2)`` pairs make the block. For an odd N the last pair has one
weight and one code. A block is cut into C chunks, and pairs are dealt to
chunks in rounds of C: pair ``p = rC + j`` belongs to round ``r`` and to chunk
``(j + r) mod C``. At C = 8 a pattern that repeats every 16 weights is thus
spread over every chunk. At C = 4 each position of such a pattern reaches two
chunks only, since the rounds of a 16-weight period advance the chunk by two. A chunk holds the codes of its pairs in order. Its length is its
coded bits rounded up to whole words, each word is read from bit 31 down, and
bits beyond its last code are 0.

Payload order (refill rule)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The payload carries the chunks' words in the order in which the decoder takes
them, by a fixed rule that the encoder applies too. Each chunk starts with an
empty bit buffer. Before round r is decoded, every chunk c, in order of c,
takes its next word if its buffer holds fewer than 16 bits of code and it has
a word left. Decoding round r then removes each chunk's pair from its buffer.

A pair needs at most 16 bits, so a buffer never runs dry inside a round, and
holds at most 47 bits. A chunk that has finished its pairs has no word left.
The payload order depends only on the coded data. The last payload beat is
padded with zero words: word w of a beat is at bits 32w+31:32w.

Output stream
-------------

Each partition writes its blocks on its own 128-bit output, in the order in
which their headers arrived. A block gives ``ceil(N/16)`` beats, and a beat
holds eight pairs in pair order: weight i of the beat at bits 8i+7:8i. Weights
beyond N in the last beat are 0, and a block of N = 0 gives no beat. A beat
never holds weights of two blocks. Weights are the codebook's INT8 values of
the decoded symbols.

The output has no block marker. The receiving MAC column counts N weights a
block.

Status stream
-------------

A status packet is two beats on ``west_st``.

==========  ============================================================
Beat, bits  Meaning
==========  ============================================================
0, 63:56    type
0, 55:48    tag of the configuration packet answered
0, 47:0     0
1, 63:0     data, by type
==========  ============================================================

======  ===================  ===============================================
type    answer to            data
======  ===================  ===============================================
8'h00   echo                 bits 63:0 of the configuration packet
8'h01   read status          error flags (below), cleared by this read
8'h02   BIST start, run      fail flag of each macro: bit 8p + 2l + b
8'h03   BIST start, refused  0
8'h0F   unknown opcode       bits 63:0 of the configuration packet
======  ===================  ===============================================

In the BIST result, ``p`` is the partition, ``l`` the lane and ``b`` the
table macro (0 for A, 1 for B). A 1 is a failing macro. With ``LANES`` = 2 the
32 macros keep the same bits (l is 0 or 1), and bits ``8p + 4`` to ``8p + 7``
of every partition read 0.

Error flags (read status)
~~~~~~~~~~~~~~~~~~~~~~~~~

========  =============  ===============================================
Bits      Flag           Set by
========  =============  ===============================================
4p+0      code           partition p: over-subscribed or empty code, or a length over 8
4p+1      offsets        partition p: an offset below the one before it, ``offset[0]`` not 0 or past L
4p+2      overrun        partition p: a chunk read past its words, or a window with no code
4p+3      length         partition p: payload words left over at the end of a block
32        channel        a header whose channel modulo 8 is not its destination
33        kind           a beat with an unknown kind at a header position
63:34     reserved, 0
========  =============  ===============================================

Errors and their outcome
------------------------

Every error leaves the stream framed, so the next block is decoded normally.
No error stops a port.

=========================================  =====================================================
Case                                       Outcome
=========================================  =====================================================
channel modulo 8 differs from destination  the block goes to the destination; flag channel
unknown kind at a header position          the beat is dropped; flag kind
length of 9 to 15                          taken as 0 (unused); flag code
Kraft sum over 1 (over-subscribed)         table as built by the canonical rule; flag code
all lengths 0 (empty code)                 every window has no code; flag code
window with no code (incomplete code)      one weight of symbol 0, 8 bits consumed; flag overrun
an offset below the one before it,         every chunk is taken as 0 words and the payload is
offset[0] not 0, or last offset past L     dropped; weights are decoded from zero bits; flag offsets
chunk reads past its words                 bits read as 0; flag overrun
chunk of 0 words                           legal if it has no pair; otherwise as above
payload words left at the end of a block   dropped; flag length
N = 0                                      no output; payload dropped (flag length if L > 0)
N = 1                                      one beat, weight 0 decoded, weights 1 to 15 zero
N = 2                                      one beat, one pair from chunk 0
=========================================  =====================================================

The over-subscribed and empty codes are flagged at the header. The block is
still decoded, so its output is garbage but its beat count is exact.

Where requests meet
-------------------

* Header slot full. The top holds one header a partition. A header for a
  partition whose slot is still full stops ``west_in_ready`` until the slot
  frees. Payload beats of earlier blocks are never held behind a header.
* Head-of-line. The input is one ordered stream, so a beat for a partition
  that cannot take it (no credit, full slot) stops the whole input.
* Configuration packet during traffic. It is taken in stream order and answered
  when the status output is free; beats behind it wait only if an answer is
  still pending. Answers keep the order of their packets.
* BIST start. The run is accepted only if every destination is idle, that is,
  its latest header had ``last``, and all of its payload has been sent. It is
  otherwise refused with status type 8'h03, and the stream goes on. An accepted BIST
  start drops ``west_in_ready`` in the next cycle. The run begins when every
  header slot and trunk station is empty and every partition has finished its
  blocks, runs March C- on all macros at once, sends the result packet and
  raises ``west_in_ready`` again. Every table is invalid after the run, and the
  next block needs its header again, as after reset. The error flags are
  kept.
* East back-pressure. A partition whose output is held stops decoding when its
  queues are full. Its input then stops taking payload, its credits run out
  and the input stream stops at the next beat for it (head-of-line). Headers
  already taken are kept.

Reset
-----

``rst_n`` is asserted asynchronously and synchronized to ``clk``. Every
register uses a synchronous reset. Count the rising edges of ``clk`` after
``rst_n`` falls as 1, 2, 3 and so on. The top's units sample the reset from
edge 4 and the partitions from edge 5 (edges 2 and 3 in ``test_mode``, where
the synchronizer is bypassed). Each port is 0 at every edge at which the logic
behind it samples the reset, so no transfer completes there:

=================  ====================  =====================
Port               0 from edge, func     0 from edge, test mode
=================  ====================  =====================
``west_in_ready``  4                     2
``west_st_valid``  4                     2
``east_valid``     5                     3
=================  ====================  =====================

Counted from the edges after ``rst_n`` rises, the top's units sample the
reset for the last time at edge 3 and the partitions at edge 4 (edges 1 and 2
in ``test_mode``), and the ports stay 0 up to those edges. A beat taken
before the reset reached its logic is lost, and a status packet whose first
beat was taken before then may lose its second beat, so a receiver must drop
what it holds of an unfinished packet when it is reset.

=================================================  =======
Item                                               cycles
=================================================  =======
reset synchronizer                                 2
registered fan-out to the partitions               2
clock gate opening (reset ORed into its enable)    1
deepest pipeline cleared (one reset cycle clears)  1
minimum ``rst_n`` low time                         8
``west_in_ready`` high after ``rst_n`` rises       at most 8
=================================================  =======

After reset no table is valid, every error flag is 0 and every partition
sends a header token. In ``test_mode`` the synchronizer is bypassed and every
clock gate is on.

Partition ports
---------------

The partition is hardened once and placed eight times. Its ports, on its west
edge unless noted:

=================  ====  ========  ==================================================
Port               Dir   Width     Function
=================  ====  ========  ==================================================
``clk``            in    1         clock
``rst_n``          in    1         registered, synchronous reset
``test_mode``      in    1         test mode
``scan_en``        in    1         scan shift enable
``scan_in``        in    5         scan chain inputs
``scan_out``       out   5         scan chain outputs
``in_valid``       in    1         beat valid, no back-pressure
``in_header``      in    1         beat is a header beat (two a header)
``in_data``        in    256       beat
``in_credit``      out   1         one pulse for each payload beat taken from the input buffer
``hdr_ready``      out   1         header token, one pulse
``out_valid``      out   1         output beat valid (east edge)
``out_ready``      in    1         output beat accepted (east edge)
``out_data``       out   128       output beat (east edge)
``bist_en``        in    1         BIST run; the builder is held and the macros are BIST's
``bist_valid``     in    1         a BIST operation this cycle
``bist_write``     in    1         write (1) or read (0)
``bist_addr``      in    8         address
``bist_data``      in    1         write pattern, replicated over 32 bits
``bist_compare``   in    1         compare this read
``bist_expect``    in    1         expected pattern, replicated over 32 bits
``stat_fail``      out   2*LANES   sticky fail flag of each macro, bit 2l + b
``stat_idle``      out   1         no block in flight, input buffer empty
``stat_error``     out   4         error events, one-cycle pulses: code, offsets, overrun, length
=================  ====  ========  ==================================================

The partition's input buffer holds 8 payload beats, and the top starts each
partition with 8 credits. A header goes to the partition only after a
``hdr_ready`` token, one header for each token, so the header beats need no
credit. The partition sends a token when its header register is free, its
table builder is idle and the table that the next header will build is no
longer read by any lane; it sends no second token before that header has
arrived.

A BIST operation issued in cycle t reaches the macros in cycle t+1 (the
partition registers it) and its read data is compared in cycle t+2. The fail
flags are cleared when ``bist_en`` rises.
