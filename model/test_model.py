import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases as gc
import wdec_model as wm

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print("FAIL", message)


def expected_weights(block):
    return [block.codebook[s] for s in block.symbols]


def random_symbols(rng, count):
    kind = rng.randrange(4)
    if kind == 0:
        return gc.laplacian_symbols(rng, count)
    if kind == 1:
        return gc.channel_symbols(rng, count)
    if kind == 2:
        used = rng.sample(range(16), rng.randint(1, 16))
        return [rng.choice(used) for _ in range(count)]
    return [rng.randrange(16) for _ in range(count)]


def sequential_decode(bits, lengths, count):
    # prefix match against the canonical codes, independent of the table
    codes = {format(code, f"0{n}b"): s for s, (code, n) in wm.canonical_codes(lengths).items()}
    symbols = []
    position = 0
    for _ in range(count):
        for n in range(1, 9):
            prefix = bits[position:position + n].ljust(n, "0")
            if prefix in codes:
                symbols.append(codes[prefix])
                position += n
                break
        else:
            symbols.append(None)
            position += 8
    return symbols, position


def test_code_lengths(rng):
    for _ in range(200):
        frequencies = [rng.choice([0, 0, 1, rng.randint(1, 10 ** rng.randint(1, 6))]) for _ in range(16)]
        lengths = wm.code_lengths(frequencies)
        used = sum(1 for f in frequencies if f)
        check(all(n <= 8 for n in lengths), f"length over 8 for {frequencies}")
        check(all((n > 0) == (f > 0) for n, f in zip(lengths, frequencies)),
              f"unused symbol coded for {frequencies}")
        kraft = sum(2.0 ** -n for n in lengths if n)
        if used >= 2:
            check(abs(kraft - 1.0) < 1e-12, f"code not complete for {frequencies}")
    skewed = [1, 1]
    while len(skewed) < 16:
        skewed.append(skewed[-1] + skewed[-2])
    check(max(wm.code_lengths(skewed)) == 8, "skewed frequencies not limited to 8 bits")


def test_table(rng):
    for _ in range(60):
        frequencies = [rng.randint(0, 50) for _ in range(16)]
        lengths = wm.code_lengths(frequencies)
        if rng.random() < 0.3 and any(lengths):
            lengths[rng.choice([s for s in range(16) if lengths[s]])] = 0
        table = wm.build_table(lengths)
        for window in range(256):
            bits = format(window, "08b")
            symbols, _ = sequential_decode(bits + "0" * 32, lengths, 4)
            entry = table[window]
            used = 0
            for index in range(4):
                cumulative = entry >> (16 + 4 * index) & 0xF
                symbol = entry >> (4 * index) & 0xF
                if cumulative == 0:
                    break
                check(symbols[index] == symbol, f"table symbol {index} of window {window:02x}")
                step = [n for s, n in enumerate(lengths) if s == symbol][0]
                used += step
                check(cumulative == used, f"table length {index} of window {window:02x}")
            decoded, _ = sequential_decode(bits[used:], lengths, 1)
            room = decoded[0] is not None and used + lengths[decoded[0]] <= 8
            check(index == 4 or not room, f"table stops early at window {window:02x}")


def test_round_trip(rng):
    sizes = [0, 1, 2, 3, 15, 16, 17, 31, 255, 4096] + [rng.randint(1, 900) for _ in range(60)]
    for size in sizes:
        symbols = random_symbols(rng, size)
        block = gc.make_block(rng, symbols, 0)
        header = wm.parse_header(*block.header_beats())
        check(not header["code_error"], f"N={size}: code flagged")
        check(header["offsets_valid"], f"N={size}: offsets flagged")
        weights, flags = wm.decode_block(header, block.payload)
        check(weights == expected_weights(block), f"N={size}: round trip differs")
        check(flags == 0, f"N={size}: flags {flags:x}")
        counts = header["counts"]
        for c, pairs in enumerate(wm.chunk_pairs(size)):
            if not pairs:
                check(counts[c] == 0, f"N={size}: chunk {c} without pairs has words")


