import os
from dataclasses import dataclass, field

LANES = 4
CHUNKS = 2 * LANES
PAIRS_PER_BEAT = 8
MAX_LENGTH = 8
SYMBOLS = 16

KIND_HEADER = 0x1
KIND_CONFIG = 0x2

OP_ECHO = 0x00
OP_READ_STATUS = 0x01
OP_BIST_START = 0x02

STATUS_ECHO = 0x00
STATUS_READ = 0x01
STATUS_BIST_RUN = 0x02
STATUS_BIST_REFUSED = 0x03
STATUS_UNKNOWN = 0x0F

FLAG_CODE = 0
FLAG_OFFSETS = 1
FLAG_OVERRUN = 2
FLAG_LENGTH = 3
FLAG_CHANNEL = 32
FLAG_KIND = 33

MASK64 = (1 << 64) - 1


def set_lanes(lanes):
    # the second header beat holds at most 16 offsets
    global LANES, CHUNKS
    if not 1 <= lanes <= 8:
        raise ValueError(f"no stream format for LANES = {lanes}")
    LANES = lanes
    CHUNKS = 2 * lanes


def partition_flag(partition, flag):
    return 1 << (4 * partition + flag)


def macro_flag(partition, lane, table):
    # BIST result bit of a macro, table a = 0 and b = 1, at any lane count
    return 1 << (8 * partition + 2 * lane + table)


def describe_flags(flags):
    names = ["code", "offsets", "overrun", "length"]
    found = []
    for partition in range(8):
        for index, name in enumerate(names):
            if flags >> (4 * partition + index) & 1:
                found.append(f"{name}{partition}")
    if flags >> FLAG_CHANNEL & 1:
        found.append("channel")
    if flags >> FLAG_KIND & 1:
        found.append("kind")
    return " ".join(found) if found else "none"


# length-limited code (package-merge)

def code_lengths(frequencies, max_length=MAX_LENGTH):
    used = [s for s in range(len(frequencies)) if frequencies[s] > 0]
    lengths = [0] * len(frequencies)
    if not used:
        return lengths
    if len(used) == 1:
        lengths[used[0]] = 1
        return lengths
    assert len(used) <= 1 << max_length

    leaves = sorted(((frequencies[s], (s,)) for s in used), key=lambda item: item[0])
    current = list(leaves)
    for _ in range(max_length - 1):
        packages = []
        for index in range(0, len(current) - 1, 2):
            first, second = current[index], current[index + 1]
            packages.append((first[0] + second[0], first[1] + second[1]))
        current = sorted(leaves + packages, key=lambda item: item[0])

    for _, symbols in current[:2 * len(used) - 2]:
        for s in symbols:
            lengths[s] += 1
    return lengths


def effective_lengths(lengths):
    return [n if 1 <= n <= MAX_LENGTH else 0 for n in lengths]


def kraft_over_one(lengths):
    total = sum(1 << (MAX_LENGTH - n) for n in effective_lengths(lengths) if n)
    return total > 1 << MAX_LENGTH


def canonical_codes(lengths):
    # codes that do not fit their length are left out
    lengths = effective_lengths(lengths)
    order = sorted((n, s) for s, n in enumerate(lengths) if n)
    codes = {}
    code = 0
    previous = None
    for n, s in order:
        if previous is not None:
            code = (code + 1) << (n - previous)
        previous = n
        if code < 1 << n:
            codes[s] = (code, n)
    return codes


# decode table

def first_codes(lengths):
    lengths = effective_lengths(lengths)
    count = [0] * (MAX_LENGTH + 1)
    for n in lengths:
        if n:
            count[n] += 1
    first = [0] * (MAX_LENGTH + 2)
    base = [0] * (MAX_LENGTH + 2)
    for n in range(1, MAX_LENGTH + 1):
        first[n + 1] = (first[n] + count[n]) << 1
        base[n + 1] = base[n] + count[n]
    sorted_symbols = [s for n, s in sorted((n, s) for s, n in enumerate(lengths) if n)]
    return count, first, base, sorted_symbols


def decode_window(window, tables):
    count, first, base, sorted_symbols = tables
    for n in range(1, MAX_LENGTH + 1):
        prefix = window >> (MAX_LENGTH - n)
        if first[n] <= prefix < first[n] + count[n]:
            return sorted_symbols[base[n] + prefix - first[n]], n
    return None


