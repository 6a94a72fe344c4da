import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases as gc
import wdec_model as wm

DRAWS = 40
BLOCK_SIZE = 4096
MIXED_LENGTHS = (5, 6, 7, 8)
# peaked spreads in hundredths of a percent, in steps of 0.25% up to 26%, near the largest
# spread at which a code of 1.95 to 2.0 bits a weight remains
PEAKED_SPREADS = range(0, 2601, 25)


def mixed_counts(length):
    # weights on the long codes every 0.5% of the block from 1%, and the count that gives
    # 2 bits a weight
    largest = BLOCK_SIZE // (length - 1)
    counts = [round(BLOCK_SIZE * permille / 1000) for permille in range(10, 1000, 5)]
    return [count for count in counts if count < largest] + [largest]


def points():
    # (family, parameter, label) for every point of the scan
    found = []
    for length in MIXED_LENGTHS:
        for count in mixed_counts(length):
            found.append((f"mixed_{length}", count, f"mixed_{length}_{count:04d}"))
    for spread in PEAKED_SPREADS:
        found.append(("peaked", spread, f"peaked_{spread:04d}"))
    return found


def mixed_block(rng, length, count, channel):
    symbols = [rng.randint(1, 15) for _ in range(count)] + [0] * (BLOCK_SIZE - count)
    rng.shuffle(symbols)
    return gc.make_block(rng, symbols, channel, [1] + [length] * 15)


def point_sets(family, parameter, draws, seed=0):
    # every draw is four blocks for one partition, the partitions taken in turn; a seed other
    # than 0 gives further draws at the same point
    sets = []
    base = 10_000_000 * (1 + list(dict.fromkeys(f for f, _, _ in points())).index(family)) + 100 * parameter
    base += 1_000_000 * seed
    for draw in range(draws):
        rng = random.Random(base + draw)
        dest = draw % 8
        if family == "peaked":
            spread = parameter / 10000
            blocks, _ = gc.peaked_blocks(rng, spread, spread, dest)
            sets.append(("peaked", parameter // 100, f"peaked {parameter / 100:.2f}%, draw {draw}", dest, blocks))
        else:
            length = int(family.split("_")[1])
            blocks = [mixed_block(rng, length, parameter, 8 * index + dest) for index in range(4)]
            sets.append(("mixed", length, f"{family}, {parameter} long codes, draw {draw}", dest, blocks))
    return sets


def case_name(label, seed=0):
    return f"{label}_s{seed}" if seed else label


def write_point(root, label, draws=DRAWS, seed=0):
    chosen = [point for point in points() if point[2] == label]
    if not chosen:
        raise SystemExit(f"no scan point {label}")
    if not 0 <= seed <= 9 or draws > 99:
        raise SystemExit("seeds 0 to 9 and at most 99 draws keep the draws apart")
    family, parameter, _ = chosen[0]
    name = case_name(label, seed)
    items = [wm.barrier()]
    good = {dest: [] for dest in range(8)}
    entries = []
    info = ["", "sets"]
    for kind, field, text, dest, blocks in point_sets(family, parameter, draws, seed):
        entries.append((kind, field, dest, len(blocks), len(good[dest])))
        items += gc.measured_items(dest, blocks)
        good[dest] += blocks
        info += gc.set_info(text, dest, blocks)
    source = f"model/rate_scan.py --lanes {wm.LANES}"
    gc.write_case(name, items, f"Rate scan point {label}, seed {seed}, {draws} draws of four blocks.", good, info,
                  root=Path(root), source=source)
    gc.write_sets(name, entries, root=Path(root), source=source)


def main():
    parser = argparse.ArgumentParser(description="write the cases of the rate scan, one folder a point")
    parser.add_argument("labels", nargs="*", help="points to write (default: all)")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--out", help="folder of the point cases")
    parser.add_argument("--draws", type=int, default=DRAWS)
    parser.add_argument("--seed", type=int, default=0)
    parser.add_argument("--list", action="store_true", help="print the points and write nothing")
    args = parser.parse_args()
    if args.list:
        for family, parameter, label in points():
            print(family, parameter, label)
        return
    if not args.out:
        raise SystemExit("--out is needed")
    wm.set_lanes(args.lanes)
    for label in args.labels or [label for _, _, label in points()]:
        write_point(args.out, label, args.draws, args.seed)


if __name__ == "__main__":
    main()
