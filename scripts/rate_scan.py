#!/usr/bin/env python3
import argparse
import csv
import json
import multiprocessing
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import rate_scan as scan
import wdec_model as wm

# further draws at the lowest point of each family, for its floor
TAIL_SEEDS = 5
# a floor stays this far under the lowest draw before it is rounded down, because more draws
# give lower ones: the 200 further draws lowered the lowest of 40 by up to 0.017 in run rs01
MARGIN = 0.02
SET_LINE = re.compile(r"^set (\d+) \((\w+)\), partition \d+, \d+ blocks: (\d+) weights in (\d+) cycles, "
                      r"([\d.]+) payload bits a weight, ([\d.]+) weights per lane and cycle$")


def start_worker(lanes):
    wm.set_lanes(lanes)


def run_point(task):
    # write the point's case, run the bench on it and give its draws' rates
    label, seed, bench, cases, logs, draws, period = task
    scan.write_point(cases, label, draws, seed)
    name = scan.case_name(label, seed)
    command = shlex.split(bench) + ["+test=rate_scan", f"+case_root={cases}/", f"+case={name}",
                                    f"+period_ns={period}"]
    log = logs / f"{name}.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    lines = log.read_text().splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if result.returncode != 0 or not verdicts or verdicts[-1] != "BENCH PASS":
        return name, None, f"the bench did not pass (log {log})"
    rates = {}
    for line in lines:
        match = SET_LINE.match(line)
        if match:
            rates[int(match.group(1))] = float(match.group(6))
        elif line.startswith("set "):
            return name, None, f"unread set line in {log}: {line}"
    if sorted(rates) != list(range(1, draws + 1)):
        return name, None, f"{len(rates)} of {draws} draws measured (log {log})"
    shutil.rmtree(Path(cases) / name)
    return name, [rates[n] for n in sorted(rates)], None


def floor_of(rate):
    # the margin off, then down to a multiple of 0.05
    return int((rate - MARGIN) * 20 + 1e-9) / 20


def derive(results, goal):
    # each family's range of points with a draw under the goal, bounded by the points around
    # it, and the floor over that range (over the whole scan where no draw is under)
    found = {}
    for family in dict.fromkeys(f for f, _, _ in scan.points()):
        grid = [(parameter, results[label]) for f, parameter, label in scan.points() if f == family]
        under = [index for index, (_, rates) in enumerate(grid) if min(rates) < goal]
        if not under:
            found[family] = {"under": False, "floor": floor_of(min(min(rates) for _, rates in grid))}
            continue
        first, last = under[0], under[-1]
        found[family] = {
            "under": True,
            "above": grid[first - 1][0] if first > 0 else None,
            "from": grid[first][0],
            "to": grid[last][0],
            "below": grid[last + 1][0] if last + 1 < len(grid) else None,
            "floor": floor_of(min(min(rates) for _, rates in grid[first:last + 1])),
        }
    return found


def judge(found, listing, lanes):
    # the listing holds for this lane count when it names the measured range and floor of
    # every family
    faults = []
    for family, measured in found.items():
        listed = listing.get("families", {}).get(family, {}).get(str(lanes))
        if listed is None:
            faults.append(f"{family}: not listed at LANES = {lanes}")
            continue
        for key in sorted(set(measured) | set(listed)):
            if listed.get(key) != measured.get(key):
                faults.append(f"{family}: {key} listed {listed.get(key)}, measured {measured.get(key)}")
    return faults


def write_table(path, results):
    with open(path, "w", newline="") as handle:
        out = csv.writer(handle)
        out.writerow(["family", "parameter", "label", "draws", "lowest", "highest", "under"])
        for family, parameter, label in scan.points():
            rates = results[label]
            out.writerow([family, parameter, label, len(rates), f"{min(rates):.3f}", f"{max(rates):.3f}",
                          sum(rate < 2.5 for rate in rates)])


def read_table(path):
    results = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            results[row["label"]] = [float(row["lowest"]), float(row["highest"])]
    return results


def main():
    parser = argparse.ArgumentParser(description="rate scan: the bench's rate at every point, judged against the listing")
    parser.add_argument("--lanes", type=int, choices=(2, 4), required=True)
    parser.add_argument("--bench", help="command of the built testbench")
    parser.add_argument("--out", required=True, help="folder of the scan's cases, logs and table")
    parser.add_argument("--listing", default=str(ROOT / "tests" / "cases" / "rate_scan.json"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--draws", type=int, default=scan.DRAWS)
    parser.add_argument("--period", type=float, default=0.909)
    parser.add_argument("--judge-only", action="store_true", help="judge the table of an earlier scan")
    parser.add_argument("--write-listing", action="store_true",
                        help="write this lane count's ranges and floors into the listing instead of judging")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    table = out / "scan.csv"
    listing = json.loads(Path(args.listing).read_text())
    goal = listing["goal"]
    if args.judge_only:
        if not table.exists():
            raise SystemExit(f"no table {table}")
        results = read_table(table)
        missing = [label for _, _, label in scan.points() if label not in results]
        if missing:
            raise SystemExit(f"{table} lacks {len(missing)} points, the first {missing[0]}")
    else:
        if not args.bench:
            raise SystemExit("--bench is needed")
        if args.draws < listing["draws"]:
            raise SystemExit(f"the listing rests on {listing['draws']} draws a point, not {args.draws}")
        cases, logs = out / "cases", out / "logs"
        if out.exists():
            shutil.rmtree(out)
        cases.mkdir(parents=True)
        logs.mkdir()
        results = {}
        errors = []
        with multiprocessing.Pool(args.jobs, initializer=start_worker, initargs=(args.lanes,)) as pool:
            def run(tasks):
                found = {}
                for name, rates, error in pool.imap_unordered(run_point, tasks):
                    if error:
                        errors.append(f"{name}: {error}")
                    else:
                        found[name] = rates
                return found

            results = run([(label, 0, args.bench, str(cases), logs, args.draws, args.period)
                           for _, _, label in scan.points()])
            if not errors:
                lowest = {}
                for family, _, label in scan.points():
                    if family not in lowest or min(results[label]) < min(results[lowest[family]]):
                        lowest[family] = label
                tail = run([(label, seed, args.bench, str(cases), logs, args.draws, args.period)
                            for label in lowest.values() for seed in range(1, TAIL_SEEDS + 1)])
                for name, rates in tail.items():
                    results[name.rsplit("_s", 1)[0]] += rates
        if errors:
            print("\n".join(errors))
            print("RATE SCAN FAIL")
            sys.exit(1)
        write_table(table, results)

    found = derive(results, goal)
    (out / "derived.json").write_text(json.dumps(found, indent=2) + "\n")
    for family, measured in found.items():
        print(f"LANES = {args.lanes}  {family:8s}  " + ", ".join(f"{k} {v}" for k, v in measured.items()))
    if args.write_listing:
        listing["generated"] = "by scripts/rate_scan.py --write-listing from the scan at each lane count"
        for family, measured in found.items():
            listing.setdefault("families", {}).setdefault(family, {})[str(args.lanes)] = measured
        Path(args.listing).write_text(json.dumps(listing, indent=2) + "\n")
        print(f"RATE SCAN LISTING WRITTEN for LANES = {args.lanes}")
        return
    faults = judge(found, listing, args.lanes)
    for fault in faults:
        print(f"LANES = {args.lanes}  {fault}")
    print("RATE SCAN FAIL" if faults else "RATE SCAN PASS")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