def build_table(lengths):
    # symbol i at bits 4i+3:4i, cumulative length at 16+4i+3:16+4i
    tables = first_codes(lengths)
    table = []
    for window in range(256):
        entry = 0
        used = 0
        for index in range(4):
            found = decode_window((window << used) & 0xFF, tables)
            if found is None:
                break
            symbol, n = found
            if used + n > MAX_LENGTH:
                break
            used += n
            entry |= symbol << (4 * index)
            entry |= used << (16 + 4 * index)
        table.append(entry)
    return table


# block layout

def pair_count(weights):
    return (weights + 1) // 2


def round_count(weights):
    return (pair_count(weights) + CHUNKS - 1) // CHUNKS


def chunk_of_pair(pair):
    return (pair % CHUNKS + pair // CHUNKS) % CHUNKS


def chunk_pairs(weights):
    pairs = [[] for _ in range(CHUNKS)]
    for pair in range(pair_count(weights)):
        pairs[chunk_of_pair(pair)].append(pair)
    return pairs


@dataclass
class Block:
    channel: int
    weights: int
    lengths: list
    codebook: list
    offsets: list
    words: int
    payload: list
    last: bool = False
    symbols: list = field(default_factory=list)
    note: str = ""

    def header_beats(self):
        beat0 = KIND_HEADER << 252
        beat0 |= int(self.last) << 248
        beat0 |= (self.channel & 0xFFFF) << 232
        beat0 |= (self.weights & 0xFFFF) << 216
        beat0 |= (self.words & 0xFFFF) << 200
        for s in range(SYMBOLS):
            beat0 |= (self.lengths[s] & 0xF) << (136 + 4 * s)
            beat0 |= (self.codebook[s] & 0xFF) << (8 + 8 * s)
        beat1 = 0
        for c in range(CHUNKS):
            beat1 |= (self.offsets[c] & 0xFFFF) << (16 * c)
        return [beat0, beat1]

    def payload_beats(self):
        beats = []
        for start in range(0, self.words, 8):
            beat = 0
            for index, word in enumerate(self.payload[start:start + 8]):
                beat |= (word & 0xFFFFFFFF) << (32 * index)
            beats.append(beat)
        return beats


def config_beat(opcode, tag, data=0):
    return KIND_CONFIG << 252 | (opcode & 0xFF) << 240 | (tag & 0xFF) << 232 | (data & ((1 << 232) - 1))


def bits_to_words(value, bits):
    words = []
    padded = -(-bits // 32) * 32
    value <<= padded - bits
    for index in range(padded // 32):
        words.append(value >> (padded - 32 * (index + 1)) & 0xFFFFFFFF)
    return words


def refill_order():
    # test hook: a broken encoder that serves the chunks in reverse order
    if os.environ.get("WDEC_MODEL_BREAK") == "refill":
        return list(reversed(range(CHUNKS)))
    return list(range(CHUNKS))


def arrange_payload(chunk_words, chunk_bits, weights, counts=None):
    # words that no chunk takes go last, where the decoder drops them
    if counts is None:
        counts = [len(words) for words in chunk_words]
    taken = [0] * CHUNKS
    consumed = [0] * CHUNKS
    done = [0] * CHUNKS
    pairs = chunk_pairs(weights)
    order = []
    for r in range(round_count(weights)):
        for c in refill_order():
            held = 32 * taken[c] - consumed[c]
            if held < 16 and taken[c] < counts[c]:
                order.append(chunk_words[c][taken[c]] if taken[c] < len(chunk_words[c]) else 0)
                taken[c] += 1
        for c in range(CHUNKS):
            if done[c] < len(pairs[c]) and pairs[c][done[c]] // CHUNKS == r:
                consumed[c] += chunk_bits[c][done[c]]
                done[c] += 1
    for c in range(CHUNKS):
        order.extend(chunk_words[c][taken[c]:])
    return order


def encode_block(symbols, lengths, codebook, channel, last=False):
    codes = canonical_codes(lengths)
    weights = len(symbols)
    pairs = chunk_pairs(weights)
    chunk_words = []
    chunk_bits = []
    for c in range(CHUNKS):
        value = 0
        bits = 0
        pair_bits = []
        for pair in pairs[c]:
            start = bits
            for index in (2 * pair, 2 * pair + 1):
                if index < weights:
                    code, n = codes[symbols[index]]
                    value = value << n | code
                    bits += n
            pair_bits.append(bits - start)
        chunk_words.append(bits_to_words(value, bits))
        chunk_bits.append(pair_bits)
    return assemble_block(chunk_words, chunk_bits, symbols, lengths, codebook, channel, last)


def assemble_block(chunk_words, chunk_bits, symbols, lengths, codebook, channel, last=False):
    weights = len(symbols)
    offsets = []
    total = 0
    for words in chunk_words:
        offsets.append(total)
        total += len(words)
    payload = arrange_payload(chunk_words, chunk_bits, weights)
    return Block(channel, weights, list(lengths), list(codebook), offsets, total, payload,
                 last, list(symbols))


# decoder

class ChunkReader:
    def __init__(self, count):
        self.count = count
        self.words = []
        self.position = 0

    def window(self):
        index = self.position // 32
        shift = self.position % 32
        high = self.words[index] if index < len(self.words) else 0
        low = self.words[index + 1] if index + 1 < len(self.words) else 0
        return ((high << 32 | low) >> (56 - shift)) & 0xFF


def decode_block(header, payload):
    weights = header["weights"]
    words = header["words"]
    table = build_table(header["lengths"])
    counts = header["counts"]
    readers = [ChunkReader(counts[c]) for c in range(CHUNKS)]
    pairs = chunk_pairs(weights)
    done = [0] * CHUNKS
    consumed = [0] * CHUNKS
    output = [0] * weights
    flags = 0
    next_word = 0

    for r in range(round_count(weights)):
        for c in range(CHUNKS):
            reader = readers[c]
            held = 32 * len(reader.words) - consumed[c]
            if held < 16 and len(reader.words) < reader.count:
                reader.words.append(payload[next_word])
                next_word += 1

        for j in range(CHUNKS):
            pair = r * CHUNKS + j
            if pair >= pair_count(weights):
                continue
            c = (j + r) % CHUNKS
            reader = readers[c]
            assert pairs[c][done[c]] == pair
            for index in (2 * pair, 2 * pair + 1):
                if index >= weights:
                    continue
                if len(reader.words) < reader.count:
                    assert reader.position + 8 <= 32 * len(reader.words)
                entry = table[reader.window()]
                used = entry >> 16 & 0xF
                symbol = entry & 0xF
                if used == 0:
                    used = 8
                    flags |= 1 << FLAG_OVERRUN
                reader.position += used
                if reader.position > 32 * reader.count:
                    flags |= 1 << FLAG_OVERRUN
                output[index] = header["codebook"][symbol] & 0xFF
            consumed[c] = reader.position
            done[c] += 1

    if next_word < words:
        flags |= 1 << FLAG_LENGTH
    if not header["offsets_valid"]:
        # offsets is the only flag of such a block
        flags = 0
    return output, flags


def weights_to_beats(weights):
    beats = []
    for start in range(0, len(weights), 16):
        beat = 0
        for index, value in enumerate(weights[start:start + 16]):
            beat |= (value & 0xFF) << (8 * index)
        beats.append(beat)
    return beats


def parse_header(beat0, beat1):
    header = {
        "last": bool(beat0 >> 248 & 1),
        "channel": beat0 >> 232 & 0xFFFF,
        "weights": beat0 >> 216 & 0xFFFF,
        "words": beat0 >> 200 & 0xFFFF,
        "lengths": [beat0 >> (136 + 4 * s) & 0xF for s in range(SYMBOLS)],
        "codebook": [beat0 >> (8 + 8 * s) & 0xFF for s in range(SYMBOLS)],
        "offsets": [beat1 >> (16 * c) & 0xFFFF for c in range(CHUNKS)],
    }
    offsets = header["offsets"]
    words = header["words"]
    valid = offsets[0] == 0 and all(offsets[c + 1] >= offsets[c] for c in range(CHUNKS - 1))
    valid = valid and offsets[-1] <= words
    header["offsets_valid"] = valid
    if valid:
        header["counts"] = [offsets[c + 1] - offsets[c] for c in range(CHUNKS - 1)]
        header["counts"].append(words - offsets[-1])
    else:
        header["counts"] = [0] * CHUNKS
    lengths = header["lengths"]
    header["code_error"] = (any(n > MAX_LENGTH for n in lengths)
                            or not any(effective_lengths(lengths))
                            or kraft_over_one(lengths))
    return header


class Destination:
    def __init__(self):
        self.headers = []
        self.first_beat = None
        self.payload = []
        self.in_payload = False

    def idle(self):
        return not self.headers and self.first_beat is None


class Decoder:
    def __init__(self):
        self.destinations = [Destination() for _ in range(8)]
        self.east = [[] for _ in range(8)]
        self.status = []
        self.flags = 0
        self.blocks = [[] for _ in range(8)]

    def feed(self, dest, data):
        state = self.destinations[dest]
        if state.in_payload:
            self._payload_beat(dest, data)
            return
        if state.first_beat is not None:
            header = parse_header(state.first_beat, data)
            state.first_beat = None
            self._header(dest, header)
            return
        kind = data >> 252 & 0xF
        if kind == KIND_HEADER:
            state.first_beat = data
        elif kind == KIND_CONFIG:
            self._config(data)
        else:
            self.flags |= 1 << FLAG_KIND

    def all_idle(self):
        return all(state.idle() for state in self.destinations)

    def counts(self):
        return [len(beats) for beats in self.east] + [len(self.status)]

    def _header(self, dest, header):
        if header["channel"] % 8 != dest:
            self.flags |= 1 << FLAG_CHANNEL
        if header["code_error"]:
            self.flags |= partition_flag(dest, FLAG_CODE)
        if not header["offsets_valid"]:
            self.flags |= partition_flag(dest, FLAG_OFFSETS)
        state = self.destinations[dest]
        state.headers.append(header)
        if header["last"] or len(state.headers) == 2:
            self._start_payload(dest)

    def _start_payload(self, dest):
        state = self.destinations[dest]
        state.in_payload = True
        state.payload = []
        if state.headers[0]["words"] == 0:
            self._finish_block(dest)

    def _payload_beat(self, dest, data):
        state = self.destinations[dest]
        for index in range(8):
            state.payload.append(data >> (32 * index) & 0xFFFFFFFF)
        if len(state.payload) >= state.headers[0]["words"]:
            self._finish_block(dest)

    def _finish_block(self, dest):
        state = self.destinations[dest]
        header = state.headers.pop(0)
        weights, flags = decode_block(header, state.payload[:header["words"]])
        self.flags |= flags << (4 * dest)
        self.east[dest].extend(weights_to_beats(weights))
        self.blocks[dest].append((header, weights))
        state.in_payload = False
        state.payload = []
        if state.headers and state.headers[0]["last"]:
            self._start_payload(dest)

    def _config(self, data):
        opcode = data >> 240 & 0xFF
        tag = data >> 232 & 0xFF
        if opcode == OP_ECHO:
            answer = (STATUS_ECHO, data & MASK64)
        elif opcode == OP_READ_STATUS:
            answer = (STATUS_READ, self.flags)
            self.flags = 0
        elif opcode == OP_BIST_START:
            if self.all_idle():
                answer = (STATUS_BIST_RUN, 0)
            else:
                answer = (STATUS_BIST_REFUSED, 0)
        else:
            answer = (STATUS_UNKNOWN, data & MASK64)
        kind, value = answer
        self.status.append(kind << 56 | tag << 48)
        self.status.append(value)


# stream writer

def destination_packets(blocks):
    for index, block in enumerate(blocks):
        block.last = index == len(blocks) - 1
    packets = []
    if not blocks:
        return packets
    packets.append(("header", blocks[0].header_beats()))
    for index in range(1, len(blocks)):
        packets.append(("header", blocks[index].header_beats()))
        packets.append(("payload", blocks[index - 1].payload_beats()))
    packets.append(("payload", blocks[-1].payload_beats()))
    return packets


def with_configs(packets, configs):
    # configs[i] goes ahead of header i, the rest after the last payload
    result = []
    header_index = 0
    for kind, beats in packets:
        if kind == "header":
            if header_index < len(configs):
                result.extend(("config", [beat]) for beat in configs[header_index])
            header_index += 1
        result.append((kind, beats))
    for extra in configs[header_index:]:
        result.extend(("config", [beat]) for beat in extra)
    return result


def interleave(streams):
    queues = {dest: [beat for _, beats in packets for beat in beats]
              for dest, packets in streams.items()}
    positions = {dest: 0 for dest in queues}
    items = []
    while any(positions[dest] < len(queues[dest]) for dest in queues):
        for dest in sorted(queues):
            if positions[dest] < len(queues[dest]):
                items.append((0, dest, queues[dest][positions[dest]]))
                positions[dest] += 1
    return items


def barrier(wait=0):
    return (1, 0, wait & 0xFFFF)


def run_stream(items):
    # each barrier carries the beat counts expected up to it
    decoder = Decoder()
    lines = []
    for op, dest, data in items:
        if op == 0:
            decoder.feed(dest, data)
        else:
            data &= 0xFFFF
            for index, count in enumerate(decoder.counts()):
                data |= (count & 0xFFFF) << (16 + 16 * index)
        lines.append((op, dest, data))
    return decoder, lines