def test_held_bound(rng):
    # replay the refill rule and check the buffer bound of 47 bits
    for _ in range(30):
        size = rng.randint(1, 3000)
        block = gc.make_block(rng, random_symbols(rng, size), 0)
        words = gc.chunk_contents(block.symbols, block.lengths)
        bits = gc.chunk_pair_bits(block.lengths, words, size)
        pairs = wm.chunk_pairs(size)
        taken = [0] * wm.CHUNKS
        consumed = [0] * wm.CHUNKS
        done = [0] * wm.CHUNKS
        for r in range(wm.round_count(size)):
            for c in range(wm.CHUNKS):
                if 32 * taken[c] - consumed[c] < 16 and taken[c] < len(words[c]):
                    taken[c] += 1
                held = 32 * taken[c] - consumed[c]
                check(held <= 47, f"N={size}: chunk {c} holds {held} bits")
                if done[c] < len(pairs[c]) and pairs[c][done[c]] // wm.CHUNKS == r:
                    check(bits[c][done[c]] <= min(16, held) or taken[c] == len(words[c]),
                          f"N={size}: chunk {c} runs dry in round {r}")
                    consumed[c] += bits[c][done[c]]
                    done[c] += 1
        check(taken == [len(w) for w in words], f"N={size}: words left over")


