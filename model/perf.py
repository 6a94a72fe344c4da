import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases as gc
import wdec_model as wm


class Context:
    def __init__(self, chunk):
        self.chunk = chunk
        self.block = 0
        self.reset_block()
        self.popped = 0
        self.completed = []

    def reset_block(self):
        self.bits = ""
        self.count = 0
        self.position = 0
        self.arrivals = []
        self.symbols = []
        self.taken = 0
        self.pair_bits = []
        self.prefix = [0]
        self.first_pair = 0
        self.granted = -1

    def fill(self, cycle):
        arrived = len(self.arrivals) - int(bool(self.arrivals) and self.arrivals[-1] > cycle)
        return 32 * arrived - self.position

    def finished(self):
        return self.taken == len(self.symbols)


class Partition:
    def __init__(self, blocks, depth, delay=0):
        self.blocks = blocks
        self.depth = depth
        self.delay = delay
        self.tables = [wm.build_table(block.lengths) for block in blocks]
        self.contexts = [Context(c) for c in range(wm.CHUNKS)]
        self.router_block = 0
        self.router_round = 0
        self.packer_block = 0
        self.packer_round = 0
        self.useful_reads = 0
        self.pair_total = [0] * wm.CHUNKS
        self.start = {}
        for index, block in enumerate(blocks):
            self.start[index] = list(self.pair_total)
            for c, pairs in enumerate(wm.chunk_pairs(block.weights)):
                self.pair_total[c] += len(pairs)
        for context in self.contexts:
            self.load(context, 0)

    def load(self, context, index):
        context.block = index
        context.reset_block()
        if index >= len(self.blocks):
            return
        block = self.blocks[index]
        words = gc.chunk_contents(block.symbols, block.lengths)[context.chunk]
        context.bits = "".join(format(w, "032b") for w in words)
        context.count = len(words)
        codes = wm.canonical_codes(block.lengths)
        context.first_pair = self.start[index][context.chunk]
        for ordinal, pair in enumerate(wm.chunk_pairs(block.weights)[context.chunk]):
            bits = 0
            for weight in (2 * pair, 2 * pair + 1):
                if weight < block.weights:
                    length = codes[block.symbols[weight]][1]
                    complete = weight == 2 * pair + 1 or weight == block.weights - 1
                    context.symbols.append((length, ordinal, complete))
                    bits += length
            context.pair_bits.append(bits)
        context.prefix = [0]
        for bits in context.pair_bits:
            context.prefix.append(context.prefix[-1] + bits)

    def reported(self, context, cycle):
        if context.block != self.router_block:
            return False
        r = self.router_round
        if r == 0:
            return True
        if context.granted < r - 1:
            return False
        return self.pair_done_round(context, r - 1, cycle)

    def pair_done_round(self, context, r, cycle):
        # every chunk has exactly one pair in each round but the last
        global_ordinal = context.first_pair + r
        return (global_ordinal < len(context.completed)
                and context.completed[global_ordinal] < cycle)

    def need(self, context, r):
        held = 32 * len(context.arrivals) - context.prefix[min(r, len(context.prefix) - 1)]
        return held < 16 and len(context.arrivals) < context.count

    def route(self, cycle):
        if self.router_block >= len(self.blocks):
            return
        if not all(self.reported(c, cycle) for c in self.contexts):
            return
        r = self.router_round
        for context in self.contexts:
            if self.need(context, r):
                context.arrivals.append(cycle + 1 + self.delay)
            context.granted = r
        self.router_round += 1
        if self.router_round >= wm.round_count(self.blocks[self.router_block].weights):
            self.router_block += 1
            self.router_round = 0

    def advance_blocks(self):
        for context in self.contexts:
            while context.block < min(self.router_block, len(self.blocks)) and context.finished():
                self.load(context, context.block + 1)

    def pack(self, cycle):
        if self.packer_block >= len(self.blocks):
            return False
        block = self.blocks[self.packer_block]
        pairs = wm.pair_count(block.weights)
        n = self.packer_round
        needed = []
        for j in range(wm.CHUNKS):
            pair = n * wm.CHUNKS + j
            if pair >= pairs:
                continue
            c = (j + n) % wm.CHUNKS
            context = self.contexts[c]
            ordinal = self.start[self.packer_block][c] + n
            if ordinal >= len(context.completed) or context.completed[ordinal] >= cycle:
                return False
            needed.append(context)
        for context in needed:
            context.popped += 1
        self.packer_round += 1
        if self.packer_round >= wm.round_count(block.weights):
            self.packer_block += 1
            self.packer_round = 0
        return True

    def read(self, context, cycle):
        if context.block >= len(self.blocks) or context.finished():
            return
        table = self.tables[context.block]
        window = int((context.bits[context.position:context.position + 8]).ljust(8, "0"), 2)
        entry = table[window]
        fill = context.fill(cycle)
        no_word_left = len(context.arrivals) == context.count and all(
            t <= cycle for t in context.arrivals)
        used = 0
        taken = 0
        for index in range(4):
            cumulative = entry >> (16 + 4 * index) & 0xF
            if cumulative == 0 or context.taken >= len(context.symbols):
                break
            length, ordinal, complete = context.symbols[context.taken]
            global_ordinal = context.first_pair + ordinal
            if complete and global_ordinal >= context.popped + self.depth:
                break
            if cumulative > fill and not no_word_left:
                break
            used = cumulative
            context.taken += 1
            taken += 1
            if complete:
                context.completed.append(cycle)
        context.position += used
        if taken:
            self.useful_reads += 1

    def run(self, limit=10 ** 6):
        total_beats = sum(wm.round_count(b.weights) for b in self.blocks)
        beats = 0
        cycle = 0
        while beats < total_beats:
            if cycle > limit:
                raise RuntimeError("decode model hangs")
            for lane in range(wm.LANES):
                self.read(self.contexts[2 * lane + cycle % 2], cycle)
            if self.pack(cycle):
                beats += 1
            self.route(cycle)
            self.advance_blocks()
            cycle += 1
        return cycle


