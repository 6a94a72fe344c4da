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

=========  =====  ==============================================================
Name       Value  Meaning
=========  =====  ==============================================================
``LANES``  4      lanes per partition (2 to 6); set once in ``wdec_partition``
C          8      chunks per block, ``2 * LANES``
=========  =====  ==============================================================

Top level
---------

============================  ===================================================
Unit                          Function
============================  ===================================================
``wdec_west_in``              input register and skid buffer; ``west_in_ready`` from a register
``wdec_dispatch``             framing per destination, channel check, header slots, credits, header release on tokens
``wdec_bus_station``          pipeline register on a trunk (payload, headers, BIST commands, credits, tokens, status)
``wdec_config``               configuration decoder, status answers
``wdec_status``               status stream register and skid buffer on ``west_st``
``wdec_bist_seq``             March C- sequencer for all macros at once, result collection
``wdec_reset``                reset synchronizer (``wdec_sync``) and registered reset fan-out
============================  ===================================================

The dispatcher follows each destination's packet order with a small state
machine (idle, one header pending, payload of the older block). It holds each
partition's next header in a slot of two beats. A partition's ``hdr_ready``
token releases exactly one header. Payload beats of earlier blocks pass the
held header. A header whose slot is empty and whose partition has a token
waiting goes straight through. A released header takes its trunk for two
cycles, and the west input waits for those cycles.

Payload goes out on two trunks, south for partitions 0 to 3 and north for 4
to 7, each with two stations between the dispatcher and the partitions. Each
partition has 8 credits, returned one for each beat that it takes out of its
input buffer, over the same stations.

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
``wdec_packer``             takes pairs in chunk order, 128-bit output with skid buffer
``wdec_part_bist``          registers BIST commands, compares read data, sticky fail flags
``wdec_sram``               wrapper of one ``fakeram7_256x32``
``wdec_clock_gate``         wrapper of the kit's clock gate, reset ORed into its enable
==========================  =========================================================

Blocks in flight
~~~~~~~~~~~~~~~~

Block k of a partition has parity ``b = k mod 2``, counted from reset across
sequences. The header unit keeps, for each parity, the block's N, L, the word
count of every chunk, the codebook and a table-ready flag. Macro A of every
lane holds the table of parity 0 and macro B that of parity 1. Parity b is
freed when the router and every context have finished its block. A header
token is sent when the header register is free, the builder is idle and the
parity of the next header is free.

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
has cumulative length 0 for symbol 0. The builder computes the length counts,
first codes and sorted symbol list in three cycles after the header arrives,
then one entry a cycle through a four-stage pipeline (one symbol a stage), and
writes entry w to address w of the shadow macro of every lane at once.

Context
~~~~~~~

A lane holds two contexts. Context ``x`` of lane ``l`` decodes chunk
``c = 2l + x``. A context keeps:

* a bit buffer of 64 bits, left-aligned, with its fill count;
* ``held``, the code bits that the refill rule counts: words taken times 32
  less the bits of completed pairs;
* the chunk's words left, the round counter r, the pair index of its pair in
  round r (``rC + ((c - r) mod C)``) and P of its block;
* the symbols and bits of a pair in assembly;
* a queue of finished pairs (two INT8 weights each).

The lane issues one table read a cycle, alternating between its contexts, so
each context closes its loop in two cycles. In the first cycle the window
register goes through the lane's address mux (context, builder, BIST) into the
macro of the context's block parity. In the second the read data gives the
entry, the usable symbols are taken, the buffer shifts by their bits and the
next window is registered. A symbol is usable when its cumulative length is
not 0, the chunk still owes that symbol, the pair queue has room, and either
the chunk has no word left or the cumulative length is at most the buffer's
fill. The read data goes from the macro pins into this logic with no register,
bypass or mux other than the table select.

Refill handshake
~~~~~~~~~~~~~~~~

The router walks the rounds of a block, r = 0 to R-1 with R = ceil(P/C). A
context reports for round r once its pair of round r-1 is complete (at once
for r = 0) and round r-1 has been granted. The report carries ``need``, which
is ``held < 16`` and a word left. When every context has reported for round
r, the router grants round r to all of them in one cycle and gives each
context with ``need`` its word, taken in chunk order from the payload. A
context may decode ahead from its buffer while it waits for a grant. After the
grant of round R-1 the router drops the block's remaining words, up to L, and
moves to the next block. Reports, grants and words carry the context's block
counter (two bits), so a context that has moved on to the next block waits
there.

Packer
~~~~~~

Pair p of a block is in round ``r = p div C`` at place ``j = p mod C`` and
comes from chunk ``(j + r) mod C``. The packer takes the eight pairs of a beat
from the queues of their chunks when all are present, fills places beyond P
with zeros and writes the beat into a two-entry skid buffer. A beat holds one
block only.

Memory BIST
-----------

The sequencer in the top runs March C- over the 256 addresses of every macro
at once, with all-zero and all-one words: up (w0); up (r0, w1); up (r1, w0);
down (r0, w1); down (r1, w0); up (r0). That is 10 x 256 = 2,560 operations,
one a cycle. Commands go down both trunks with their stations, and each
partition compares its own read data with the expected value that travels with
the command, so the station delay needs no correction. The result is
collected after the last compare has passed back up the stations.

Clocks, reset and modes
-----------------------

There is one clock. In ``func`` it runs at 909 ps with ``test_mode`` and
``scan_en`` at 0. ``bist`` is the same clock, timed with the BIST paths. In
``shift`` it runs at 5 ns with ``test_mode`` and ``scan_en`` at 1. The reset
is given in :doc:`interface`.

Clock gates (``wdec_clock_gate``) switch off the registers of an idle lane.
Macros that are not read or written have their chip enable low and draw no
dynamic power. The macros' clock pins are clocked about 40 ps ahead of the
lane registers (see Budgets).

Floorplan
---------

The outline is derived from the first synthesis in the Floorplan derivation
section below. The macros stand upright (R0 or MY), since a FinFET kit allows
no rotation by 90 degrees.
