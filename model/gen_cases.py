import argparse
import dataclasses
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import wdec_model as wm

ROOT = Path(__file__).resolve().parent.parent
TARGET_BITS = 2.0


def case_root():
    if wm.LANES == 4:
        return ROOT / "tests" / "cases"
    return ROOT / "tests" / f"cases_l{wm.LANES}"


def generator():
    if wm.LANES == 4:
        return "model/gen_cases.py"
    return f"model/gen_cases.py --lanes {wm.LANES}"


def spoken(numbers):
    words = [str(n) for n in numbers]
    if len(words) < 2:
        return "".join(words)
    return ", ".join(words[:-1]) + " and " + words[-1]


# weight distributions

def symbol_of(value):
    return value & 0xF


def value_of(symbol):
    return symbol - 16 if symbol >= 8 else symbol


def laplace_pmf(scale):
    weights = [0.0] * 16
    for value in range(-8, 8):
        weights[symbol_of(value)] = math.exp(-abs(value) / scale)
    total = sum(weights)
    return [w / total for w in weights]


def spiky_pmf():
    # input channels that are mostly pruned
    base = laplace_pmf(1.0)
    return [0.8 * (s == 0) + 0.2 * p for s, p in enumerate(base)]


def mixed(first, second):
    return [(a + b) / 2 for a, b in zip(first, second)]


def huffman_bits(pmf):
    lengths = wm.code_lengths([max(1, round(p * 1e6)) if p > 0 else 0 for p in pmf])
    return sum(p * n for p, n in zip(pmf, lengths))


def tune_scale(make_pmf, target=TARGET_BITS):
    low, high = 0.05, 8.0
    for _ in range(50):
        middle = (low + high) / 2
        if huffman_bits(make_pmf(middle)) < target:
            low = middle
        else:
            high = middle
    return (low + high) / 2


LAPLACE_SCALE = tune_scale(laplace_pmf)
CHANNEL_SCALE = tune_scale(lambda scale: mixed(spiky_pmf(), laplace_pmf(scale)))


def laplacian_symbols(rng, count, scale=LAPLACE_SCALE):
    pmf = laplace_pmf(scale)
    return rng.choices(range(16), weights=pmf, k=count)


def channel_symbols(rng, count, scale=CHANNEL_SCALE, period=16):
    # weights laid out by input channel, half of every period mostly zero
    spiky = spiky_pmf()
    dense = laplace_pmf(scale)
    symbols = []
    for index in range(count):
        pmf = spiky if index % period < period // 2 else dense
        symbols.append(rng.choices(range(16), weights=pmf)[0])
    return symbols


def make_codebook(rng):
    scale = rng.randint(3, 15)
    return [max(-128, min(127, value_of(s) * scale)) & 0xFF for s in range(16)]


def frequencies(symbols):
    counts = [0] * 16
    for s in symbols:
        counts[s] += 1
    return counts


def make_block(rng, symbols, channel, lengths=None):
    if lengths is None:
        lengths = wm.code_lengths(frequencies(symbols))
    if not any(lengths):
        # an empty block still sends a legal code
        lengths[0] = 1
    return wm.encode_block(symbols, lengths, make_codebook(rng), channel)


def coded_bits(block):
    return 32 * block.words / max(1, block.weights)


# blocks built from chunk contents

def chunk_pair_bits(lengths, chunk_words, weights):
    table = wm.build_table(lengths)
    pairs = wm.chunk_pairs(weights)
    result = []
    for c in range(wm.CHUNKS):
        reader = wm.ChunkReader(len(chunk_words[c]))
        reader.words = list(chunk_words[c])
        bits = []
        for pair in pairs[c]:
            start = reader.position
            for index in (2 * pair, 2 * pair + 1):
                if index < weights:
                    used = table[reader.window()] >> 16 & 0xF
                    reader.position += used or 8
            bits.append(reader.position - start)
        result.append(bits)
    return result


def chunk_contents(symbols, lengths, raw=None):
    # raw maps a weight index to (value, bits) written instead of its code
    raw = raw or {}
    codes = wm.canonical_codes(lengths)
    pairs = wm.chunk_pairs(len(symbols))
    contents = []
    for c in range(wm.CHUNKS):
        value = 0
        bits = 0
        for pair in pairs[c]:
            for index in (2 * pair, 2 * pair + 1):
                if index < len(symbols):
                    code, n = raw.get(index) or codes[symbols[index]]
                    value = value << n | code
                    bits += n
        contents.append(wm.bits_to_words(value, bits))
    return contents


def custom_block(rng, symbols, lengths, channel, chunk_words, note):
    bits = chunk_pair_bits(lengths, chunk_words, len(symbols))
    block = wm.assemble_block(chunk_words, bits, symbols, lengths, make_codebook(rng), channel)
    block.note = note
    return block


# case writer

def check_blocks(decoder, good):
    for dest, blocks in good.items():
        decoded = [weights for _, weights in decoder.blocks[dest]]
        expected = [[block.codebook[s] for s in block.symbols] for block in blocks if not block.note]
        decoded_good = [w for (w, block) in zip(decoded, blocks) if not block.note]
        if decoded_good != expected:
            raise SystemExit(f"model round trip failed on destination {dest}")


def write_case(name, items, description, good, info=(), root=None, source=None):
    decoder, lines = wm.run_stream(items)
    if not decoder.all_idle():
        raise SystemExit(f"{name}: stream ends inside a packet")
    check_blocks(decoder, good)

    folder = (root or case_root()) / name
    folder.mkdir(parents=True, exist_ok=True)
    source = source or generator()
    generated = "// generated by " + source
    with open(folder / "west.hex", "w") as out:
        out.write(generated + "\n")
        for op, dest, data in lines:
            out.write(f"{op:x}{dest:x}{data:064x}\n")
    for partition in range(8):
        with open(folder / f"east{partition}.hex", "w") as out:
            out.write(generated + "\n")
            for beat in decoder.east[partition]:
                out.write(f"{beat:032x}\n")
    with open(folder / "status.hex", "w") as out:
        out.write(generated + "\n")
        for beat in decoder.status:
            out.write(f"{beat:016x}\n")
    counts = [len(lines)] + decoder.counts()
    with open(folder / "counts.hex", "w") as out:
        out.write(generated + "\n")
        for count in counts:
            out.write(f"{count:08x}\n")

    text = [f"Generated by {source}. Case {name}.", "", description.strip(), ""]
    text.append(f"west lines {counts[0]}, east beats {counts[1:9]}, status beats {counts[9]}")
    text.append("")
    text.append("partition  block  channel      N      L  bits/weight")
    for dest in range(8):
        for index, (header, _) in enumerate(decoder.blocks[dest]):
            bits = 32 * header["words"] / max(1, header["weights"])
            text.append(f"{dest:9d}  {index:5d}  {header['channel']:7d}  {header['weights']:5d}"
                        f"  {header['words']:5d}  {bits:11.2f}")
    answers = decoder.status
    if answers:
        text.append("")
        text.append("status answers (type, tag, data)")
        for index in range(0, len(answers), 2):
            kind = answers[index] >> 56
            tag = answers[index] >> 48 & 0xFF
            data = answers[index + 1]
            line = f"  {kind:02x} {tag:02x} {data:016x}"
            if kind == wm.STATUS_READ:
                line += "  flags: " + wm.describe_flags(data)
            text.append(line)
    text.extend(info)
    (folder / "info.txt").write_text("\n".join(text) + "\n")
    return decoder, lines