def rate(blocks, depth, delay=0):
    partition = Partition(blocks, depth, delay)
    cycles = partition.run()
    weights = sum(b.weights for b in blocks)
    return weights / (cycles * wm.LANES), cycles, weights / max(1, partition.useful_reads)


def workload(kind, seed, count=4, size=4096):
    rng = random.Random(seed)
    blocks = []
    for index in range(count):
        if kind == "laplacian":
            symbols = gc.laplacian_symbols(rng, size)
        else:
            symbols = gc.channel_symbols(rng, size)
        blocks.append(gc.make_block(rng, symbols, index))
    return blocks


def extreme(seed, count=4, size=4096):
    # 1-bit and 8-bit codes mixed 6 to 1
    rng = random.Random(seed)
    lengths = [1] + [8] * 15
    blocks = []
    for index in range(count):
        symbols = [0 if rng.random() < 6 / 7 else rng.randint(1, 15) for _ in range(size)]
        blocks.append(gc.make_block(rng, symbols, index, lengths))
    return blocks


def main():
    parser = argparse.ArgumentParser(description="decode rate of one partition against the pair queue depth")
    parser.add_argument("--depths", default="2,3,4,5,6,8", help="queue depths in pairs")
    parser.add_argument("--delays", default="0,1", help="extra cycles from grant to word")
    parser.add_argument("--seeds", type=int, default=3, help="workloads of each kind")
    parser.add_argument("--target", type=float, default=2.5)
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--rates", action="store_true",
                        help="the sets of the rates and one_length cases in place of the workloads")
    args = parser.parse_args()
    wm.set_lanes(args.lanes)

    sets = {}
    if args.rates:
        for kind, parameter, _, _, blocks in gc.rate_sets():
            group = f"{kind}-{parameter}"
            number = sum(name.startswith(group + ".") for name in sets)
            sets[f"{group}.{number}"] = blocks
        rng = random.Random(1019)
        for length in range(1, 9):
            sets[f"length-{length}"] = [gc.one_length_block(rng, length, 0)]
    else:
        for kind in ("laplacian", "channel"):
            for seed in range(args.seeds):
                sets[f"{kind}-{seed}"] = workload(kind, 100 + seed + (50 if kind == "channel" else 0))
        for dest, blocks in gc.workload_blocks().items():
            sets[f"case-p{dest}"] = blocks
        sets["extreme"] = extreme(200)

    depths = [int(d) for d in args.depths.split(",")]
    delays = [int(d) for d in args.delays.split(",")]
    columns = [(delay, depth) for delay in delays for depth in depths]
    print("weights a lane a cycle, by extra grant delay d and queue depth Q (pairs)")
    print(f"{'set':12s} {'bits/w':>6s} {'sym/read':>8s} " + " ".join(f"d{d}Q{q:<3d}" for d, q in columns))
    results = {}
    for name, blocks in sets.items():
        bits = sum(32 * b.words for b in blocks) / sum(b.weights for b in blocks)
        row = []
        pooled = 0.0
        for delay, depth in columns:
            value, _, per_read = rate(blocks, depth, delay)
            results[name, delay, depth] = value
            pooled = max(pooled, per_read)
            row.append(f"{value:6.3f}")
        print(f"{name:12s} {bits:6.3f} {pooled:8.3f} " + " ".join(row), flush=True)

    if args.rates:
        groups = sorted({name.split(".")[0] for name in sets if "." in name})
        for group in groups:
            names = [name for name in sets if name.split(".")[0] == group]
            pooled = [rate(sets[name], depths[0], 0)[2] for name in names]
            print(f"{group}: {min(pooled):.2f} to {max(pooled):.2f} symbols a read")
            for delay, depth in columns:
                values = [results[name, delay, depth] for name in names]
                below = sum(value < args.target for value in values)
                print(f"  d = {delay}, Q = {depth}: {min(values):.3f} to {max(values):.3f}, "
                      f"{below} of {len(values)} under {args.target}")
        return

    workload_sets = [name for name in sets if name != "extreme"]
    chosen = None
    for depth in depths:
        if all(results[name, delay, depth] >= args.target
               for name in workload_sets for delay in delays):
            chosen = depth
            break
    if chosen is None:
        print(f"no depth reaches {args.target} weights a lane a cycle")
        sys.exit(1)
    for delay in delays:
        worst = min(results[name, delay, chosen] for name in workload_sets)
        print(f"Q = {chosen}, d = {delay}: workload minimum {worst:.3f}, "
              f"extreme code {results['extreme', delay, chosen]:.3f} weights a lane a cycle")
    print(f"smallest queue depth: Q = {chosen} pairs")


if __name__ == "__main__":
    main()