def test_stream(rng):
    streams = {}
    blocks = {}
    for dest in range(8):
        count = rng.randint(0, 5)
        blocks[dest] = [gc.make_block(rng, random_symbols(rng, rng.choice([0, 1, 2, 17, 300])),
                                      8 * k + dest) for k in range(count)]
        packets = wm.destination_packets(blocks[dest])
        configs = [[wm.config_beat(wm.OP_ECHO, dest, rng.getrandbits(64))]
                   for _ in range(count + 1)]
        streams[dest] = wm.with_configs(packets, configs)
    items = wm.interleave(streams)
    decoder, _ = wm.run_stream(items)
    check(decoder.all_idle(), "stream does not end idle")
    check(decoder.flags == 0, f"stream raises flags {wm.describe_flags(decoder.flags)}")
    for dest in range(8):
        decoded = [weights for _, weights in decoder.blocks[dest]]
        check(decoded == [expected_weights(b) for b in blocks[dest]], f"stream differs on {dest}")
        beats = sum(-(-b.weights // 16) for b in blocks[dest])
        check(len(decoder.east[dest]) == beats, f"beat count differs on {dest}")
    answers = len(decoder.status) // 2
    check(answers == sum(len(blocks[d]) + 1 for d in range(8)), "config answers missing")
    check(all(decoder.status[2 * i] >> 56 == wm.STATUS_ECHO for i in range(answers)), "echo type")


def test_bist():
    rng = random.Random(7)
    blocks = [gc.make_block(rng, gc.laplacian_symbols(rng, 64), 8 * k + 3) for k in range(2)]
    packets = wm.destination_packets(blocks)
    items = wm.interleave({3: packets[:2]})
    items.append((0, 0, wm.config_beat(wm.OP_BIST_START, 1)))
    items += wm.interleave({3: packets[2:]})
    items.append((0, 5, wm.config_beat(wm.OP_BIST_START, 2)))
    decoder, _ = wm.run_stream(items)
    types = [decoder.status[i] >> 56 for i in range(0, len(decoder.status), 2)]
    check(types == [wm.STATUS_BIST_REFUSED, wm.STATUS_BIST_RUN], f"BIST answers {types}")


def test_errors():
    rng = random.Random(1006)
    wanted = {
        "channel": 1 << wm.FLAG_CHANNEL,
        "kind": 1 << wm.FLAG_KIND,
        "code length": wm.partition_flag(3, wm.FLAG_CODE),
        "over-subscribed": wm.partition_flag(4, wm.FLAG_CODE),
        "empty": wm.partition_flag(5, wm.FLAG_CODE) | wm.partition_flag(5, wm.FLAG_OVERRUN),
        "incomplete": wm.partition_flag(6, wm.FLAG_OVERRUN),
        "not increasing": wm.partition_flag(7, wm.FLAG_OFFSETS),
        "offset[0]": wm.partition_flag(0, wm.FLAG_OFFSETS),
        "past L": wm.partition_flag(1, wm.FLAG_OFFSETS),
        "reads past": wm.partition_flag(0, wm.FLAG_OVERRUN),
        "0 words": wm.partition_flag(1, wm.FLAG_OVERRUN),
        "left": wm.partition_flag(2, wm.FLAG_LENGTH),
        "8 payload": wm.partition_flag(3, wm.FLAG_LENGTH),
        "no error": 0,
    }
    seen = 0
    for title, dest, packets, blocks in gc.error_segments(rng):
        decoder, _ = wm.run_stream(wm.interleave({dest: packets}))
        key = [k for k in wanted if k in title]
        check(len(key) == 1, f"no expectation for {title}")
        if len(key) != 1:
            continue
        flags = decoder.flags
        check(flags == wanted[key[0]], f"{title}: flags {wm.describe_flags(flags)}")
        check(decoder.all_idle(), f"{title}: stream not framed")
        decoded = [weights for _, weights in decoder.blocks[dest]]
        check(len(decoded) == len(blocks), f"{title}: block count")
        for block, weights in zip(blocks, decoded):
            check(len(weights) == block.weights, f"{title}: weight count")
            if not block.note:
                check(weights == expected_weights(block), f"{title}: good block differs")
        seen += 1
    check(seen == len(wanted), "error segments missing")

    # no-code window gives codebook[0] and skips 8 bits
    lengths = [0] * 16
    lengths[3] = 1
    words = [[0xFF000000]] + [[]] * (wm.CHUNKS - 1)
    block = gc.custom_block(rng, [3, 3], lengths, 0, words, "error")
    header = wm.parse_header(*block.header_beats())
    weights, flags = wm.decode_block(header, block.payload)
    check(weights == [block.codebook[0], block.codebook[3]], f"no-code window gives {weights}")
    check(flags == 1 << wm.FLAG_OVERRUN, "no-code window flag")


def test_joined_rounds(rng):
    # a beat of several rounds: the dry block decodes with a refill every round only
    for channel in range(4):
        block = gc.dry_block(rng, channel)
        header = wm.parse_header(*block.header_beats())
        weights, flags = wm.decode_block(header, block.payload)
        check(weights == expected_weights(block) and flags == 0, f"dry block {channel}: round trip")
        found = gc.beat_refill_dry(block)
        if wm.CHUNKS < wm.PAIRS_PER_BEAT:
            check(found is not None, f"dry block {channel}: no chunk dry with one refill a beat")
        else:
            check(found is None, f"dry block {channel}: a refill a beat is a refill a round at C = 8")

    # a pattern of 16 weights reaches every chunk at C = 8 and two chunks at C = 4
    reached = [set() for _ in range(wm.PAIRS_PER_BEAT)]
    for pair in range(64 * wm.PAIRS_PER_BEAT):
        reached[pair % wm.PAIRS_PER_BEAT].add(wm.chunk_of_pair(pair))
    wanted = wm.CHUNKS if wm.CHUNKS == wm.PAIRS_PER_BEAT else 2
    check(all(len(chunks) == wanted for chunks in reached), f"16-weight pattern reaches {reached}")


def main():
    for lanes in (4, 2):
        wm.set_lanes(lanes)
        rng = random.Random(2024)
        for test in (test_code_lengths, test_table, test_round_trip, test_held_bound, test_stream,
                     test_joined_rounds):
            test(rng)
        test_bist()
        test_errors()
    if failures:
        print(f"{len(failures)} checks failed")
        sys.exit(1)
    print("model self-test passed")


if __name__ == "__main__":
    main()