def single(dest, packets):
    return wm.interleave({dest: packets})


# cases

def workload_blocks():
    rng = random.Random(1001)
    good = {}
    for dest in range(8):
        blocks = []
        for sequence in range(2):
            for index in range(2):
                if (dest + sequence + index) % 2:
                    symbols = channel_symbols(rng, 4096)
                else:
                    symbols = laplacian_symbols(rng, 4096)
                channel = 64 * sequence + 8 * index + dest
                blocks.append(make_block(rng, symbols, channel))
        good[dest] = blocks
    return good


def case_workload():
    good = workload_blocks()
    streams = {dest: wm.destination_packets(blocks) for dest, blocks in good.items()}
    items = wm.interleave(streams)
    items.append(wm.barrier())
    bits = [coded_bits(block) for blocks in good.values() for block in blocks]
    info = ["", f"mean coded bits per weight {sum(bits) / len(bits):.3f}, "
                f"range {min(bits):.3f} to {max(bits):.3f}",
            f"Laplacian scale {LAPLACE_SCALE:.3f}, channel-structured dense scale {CHANNEL_SCALE:.3f}"]
    write_case("workload", items, """
Sustained decode on all partitions. Each partition gets two sequences of two
blocks (N = 4096), Laplacian and channel-structured INT4 weights at about 2
bits a weight. The second sequence's first header stands where the next
header would, and only the last header of a destination has last set.
Destinations are interleaved beat by beat. The rate target is 2.5 weights a
lane a cycle.
""", good, info)


def latency_lengths():
    # lengths 1 to 8 with two 8-bit codes, a complete code
    lengths = [0] * 16
    for value, n in [(0, 1), (1, 2), (-1, 3), (2, 4), (-2, 5), (3, 6), (-3, 7), (4, 8), (-4, 8)]:
        lengths[symbol_of(value)] = n
    return lengths


def opening_block(rng, lengths, pattern, channel):
    # the pairs of the first beat alternate codes of the two lengths of pattern
    symbols = []
    for index in range(2 * wm.PAIRS_PER_BEAT):
        length = pattern[index % 2]
        symbols.append(rng.choice([s for s in range(16) if lengths[s] == length]))
    symbols += [rng.choice([s for s in range(16) if lengths[s]]) for _ in range(240)]
    return make_block(rng, symbols, channel, lengths)


def lane_skew_block(rng, lengths, channel):
    # the first beat waits on the last chunk alone, whose four 8-bit codes take four reads of
    # the second context of lane 1. the other chunks take one read of 1-bit codes
    symbols = []
    for pair in range(wm.PAIRS_PER_BEAT):
        length = 8 if wm.chunk_of_pair(pair) == wm.CHUNKS - 1 else 1
        symbols += [rng.choice([s for s in range(16) if lengths[s] == length]) for _ in range(2)]
    symbols += [rng.choice([s for s in range(16) if lengths[s]]) for _ in range(112)]
    return make_block(rng, symbols, channel, lengths)


def case_latency():
    rng = random.Random(1002)
    lengths = latency_lengths()
    long_symbols = [s for s in range(16) if lengths[s] == 8]
    usable = [s for s in range(16) if lengths[s]]
    blocks = []
    for channel in (0, 8):
        symbols = [rng.choice(long_symbols) for _ in range(16)]
        symbols += [rng.choice(usable) for _ in range(240)]
        blocks.append(make_block(rng, symbols, channel, lengths))

    # a long block at the code's own rates, half of it 1-bit codes, so that reads of four
    # symbols and words taken ahead of their grant are frequent
    rates = [2.0 ** -n if n else 0.0 for n in lengths]
    symbols = rng.choices(range(16), weights=rates, k=2048)
    blocks.append(make_block(rng, symbols, 16, lengths))

    # with two rounds a beat every context delivers two pairs to the first beat, and codes
    # that share no read make that four reads
    skewed = []
    if wm.CHUNKS < wm.PAIRS_PER_BEAT:
        long_block = dataclasses.replace(blocks.pop(), channel=32)
        blocks.append(opening_block(rng, lengths, (5, 4), 16))
        blocks.append(opening_block(rng, lengths, (8, 1), 24))
        blocks.append(long_block)
        skewed.append(lane_skew_block(rng, lengths, 40))

    # the same blocks go to each destination in turn, after a barrier so that no partition
    # starts while the header tokens of reset are still on their way
    items = [wm.barrier()]
    good = {}
    for dest in range(8):
        copies = [dataclasses.replace(block, channel=block.channel + dest, last=True) for block in blocks + skewed]
        first, resident, third = copies[0], copies[1:len(blocks) - 1], copies[len(blocks) - 1]
        items += single(dest, [("header", first.header_beats()), ("payload", first.payload_beats())])
        items.append(wm.barrier())
        for block in resident:
            items += single(dest, [("header", block.header_beats())])
            items.append(wm.barrier(400))
            items += single(dest, [("payload", block.payload_beats())])
            items.append(wm.barrier())
        items += single(dest, [("header", third.header_beats()), ("payload", third.payload_beats())])
        items.append(wm.barrier())
        # an odd destination ends a cycle later, so partitions start on cycles of both parities
        for block in copies[len(blocks):]:
            items += single(dest, [("header", block.header_beats()), ("payload", block.payload_beats())])
            items.append(wm.barrier(dest % 2))
        good[dest] = copies
    if wm.CHUNKS == wm.PAIRS_PER_BEAT:
        description = """
West-to-east latency with the table resident, and the same blocks on every
partition. Every chunk of block 1 opens with two 8-bit codes (pairs 0 to 7 use
only 8-bit codes), so each context needs two table reads for its first pair.
Block 0 runs first; header 1 is followed by a barrier with a wait of 400
cycles, so its table is built before the first payload beat of block 1 is
sent. Latency is counted from that payload beat to the first east beat of
block 1 and must be at most 17 cycles. Block 2 (N = 2048) has every symbol at
the rate of its code length, half of them 1-bit codes.

The three blocks are sent to destination 0, then to destination 1 and so on,
each destination alone and after a barrier, with channels 0, 8 and 16 plus
the destination. Every partition therefore gets the same input at the same
cycles from its first west beat on, and must give its east beats at the same
cycles too.
"""
    else:
        description = f"""
West-to-east latency with the table resident, and the same blocks on every
partition. With C = {wm.CHUNKS} an output beat holds two rounds, so every context
delivers its first two pairs to the first beat. Pairs 0 to 7 of block 1 use
only 8-bit codes, those of block 2 codes of 5 and 4 bits and those of block 3
codes of 8 and 1 bits, so every chunk of these blocks opens with four codes
that share no table read (8, 8, 8, 8 or 5, 4, 5, 4 or 8, 1, 8, 1 bits), and
each context needs four reads for the first beat. Block 0 runs first. The
headers of blocks 1 to 3 are each followed by a barrier with a wait of 400
cycles, so their tables are built before their first payload beat is sent.
Latency is counted from that payload beat to the block's first east beat, and
the largest over blocks 1 to 3 and every partition must be at most 17
cycles. Block 4 (N = 2048) has every symbol at the rate of its code length,
half of them 1-bit codes. In block 5 the first beat takes four 8-bit codes
from chunk {wm.CHUNKS - 1} and 1-bit codes from the other chunks, so its first east beat
depends on which context of lane 1 reads first after the table is built.

The six blocks are sent to destination 0, then to destination 1 and so on,
each destination alone and after a barrier, with channels 0, 8, 16, 24, 32
and 40 plus the destination. Every partition therefore gets the same input at
the same cycles from its first west beat on, and must give its east beats at
the same cycles too. The last barrier of an odd destination waits one cycle
more, so the partitions start on cycles of both parities. A lane clock that
also ran while its partition was idle would then change the order of the
contexts of lane 1 in block 5 on some partitions and not on others.
"""
    write_case("latency", items, description, good)


def case_table():
    rng = random.Random(1003)
    symbols = laplacian_symbols(rng, 1024, scale=1.0)
    symbols[:16] = list(range(16))
    block = make_block(rng, symbols, 0)
    block.last = True
    lengths = block.lengths
    items = single(0, [("header", block.header_beats()), ("payload", block.payload_beats())])
    items.append(wm.barrier())
    info = ["", "code lengths by symbol " + " ".join(str(n) for n in lengths)]
    write_case("table", items, """
Table build time on partition 0: one header with last (all 16 symbols used,
codes up to 8 bits), its payload right behind. The table must be usable at
most 300 cycles after the header reaches the partition.
""", {0: [block]}, info)


def two_bit_block(rng, channel):
    # four symbols of 2 bits and N = 16C, so every chunk is exactly one word
    alphabet = [symbol_of(value) for value in (0, 1, -1, 2)]
    lengths = [0] * 16
    for symbol in alphabet:
        lengths[symbol] = 2
    symbols = rng.choices(alphabet, k=16 * wm.CHUNKS)
    return make_block(rng, symbols, channel, lengths)


def case_short():
    rng = random.Random(1004)
    sizes = [1, 2, 15, 16, 17, 3, 64, 31, 32, 33, 8, 9, 47, 63, 5, 48]
    streams = {}
    good = {}
    for dest in range(8):
        blocks = []
        for sequence in range(2):
            for index in range(6):
                size = sizes[(dest * 3 + sequence * 6 + index) % len(sizes)]
                symbols = laplacian_symbols(rng, size)
                blocks.append(make_block(rng, symbols, 64 * sequence + 8 * index + dest))
        streams[dest] = wm.destination_packets(blocks)
        good[dest] = blocks

    # N = 16C of 2-bit codes and N = 3C, whose last round leaves C/2 chunks without a pair
    edges = random.Random(1010)
    for dest in (2, 5):
        extra = [two_bit_block(edges, 128 + dest),
                 make_block(edges, laplacian_symbols(edges, 3 * wm.CHUNKS), 136 + dest),
                 two_bit_block(edges, 144 + dest)]
        good[dest] = good[dest][:3] + extra + good[dest][3:]
        streams[dest] = wm.destination_packets(good[dest])

    # blocks of N = 0 and L = 0 next to the header with last: ahead of it on destination 0,
    # as the last block on destination 1, and both on destination 3
    def empty(dest):
        return wm.Block(160 + dest, 0, [1] + [0] * 15, make_codebook(edges), [0] * wm.CHUNKS, 0, [])

    # at two lanes destination 6 also gets the N = 47 block of destination 2, whose chunk 0
    # closes on a pair of one symbol
    closing = ""
    if wm.CHUNKS < wm.PAIRS_PER_BEAT:
        block = next(block for block in good[2] if block.weights == 47)
        good[6] = good[6] + [dataclasses.replace(block, channel=176 + 6)]
        streams[6] = wm.destination_packets(good[6])
        closing = """
Destination 6 ends with a copy of the N = 47 block of destination 2, whose
chunk 0 holds an odd number of symbols.
"""

    # at two lanes destination 5 ends with blocks of one round between longer ones. lane 0
    # context 1 loads one of the short blocks in the cycle its round 0 is granted, and a later
    # block of more than one round has its round 0 granted before that context loads it
    if wm.CHUNKS < wm.PAIRS_PER_BEAT:
        alternating = random.Random(1016)
        sizes = [64, 4, 33, 7, 2, 64, 4, 64]
        good[5] = good[5] + [make_block(alternating, laplacian_symbols(alternating, size), 192 + 8 * index + 5)
                             for index, size in enumerate(sizes)]
        streams[5] = wm.destination_packets(good[5])
        closing += f"""
Destination 5 ends with blocks of N = {spoken(sizes)}. Lane 0 context 1
loads one of the blocks of one round in the cycle its round 0 is granted, and
a later block of more than one round has its round 0 granted before that
context loads it.
"""

    good[0] = good[0][:-1] + [empty(0)] + good[0][-1:]
    good[1] = good[1] + [empty(1)]
    good[3] = good[3] + [empty(3), empty(3)]
    for dest in (0, 1, 3):
        streams[dest] = wm.destination_packets(good[dest])
    items = wm.interleave(streams)
    items.append(wm.barrier())
    pairs = wm.chunk_pairs(3 * wm.CHUNKS)
    idle = spoken(c for c in range(wm.CHUNKS) if len(pairs[c]) < 2)
    write_case("short", items, f"""
Short blocks back to back on every partition, N from 1 to 64 (including 1, 2,
15, 16 and 17), in two sequences of six blocks each. Headers follow one
another faster than tables can be built. Destinations 2 and 5 also get, after
their third block, a block of N = {16 * wm.CHUNKS} with four 2-bit codes (every chunk
exactly one word), a block of N = {3 * wm.CHUNKS} (chunks {idle} have no pair in the
last round) and another 2-bit block. Blocks of N = 0 and L = 0 stand next to
the header with last: ahead of it on destination 0, as the last block on
destination 1, and two of them at the end of destination 3.
""" + closing, good)


def case_unbalanced():
    rng = random.Random(1005)
    lengths = [0] * 16
    table = [(0, 1), (1, 3), (-1, 3), (2, 4), (-2, 4), (3, 5), (-3, 5), (4, 6), (-4, 6),
             (5, 7), (-5, 7), (6, 8), (-6, 8), (7, 8), (-7, 8)]
    for value, n in table:
        lengths[symbol_of(value)] = n
    short_three = [s for s in range(16) if lengths[s] == 3]
    usable = [s for s in range(16) if lengths[s]]
    symbols = []
    for index in range(8192):
        chunk = wm.chunk_of_pair(index // 2)
        if chunk == 0:
            symbols.append(symbol_of(0))
        elif chunk == 1:
            symbols.append(rng.choice(short_three))
        else:
            symbols.append(rng.choice(usable))
    long_block = make_block(rng, symbols, 0, lengths)
    after = make_block(rng, laplacian_symbols(rng, 512), 8)
    blocks = [long_block, after]
    items = single(0, wm.destination_packets(blocks))
    items.append(wm.barrier())
    counts = [long_block.offsets[c + 1] - long_block.offsets[c] for c in range(wm.CHUNKS - 1)]
    counts.append(long_block.words - long_block.offsets[-1])
    info = ["", "chunk words of block 0: " + " ".join(str(n) for n in counts)]
    write_case("unbalanced", items, """
One long block (N = 8192) on partition 0 whose chunk 0 holds only 1-bit
codes and chunk 1 only 3-bit codes, the other chunks mixed, followed by a
normal block. Fixed word rotation would deadlock here, and the refill rule
must not.
""", {0: blocks}, info)


def error_segments(rng):
    def good(dest, size=None):
        size = size or rng.randint(64, 256)
        return make_block(rng, laplacian_symbols(rng, size), 8 * rng.randint(1, 20) + dest)

    def pair(dest, bad):
        after = good(dest)
        return wm.destination_packets([bad, after]), [bad, after]

    # channel mismatch
    dest = 1
    bad = make_block(rng, laplacian_symbols(rng, 200), 8 * 3 + 2)
    packets, blocks = pair(dest, bad)
    yield "channel modulo 8 differs from destination", dest, packets, blocks

    # unknown kind
    dest = 2
    stray = 0x7 << 252 | rng.getrandbits(252)
    after = good(dest)
    packets = [("config", [stray])] + wm.destination_packets([after])
    yield "unknown kind at a header position", dest, packets, [after]

    # length 9 to 15 on an unused symbol
    dest = 3
    symbols = [s for s in laplacian_symbols(rng, 300) if s != 8][:256]
    lengths = wm.code_lengths(frequencies(symbols))
    lengths[8] = 12
    bad = make_block(rng, symbols, 8 + dest, lengths)
    packets, blocks = pair(dest, bad)
    yield "code length of 12", dest, packets, blocks

    # over-subscribed: a complete code plus one more symbol
    dest = 4
    symbols = [min(7, abs(value_of(s))) for s in laplacian_symbols(rng, 256)]
    lengths = wm.code_lengths(frequencies(symbols))
    lengths[15] = 8
    bad = make_block(rng, symbols, 8 + dest, lengths)
    bad.note = "error"
    packets, blocks = pair(dest, bad)
    yield "over-subscribed code", dest, packets, blocks

    # empty code
    dest = 5
    words = [[rng.getrandbits(32)] for _ in range(wm.CHUNKS)]
    bad = custom_block(rng, [0] * 32, [0] * 16, 8 + dest, words, "error")
    packets, blocks = pair(dest, bad)
    yield "empty code", dest, packets, blocks

    # incomplete code, one window with no code
    dest = 6
    lengths = [0] * 16
    lengths[0], lengths[1], lengths[15] = 1, 2, 3
    symbols = rng.choices([0, 1, 15], weights=[4, 2, 1], k=128)
    words = chunk_contents(symbols, lengths, raw={2 * 2: (0xFF, 8)})
    bad = custom_block(rng, symbols, lengths, 8 + dest, words, "error")
    packets, blocks = pair(dest, bad)
    yield "incomplete code hit by a window", dest, packets, blocks

    # bad offsets
    middle = wm.CHUNKS // 2
    for dest, title in [(7, "offsets not increasing"), (0, "offset[0] not 0"),
                        (1, "last offset past L")]:
        bad = good(dest, 256)
        if dest == 7:
            bad.offsets[middle - 1], bad.offsets[middle] = bad.offsets[middle], bad.offsets[middle - 1]
        elif dest == 0:
            bad.offsets[0] = 1
        else:
            bad.offsets[-1] = bad.words + 1
        bad.note = "error"
        packets, blocks = pair(dest, bad)
        yield title, dest, packets, blocks

    # chunk overrun: the last chunk loses its last word
    dest = 0
    symbols = laplacian_symbols(rng, 256)
    lengths = wm.code_lengths(frequencies(symbols))
    words = chunk_contents(symbols, lengths)
    words[-1] = words[-1][:-1]
    bad = custom_block(rng, symbols, lengths, 8 + dest, words, "error")
    packets, blocks = pair(dest, bad)
    yield "chunk reads past its words", dest, packets, blocks

    # zero-word chunk that has pairs
    dest = 1
    symbols = laplacian_symbols(rng, 256)
    lengths = wm.code_lengths(frequencies(symbols))
    words = chunk_contents(symbols, lengths)
    words[wm.CHUNKS - 3] = []
    bad = custom_block(rng, symbols, lengths, 8 + dest, words, "error")
    packets, blocks = pair(dest, bad)
    yield "chunk of 0 words with pairs", dest, packets, blocks

    # left-over payload words
    dest = 2
    symbols = laplacian_symbols(rng, 256)
    lengths = wm.code_lengths(frequencies(symbols))
    words = chunk_contents(symbols, lengths)
    words[middle] = words[middle] + [rng.getrandbits(32) for _ in range(3)]
    bad = custom_block(rng, symbols, lengths, 8 + dest, words, "error")
    packets, blocks = pair(dest, bad)
    yield "payload words left at the end of a block", dest, packets, blocks

    # N = 0 with a payload, then N = 0 without one. Each is followed by two good blocks, so
    # the third block builds into the table of the N = 0 block, which had no output to wait for
    dest = 3
    bad = wm.Block(8 + dest, 0, [1] + [0] * 15, make_codebook(rng), [0] * wm.CHUNKS, 8,
                   [rng.getrandbits(32) for _ in range(8)], note="error")
    blocks = [bad, good(dest), good(dest)]
    yield "N = 0 with 8 payload words", dest, wm.destination_packets(blocks), blocks

    dest = 4
    empty = wm.Block(8 + dest, 0, [1] + [0] * 15, make_codebook(rng), [0] * wm.CHUNKS, 0, [])
    blocks = [empty, good(dest), good(dest)]
    yield "N = 0 and L = 0 (no error)", dest, wm.destination_packets(blocks), blocks


def partition_error_segments(rng):
    # every partition error on all eight destinations at once, so that each partition's own
    # flags reach the answer
    def good(dest):
        return make_block(rng, laplacian_symbols(rng, rng.randint(64, 256)), 8 * rng.randint(1, 20) + dest)

    def every(make):
        streams = {}
        for dest in range(8):
            blocks = [make(dest), good(dest)]
            streams[dest] = (wm.destination_packets(blocks), blocks)
        return streams

    def long_length(dest):
        symbols = [s for s in laplacian_symbols(rng, 300) if s != 8][:256]
        lengths = wm.code_lengths(frequencies(symbols))
        lengths[8] = 9 + dest % 7
        return make_block(rng, symbols, 8 + dest, lengths)

    def bad_offsets(dest):
        bad = make_block(rng, laplacian_symbols(rng, 256), 8 * rng.randint(1, 20) + dest)
        if dest % 3 == 0:
            c = dest % (wm.CHUNKS - 1)
            bad.offsets[c], bad.offsets[c + 1] = bad.offsets[c + 1], bad.offsets[c]
        elif dest % 3 == 1:
            bad.offsets[0] = 1
        else:
            bad.offsets[-1] = bad.words + 1
        bad.note = "error"
        return bad

    def short_chunk(dest):
        # chunk dest mod C loses its last word, so every context number overruns
        symbols = laplacian_symbols(rng, 256)
        lengths = wm.code_lengths(frequencies(symbols))
        words = chunk_contents(symbols, lengths)
        c = dest % wm.CHUNKS
        words[c] = words[c][:-1]
        return custom_block(rng, symbols, lengths, 8 + dest, words, "error")

    def spare_words(dest):
        symbols = laplacian_symbols(rng, 256)
        lengths = wm.code_lengths(frequencies(symbols))
        words = chunk_contents(symbols, lengths)
        c = (7 - dest) % wm.CHUNKS
        words[c] = words[c] + [rng.getrandbits(32) for _ in range(3)]
        return custom_block(rng, symbols, lengths, 8 + dest, words, "error")

    yield "code lengths of 9 to 15", wm.FLAG_CODE, every(long_length)
    yield "bad offsets", wm.FLAG_OFFSETS, every(bad_offsets)
    yield "chunk reads past its words", wm.FLAG_OVERRUN, every(short_chunk)
    yield "payload words left at the end of a block", wm.FLAG_LENGTH, every(spare_words)


def case_errors():
    rng = random.Random(1006)
    segments = []
    for title, dest, packets, blocks in error_segments(rng):
        segments.append((f"{title}, destination {dest}", {dest: (packets, blocks)}))
    every_flags = []
    for title, flag, streams in partition_error_segments(rng):
        segments.append((f"{title}, every destination", streams))
        every_flags.append(sum(wm.partition_flag(p, flag) for p in range(8)))

    items = []
    good = {dest: [] for dest in range(8)}
    titles = []
    for tag, (title, streams) in enumerate(segments):
        items += wm.interleave({dest: packets for dest, (packets, _) in streams.items()})
        items.append(wm.barrier(400))
        items.append((0, 0, wm.config_beat(wm.OP_READ_STATUS, tag)))
        items.append(wm.barrier())
        for dest, (_, blocks) in streams.items():
            good[dest] += blocks
        titles.append(f"  tag {tag:02x}: {title}")
    info = ["", "segments"] + titles
    decoder, _ = write_case("errors", items, """
Every error of the interface once, each on its own destination segment and
followed by a good block. Then each partition error (code, offsets, overrun
and length) on all eight destinations at once, so that every partition's own
flags are seen. Each segment ends with a barrier (wait 400), a read status
packet on destination 0 and another barrier, so each answer holds exactly the
flags of its segment.
""", good, info)
    expected_flags = {
        0: 1 << wm.FLAG_CHANNEL,
        1: 1 << wm.FLAG_KIND,
        2: wm.partition_flag(3, wm.FLAG_CODE),
        3: wm.partition_flag(4, wm.FLAG_CODE),
        4: wm.partition_flag(5, wm.FLAG_CODE),
        5: wm.partition_flag(6, wm.FLAG_OVERRUN),
        6: wm.partition_flag(7, wm.FLAG_OFFSETS),
        7: wm.partition_flag(0, wm.FLAG_OFFSETS),
        8: wm.partition_flag(1, wm.FLAG_OFFSETS),
        9: wm.partition_flag(0, wm.FLAG_OVERRUN),
        10: wm.partition_flag(1, wm.FLAG_OVERRUN),
        11: wm.partition_flag(2, wm.FLAG_LENGTH),
        12: wm.partition_flag(3, wm.FLAG_LENGTH),
    }
    first_every = len(segments) - len(every_flags)
    for index, flags in enumerate(every_flags):
        expected_flags[first_every + index] = flags
    for index in range(len(decoder.status) // 2):
        flags = decoder.status[2 * index + 1]
        wanted = expected_flags.get(index, 0)
        if (flags & wanted) != wanted or (wanted == 0 and flags):
            raise SystemExit(f"errors: segment {index} gives flags {wm.describe_flags(flags)}")


def case_config():
    rng = random.Random(1007)
    opcodes = [wm.OP_ECHO, wm.OP_READ_STATUS, 0x7E, wm.OP_ECHO, 0xFF, wm.OP_READ_STATUS, 0x03]
    tag = 0x40
    streams = {}
    good = {}
    for dest in (0, 3, 6):
        blocks = [make_block(rng, laplacian_symbols(rng, rng.randint(64, 512)), 8 * k + dest)
                  for k in range(4)]
        packets = wm.destination_packets(blocks)
        configs = []
        for _ in range(len(blocks) + 1):
            beats = []
            for _ in range(1 + (tag % 3 == 0)):
                opcode = opcodes[tag % len(opcodes)]
                beats.append(wm.config_beat(opcode, tag, rng.getrandbits(232)))
                tag += 1
            configs.append(beats)
        streams[dest] = wm.with_configs(packets, configs)
        good[dest] = blocks
    items = wm.interleave(streams)
    items.append(wm.barrier())
    write_case("config", items, """
Configuration packets (echo, read status and unknown opcodes) at every header
position of destinations 0, 3 and 6: while idle, between header(0) and
header(1), ahead of every later header and after the last payload, some of
them two in a row, among normal blocks. The answers keep the order of the
packets, and every read status answer is 0.
""", good)


def case_mixed():
    rng = random.Random(1018)
    opcodes = [wm.OP_ECHO, wm.OP_READ_STATUS, 0x7E]
    tag = 0x80
    streams = {}
    good = {}
    for dest in range(8):
        blocks = [make_block(rng, laplacian_symbols(rng, 512 << (dest + k) % 3), 8 * k + dest)
                  for k in range(6)]
        configs = []
        for _ in range(len(blocks) + 1):
            configs.append([wm.config_beat(opcodes[tag % len(opcodes)], tag, rng.getrandbits(232))])
            tag += 1
        streams[dest] = wm.with_configs(wm.destination_packets(blocks), configs)
        good[dest] = blocks
    items = wm.interleave(streams)
    items.append(wm.barrier())
    write_case("mixed", items, """
Six blocks on every destination, N of 512, 1024 or 2048 at about 2 bits a
weight, with a configuration packet (echo, read status or an unknown opcode) at
every header position and after the last payload. The west input, the east
outputs and the status output then carry traffic at once for most of the case,
and the ``reset`` run resets the design at several points of it.
""", good)


def case_bist():
    rng = random.Random(1008)
    good = {dest: [] for dest in range(8)}
    streams = {}
    for dest in (0, 5):
        block = make_block(rng, laplacian_symbols(rng, 256), dest)
        streams[dest] = wm.destination_packets([block])
        good[dest].append(block)
    items = wm.interleave(streams)
    items.append(wm.barrier())
    items.append((0, 0, wm.config_beat(wm.OP_BIST_START, 0x11)))
    streams = {}
    for dest in range(8):
        blocks = [make_block(rng, laplacian_symbols(rng, 512), 8 + 8 * k + dest) for k in range(2)]
        streams[dest] = wm.destination_packets(blocks)
        good[dest] += blocks
    items += wm.interleave(streams)
    items.append(wm.barrier())
    items.append((0, 0, wm.config_beat(wm.OP_READ_STATUS, 0x12)))
    items.append(wm.barrier())

    # a header of N = 0 directly ahead of the start leaves its destination idle at once,
    # but its table is still being built, and the run has to wait for the builder
    empty = wm.Block(8 * 3 + 6, 0, [1] + [0] * 15, make_codebook(rng), [0] * wm.CHUNKS, 0, [])
    after = make_block(rng, laplacian_symbols(rng, 256), 8 * 4 + 6)
    empty.last = True
    items += single(6, [("header", empty.header_beats())])
    items.append((0, 0, wm.config_beat(wm.OP_BIST_START, 0x13)))
    items += single(6, wm.destination_packets([after]))
    items.append(wm.barrier())
    good[6] += [empty, after]
    write_case("bist", items, """
Memory BIST on an idle design. Two blocks run first, then after a barrier a
BIST start packet on destination 0 is followed directly by a header for
destination 0 and blocks on every partition. The header must wait for the
run, and every block after it decodes normally with freshly built tables.
The result packet has every fail flag 0. The run must end within 3,200
cycles. A second run is started directly behind a header of N = 0 (and
L = 0, with last) on destination 6, whose table is still being built, and a
block on destination 6 follows it.
""", good)


def case_bist_refused():
    rng = random.Random(1009)
    good = {dest: [] for dest in range(8)}
    blocks = [make_block(rng, laplacian_symbols(rng, 256), 8 * k + 3) for k in range(3)]
    good[3] += blocks
    packets = wm.destination_packets(blocks)
    items = single(3, packets[:2])
    items.append((0, 0, wm.config_beat(wm.OP_BIST_START, 0x21)))
    others = {}
    for dest in (1, 6):
        block = make_block(rng, laplacian_symbols(rng, 128), dest)
        others[dest] = wm.destination_packets([block])
        good[dest].append(block)
    streams = {3: packets[2:]}
    streams.update(others)
    items += wm.interleave(streams)
    items.append(wm.barrier())
    items.append((0, 0, wm.config_beat(wm.OP_BIST_START, 0x22)))
    after = make_block(rng, laplacian_symbols(rng, 256), 8 * 3 + 3)
    good[3].append(after)
    items += single(3, wm.destination_packets([after]))
    items.append(wm.barrier())
    write_case("bist_refused", items, """
BIST start refused and then accepted. Destination 3 has received header(0)
and header(1) but not payload(0) when a BIST start arrives on destination 0,
so the run is refused (status type 8'h03) and the stream goes on and
completes. After a barrier a second BIST start is accepted (type 8'h02, every
fail flag 0), and one more block on destination 3 follows it.
""", good)


def case_timing():
    rng = random.Random(1011)
    alphabet = [symbol_of(value) for value in (0, 1, -1, 2)]
    lengths = [0] * 16
    for symbol in alphabet:
        lengths[symbol] = 2
    block = make_block(rng, rng.choices(alphabet, k=1024), 0, lengths)

    # a payload beat that looks like a BIST start closes the west port for a few cycles, and
    # the beats must pass in consecutive cycles
    for beat in block.payload_beats():
        if beat >> 252 == wm.KIND_CONFIG and beat >> 240 & 0xFF == wm.OP_BIST_START:
            raise SystemExit("timing: a payload beat would be held as a possible BIST start")

    # the context of a lane that reads first depends on how long the lane clock has run, and
    # the odd wait of the third block makes both orders occur
    items = [wm.barrier()]
    good = {}
    for dest in range(8):
        good[dest] = []
        for index, wait in enumerate((400, 400, 401)):
            copy = dataclasses.replace(block, channel=8 * index + dest, last=True)
            items += single(dest, [("header", copy.header_beats())])
            items.append(wm.barrier(wait))
            items += single(dest, [("payload", copy.payload_beats())])
            items.append(wm.barrier())
            good[dest].append(copy)
    if wm.CHUNKS == wm.PAIRS_PER_BEAT:
        pace = """
Cycle timing of a fully determined block. N = 1024 with four symbols of 2-bit
codes, so every read completes two pairs and the block gives one east beat a
cycle. Each header is followed by a barrier with a wait of 400 or 401 cycles,
so the table is built before the 8 payload beats are sent in consecutive
cycles. East beat b of a block must pass 12 + b cycles after its first payload
beat, the last one after 75 cycles.
"""
    else:
        pace = f"""
Cycle timing of a fully determined block. N = 1024 with four symbols of 2-bit
codes, so every read completes two pairs and each of the {wm.CHUNKS} chunks one pair a
cycle. A beat holds {wm.PAIRS_PER_BEAT // wm.CHUNKS} rounds, so the block gives one east beat every
{wm.PAIRS_PER_BEAT // wm.CHUNKS} cycles. Each header is followed by a barrier with a wait of 400 or
401 cycles, so the table is built before the 8 payload beats are sent in
consecutive cycles. Every east beat of a block must pass at the cycle that
the specification derives in Block timing.
"""
    write_case("timing", items, pace + """
The block is sent three times to destination 0, then to destination 1 and so
on, each destination alone and after a barrier, with channels 0, 8 and 16 plus
the destination. Which context of a lane reads first depends on how many
cycles the lane's clock has run. With waits of 400, 400 and 401 cycles, the
cycles that it runs from one block's first payload beat to the next differ in
parity between the second and the third block, so every lane meets the block
in both orders.
""", good)


def case_bist_fault():
    items = [(0, 0, wm.config_beat(wm.OP_BIST_START, 0x31)), wm.barrier()]
    write_case("bist_fault", items, """
Memory BIST alone on an idle design: one BIST start on destination 0 and
nothing else, so that a macro fault chosen for the bench's macro model
changes no decoded block. The file holds the fault-free answer (every fail
flag 0); with a fault chosen the bench expects the result bit of each faulty
macro set instead.
""", {dest: [] for dest in range(8)})


# cases of a derivative whose beat holds several rounds

def beat_refill_dry(block):
    # the first (chunk, round) that would run dry with one refill a beat instead of a round
    words = chunk_contents(block.symbols, block.lengths)
    bits = chunk_pair_bits(block.lengths, words, block.weights)
    pairs = wm.chunk_pairs(block.weights)
    rounds_a_beat = wm.PAIRS_PER_BEAT // wm.CHUNKS
    for c in range(wm.CHUNKS):
        taken = 0
        held = 0
        for ordinal, pair in enumerate(pairs[c]):
            r = pair // wm.CHUNKS
            if r % rounds_a_beat == 0 and held < 16 and taken < len(words[c]):
                taken += 1
                held += 32
            if bits[c][ordinal] > held and taken < len(words[c]):
                return c, r
            held -= bits[c][ordinal]
    return None


def case_boundary():
    rng = random.Random(1012)
    lengths = latency_lengths()
    items = [wm.barrier()]
    good = {}
    for dest in (0, 7):
        sequences = [
            [make_block(rng, laplacian_symbols(rng, 64), dest),
             opening_block(rng, lengths, (5, 4), 8 + dest)],
            [make_block(rng, laplacian_symbols(rng, 64), 16 + dest),
             opening_block(rng, lengths, (8, 1), 24 + dest)],
            [make_block(rng, laplacian_symbols(rng, 2048), 32 + dest),
             make_block(rng, laplacian_symbols(rng, 256), 40 + dest)],
            [make_block(rng, laplacian_symbols(rng, 2048), 48 + dest),
             opening_block(rng, lengths, (5, 4), 56 + dest)],
            [make_block(rng, laplacian_symbols(rng, 2048), 64 + dest),
             make_block(rng, laplacian_symbols(rng, 1792), 72 + dest),
             make_block(rng, laplacian_symbols(rng, 256), 80 + dest)],
        ]
        good[dest] = []
        for blocks in sequences:
            items += single(dest, wm.destination_packets(blocks))
            items.append(wm.barrier())
            good[dest] += blocks
    write_case("boundary", items, f"""
Block boundaries where the next block waits for its table, on destinations 0
and 7, each alone and in five sequences. The headers of a sequence are sent
right behind each other, so each table is built as soon as the builder and
its table are free, while the blocks ahead of it decode.

In the first two sequences the first block is short (N = 64), so the second
block's first east beat is set by its table build and first decode. The
second block opens with codes that share no table read (5, 4, 5, 4 or 8, 1,
8, 1 bits in every chunk), the slowest first beat at C = {wm.CHUNKS}. Its
distance from the first block's first east beat must be at most 300 cycles,
the block length from which the bubble check applies. In the third and fourth
sequences a block of N = 2048 spans more than 300 cycles. It is followed by a
Laplacian block of N = 256 in the third, and in the fourth by a block that
opens with codes of 5, 4, 5 and 4 bits, whose first beat leaves a beat gap of
8 cycles after the long block. In the fifth sequence a block of N = 2048 is
followed by a block of N = 1792, just over 300 cycles, whose table is built
while the first one decodes, and by a third block. The third table can only
be built once the first block is freed, so it is ready shortly before the
end of the second block, whose start its own table does not delay. No lane
may lose a lookup at the boundaries after the long blocks.
""", good)


def dry_block(rng, channel):
    # every chunk spends 2, 2, 16 and 16 bits in four rounds: with one refill a beat it holds
    # 28 bits at the beat of the two 16-bit pairs
    lengths = latency_lengths()
    one = [s for s in range(16) if lengths[s] == 1]
    eight = [s for s in range(16) if lengths[s] == 8]
    symbols = []
    for index in range(512):
        r = index // 2 // wm.CHUNKS
        symbols.append(rng.choice(one if r % 4 < 2 else eight))
    return make_block(rng, symbols, channel, lengths)


def case_agree():
    rng = random.Random(1013)
    good = {}
    info = [""]
    for dest in range(8):
        blocks = [dry_block(rng, dest),
                  make_block(rng, laplacian_symbols(rng, 777), 8 + dest),
                  make_block(rng, channel_symbols(rng, 1000), 16 + dest)]
        found = beat_refill_dry(blocks[0])
        if found is None:
            raise SystemExit("agree: no chunk runs dry with one refill a beat")
        info.append(f"destination {dest}: with one refill a beat chunk {found[0]} of block 0 runs dry "
                    f"in round {found[1]}")
        good[dest] = blocks
    streams = {dest: wm.destination_packets(blocks) for dest, blocks in good.items()}
    items = wm.interleave(streams)
    items.append(wm.barrier())
    write_case("agree", items, f"""
Encoder and decoder at C = {wm.CHUNKS}, where a beat of eight pairs holds
{wm.PAIRS_PER_BEAT // wm.CHUNKS} rounds. Pairs are dealt by round (pair rC + j to chunk (j + r) mod C)
and every chunk is refilled before every round. Block 0 of every partition has
the code lengths of round r set by r mod 4: 1, 1, 8 and 8 bits a code. Each
chunk then holds 28 bits before the rounds of 16-bit pairs, so it needs a word
between the two rounds of a beat and would run dry with one refill a beat.
Block 1 (N = 777) ends inside a round and inside a beat, and block 2 (N =
1000) has channel-structured weights. Destinations are interleaved beat by
beat.
""", good, info)


def case_channel():
    rng = random.Random(1014)
    good = {}
    periods = (8, 16, 32)
    for dest in range(8):
        blocks = []
        for sequence in range(2):
            for index in range(2):
                period = periods[(2 * dest + 2 * sequence + index) % len(periods)]
                symbols = channel_symbols(rng, 4096, period=period)
                blocks.append(make_block(rng, symbols, 64 * sequence + 8 * index + dest))
        good[dest] = blocks
    streams = {dest: wm.destination_packets(blocks) for dest, blocks in good.items()}
    items = wm.interleave(streams)
    items.append(wm.barrier())
    bits = [coded_bits(block) for blocks in good.values() for block in blocks]
    info = ["", f"mean coded bits per weight {sum(bits) / len(bits):.3f}, "
                f"range {min(bits):.3f} to {max(bits):.3f}"]
    write_case("channel", items, f"""
Sustained decode of channel-structured weights on all partitions, as in
workload. The weight distribution repeats every 8, 16 or 32 weights, the first
half of each period mostly zero. At C = {wm.CHUNKS} a period of 16 weights is two
rounds, so each position of it reaches two chunks, and every chunk takes a
mostly-zero pair and a dense pair in turn. The other periods put the two
kinds in the same round (8) or in two rounds each (32). Each partition gets
two sequences of two blocks (N = 4096) at about 2 bits a weight. The rate
target is 2.5 weights a lane a cycle.
""", good, info)


def round_words(block):
    # words of each round by the refill rule, which the router takes in chunk order
    words = chunk_contents(block.symbols, block.lengths)
    bits = chunk_pair_bits(block.lengths, words, block.weights)
    pairs = wm.chunk_pairs(block.weights)
    taken = [0] * wm.CHUNKS
    held = [0] * wm.CHUNKS
    done = [0] * wm.CHUNKS
    result = []
    for r in range(wm.round_count(block.weights)):
        count = 0
        for c in range(wm.CHUNKS):
            if held[c] < 16 and taken[c] < len(words[c]):
                taken[c] += 1
                held[c] += 32
                count += 1
        result.append(count)
        for c in range(wm.CHUNKS):
            if done[c] < len(pairs[c]) and pairs[c][done[c]] // wm.CHUNKS == r:
                held[c] -= bits[c][done[c]]
                done[c] += 1
    return result


def straddle_block(rng, channel):
    # a block whose last round takes words from two beats, so its last grant frees both
    lengths = latency_lengths()
    short = [s for s in range(16) if 0 < lengths[s] <= 3]
    eight = [s for s in range(16) if lengths[s] == 8]
    while True:
        share = rng.choice([0.3, 0.5, 0.8])
        symbols = [rng.choice(eight) if rng.random() < share else rng.choice(short)
                   for _ in range(rng.randint(24, 160))]
        block = make_block(rng, symbols, channel, lengths)
        words = round_words(block)
        if sum(words[:-1]) % 8 + words[-1] > 8:
            return block, words


def case_straddle():
    rng = random.Random(1017)
    good = {}
    info = [""]
    for dest in range(8):
        blocks = []
        for index in range(3):
            block, words = straddle_block(rng, 8 * index + dest)
            info.append(f"destination {dest} block {2 * index}: N = {block.weights}, L = {block.words}, "
                        f"words a round {' '.join(str(n) for n in words)}")
            blocks.append(block)
            blocks.append(make_block(rng, laplacian_symbols(rng, 256), 8 * index + 64 + dest))
        good[dest] = blocks
    streams = {dest: wm.destination_packets(blocks) for dest, blocks in good.items()}
    items = wm.interleave(streams)
    items.append(wm.barrier())
    write_case("straddle", items, f"""
Blocks whose last round takes words from two payload beats at C = {wm.CHUNKS}. The
rounds before the last one end 5 to 7 words into a beat, and the last round
takes enough words to cross into the next beat, so the router frees two beats
with the last grant. Every such block is followed by a Laplacian block of N =
256, whose first beat then waits in the buffer behind them.
""", good, info)


# rate measurements: sets of blocks sent back to back to one partition, the first table
# built before its payload, the other partitions idle

RATE_KINDS = {"mixed": 1, "peaked": 2, "one_length": 4}
RATE_DRAWS = 6
MIXED_LENGTHS = (5, 6, 7, 8)
# spread bands, each named by its rounded percentage, and the bits a weight of each block's own code
PEAKED_SPREADS = ((7, 0.065, 0.067), (8, 0.081, 0.083), (10, 0.096, 0.099))
PEAKED_BITS = (1.95, 2.0)
ONE_LENGTH_ORDER = [symbol_of(value) for value in (0, 1, -1, 2, -2, 3, -3, 4, -4, 5, -5, 6, -6, 7, -7, -8)]


def mixed_block(rng, length, channel, size=4096):
    # symbol 0 on a 1-bit code, and size // (length - 1) weights spread at random over fifteen
    # symbols on length-bit codes, so that the code gives at most 2 bits a weight
    long_count = size // (length - 1)
    symbols = [rng.randint(1, 15) for _ in range(long_count)] + [0] * (size - long_count)
    rng.shuffle(symbols)
    return make_block(rng, symbols, channel, [1] + [length] * 15)


def peaked_pmf(scale, spread):
    core = [math.exp(-abs(s - 8) / scale) for s in range(16)]
    total = sum(core)
    return [(1 - spread) * c / total + spread / 16 for c in core]


def peaked_blocks(rng, low, high, dest, count=4, size=4096):
    # the core's scale puts the length-limited code near 1.975 bits a weight, and a block
    # whose own code falls outside 1.95 to 2.0 is drawn again
    spread = rng.uniform(low, high)
    scale = tune_scale(lambda value: peaked_pmf(value, spread), sum(PEAKED_BITS) / 2)
    pmf = peaked_pmf(scale, spread)
    blocks = []
    while len(blocks) < count:
        symbols = rng.choices(range(16), weights=pmf, k=size)
        block = make_block(rng, symbols, 8 * len(blocks) + dest)
        if PEAKED_BITS[0] <= code_bits(block) <= PEAKED_BITS[1]:
            blocks.append(block)
    return blocks, spread


def rate_sets():
    # (kind, parameter, label, partition, blocks) in the order in which the case sends them:
    # the mixed codes by length, then the peaked blocks by spread, each kind in RATE_DRAWS draws
    sets = []
    for length in MIXED_LENGTHS:
        for draw in range(RATE_DRAWS):
            rng = random.Random(1200 + 10 * length + draw)
            dest = len(sets) % 8
            blocks = [mixed_block(rng, length, 8 * index + dest) for index in range(4)]
            sets.append(("mixed", length, f"mixed {length}, draw {draw}", dest, blocks))
    for band, low, high in PEAKED_SPREADS:
        for draw in range(RATE_DRAWS):
            rng = random.Random(1300 + 10 * band + draw)
            dest = len(sets) % 8
            blocks, spread = peaked_blocks(rng, low, high, dest)
            sets.append(("peaked", band, f"peaked {band}, draw {draw} (spread {100 * spread:.2f}%)", dest, blocks))
    return sets


def one_length_block(rng, length, channel, size=16384):
    # a complete code of the length where 16 symbols allow one, else 16 codes of that length
    used = ONE_LENGTH_ORDER[:min(16, 1 << length)]
    lengths = [0] * 16
    for symbol in used:
        lengths[symbol] = length
    return make_block(rng, rng.choices(used, k=size), channel, lengths)


def code_bits(block):
    return sum(block.lengths[s] for s in block.symbols) / max(1, block.weights)


def write_sets(name, entries, root=None, source=None):
    # one line a measured set: kind, code length or spread band, partition, blocks, first block
    path = (root or case_root()) / name / "sets.hex"
    with open(path, "w") as out:
        out.write("// generated by " + (source or generator()) + "\n")
        out.write(f"{len(entries):08x}\n")
        for kind, length, dest, count, first in entries:
            out.write(f"{RATE_KINDS[kind]:02x}{length:02x}{dest:x}{count:x}{first:02x}\n")


def measured_items(dest, blocks):
    # the first two headers, a wait long enough for the first table, then the payloads and the
    # later headers back to back
    packets = wm.destination_packets(blocks)
    items = single(dest, packets[:2])
    items.append(wm.barrier(400))
    items += single(dest, packets[2:])
    items.append(wm.barrier())
    return items


def set_info(label, dest, blocks):
    lines = [f"{label}, partition {dest}"]
    for block in blocks:
        share = max(frequencies(block.symbols)) / block.weights
        lines.append(f"  N = {block.weights}, code bits a weight {code_bits(block):.3f}, payload bits a weight "
                     f"{coded_bits(block):.3f}, most frequent symbol {100 * share:.1f}%, lengths "
                     + " ".join(str(n) for n in block.lengths))
    return lines


def case_rates():
    items = [wm.barrier()]
    good = {dest: [] for dest in range(8)}
    entries = []
    info = ["", "sets"]
    for kind, parameter, label, dest, blocks in rate_sets():
        entries.append((kind, parameter, dest, len(blocks), len(good[dest])))
        items += measured_items(dest, blocks)
        good[dest] += blocks
        info += set_info(label, dest, blocks)
    write_case("rates", items, f"""
Decode rate on blocks of at most 2 bits a weight where the throughput target
is at risk, {RATE_DRAWS} draws of each kind. Each set of four blocks (N = 4096)
goes to one partition alone, the partitions taken in turn: its first two
headers, a wait that lets the first table be built, then the payloads and the
later headers back to back, and a barrier before the next set.

The mixed sets have one 1-bit code (symbol 0) and fifteen L-bit codes, for
L = 5 to 8, with 4096 // (L - 1) weights drawn evenly over the L-bit symbols
and the rest on symbol 0, in random order. The peaked sets have a Laplacian
core at symbol 8 and a share of the weights (the spread) drawn evenly over all
16 symbols, in three bands: 6.5 to 6.7%, 8.1 to 8.3% and 9.6 to 9.9%. The
core's scale is set so that the length-limited code of the distribution gives
1.975 bits a weight, and each block has its own code, of 1.95 to 2.0 bits a
weight. sets.hex lists the sets for the testbench, the spread band as its
rounded percentage (7, 8 and 10).
""", good, info)
    write_sets("rates", entries)


def case_one_length():
    rng = random.Random(1019)
    items = [wm.barrier()]
    good = {dest: [] for dest in range(8)}
    entries = []
    info = ["", "blocks"]
    for length in range(1, 9):
        dest = length - 1
        block = one_length_block(rng, length, 8 * length + dest)
        block.last = True
        items += single(dest, [("header", block.header_beats())])
        items.append(wm.barrier(400))
        items += single(dest, [("payload", block.payload_beats())])
        items.append(wm.barrier())
        entries.append(("one_length", length, dest, 1, 0))
        good[dest].append(block)
        info += set_info(f"length {length}", dest, [block])
    write_case("one_length", items, """
Decode rate of codes of one length. Partition L - 1 gets one block of
N = 16384 whose every code is L bits long, for L = 1 to 8, sent alone after
its table is built. For L = 1 to 4 the code is complete (2, 4, 8 and 16
symbols), and for L = 5 to 8 all 16 symbols have codes of length L. Symbols
are drawn evenly from those that have a code. sets.hex lists the blocks for
the testbench.
""", good, info)
    write_sets("one_length", entries)


CASES = {
    "workload": case_workload,
    "latency": case_latency,
    "table": case_table,
    "short": case_short,
    "unbalanced": case_unbalanced,
    "errors": case_errors,
    "config": case_config,
    "mixed": case_mixed,
    "bist": case_bist,
    "bist_refused": case_bist_refused,
    "bist_fault": case_bist_fault,
    "timing": case_timing,
    "rates": case_rates,
    "one_length": case_one_length,
}

JOINED_ROUNDS = {
    "boundary": case_boundary,
    "straddle": case_straddle,
    "agree": case_agree,
    "channel": case_channel,
}


def main():
    parser = argparse.ArgumentParser(description="write the test cases of tests/cases from fixed seeds")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--lanes", type=int, default=4,
                        help="lane count; other than 4 the cases go to tests/cases_lLANES")
    args = parser.parse_args()
    wm.set_lanes(args.lanes)
    cases = dict(CASES)
    if wm.CHUNKS < wm.PAIRS_PER_BEAT:
        cases.update(JOINED_ROUNDS)
    for name in args.names or cases:
        if name not in cases:
            raise SystemExit(f"no case {name} at LANES = {wm.LANES}")
        cases[name]()
        print(f"wrote {case_root().relative_to(ROOT)}/{name}")


if __name__ == "__main__":
    main()
