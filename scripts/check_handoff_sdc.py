#!/usr/bin/env python3
"""Time the hand-off netlist and parasitics of each level under the hand-off
constraints and under the project's, mode by mode at SS and FF, and compare
the worst setup and hold slack of every port group."""

import argparse
import concurrent.futures
import csv
import os
import shutil
import subprocess
import sys

MODES = ("func", "bist", "shift")
CORNERS = {"SS": "slow", "FF": "fast"}
GROUPS = ("west_in", "west_out", "east_in", "east_out", "test", "rst_n")
SIGNOFF_INSTALL = "/opt/signoff"
TOLERANCE = 1.0
SESSION = "scripts/check_handoff_timing.tcl"


def level_files(handoff, levels, level, mode, corner):
    """Netlist, parasitics and block views of one level, as the hand-off folder holds them."""
    part = levels["partition"]
    folder = handoff if level == levels["top"] else os.path.join(handoff, part)
    files = {
        "netlist": os.path.join(folder, f"{level}.v"),
        "spef": os.path.join(folder, f"{level}.spef"),
        "sdc": os.path.join(folder, f"{level}.{mode}.sdc"),
        "block_libs": "",
    }
    if level == levels["top"]:
        view = "shift_" if mode == "shift" else ""
        files["block_libs"] = os.path.join(handoff, part, f"{part}_{view}{CORNERS[corner]}.lib")
    return files


def run_session(job):
    """One timer session; the hand-off's run under a file trace that shows what it opened."""
    kind, role, level, mode, corner, files, out, sdc = job
    name = f"{level}.{mode}.{corner}.{kind}"
    env = dict(os.environ, HANDOFF_LEVEL=level, HANDOFF_ROLE=role, HANDOFF_CORNER=corner,
               HANDOFF_NETLIST=files["netlist"], HANDOFF_SPEF=files["spef"],
               HANDOFF_BLOCK_LIBS=files["block_libs"], HANDOFF_SDC=sdc,
               HANDOFF_PATCHED_SEQ=os.path.join(out, "liberty", name),
               HANDOFF_OUT=os.path.join(out, name + ".tsv"))
    command = ["sta", "-no_init", "-exit", SESSION]
    trace = os.path.join(out, name + ".trace")
    if kind == "handoff":
        command = ["strace", "-f", "-qq", "-e", "trace=%file", "-o", trace] + command
    log = os.path.join(out, name + ".log")
    if os.path.exists(env["HANDOFF_OUT"]):
        os.remove(env["HANDOFF_OUT"])
    with open(log, "w") as handle:
        status = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT).returncode
    problems = []
    if status != 0 or not os.path.exists(env["HANDOFF_OUT"]):
        problems.append(f"session failed, see {log}")
    if kind == "handoff":
        if not os.path.exists(trace):
            problems.append("no file trace")
        else:
            with open(trace) as handle:
                opened = sorted({line.split('"')[1] for line in handle
                                 if f'"{SIGNOFF_INSTALL}' in line})
            if opened:
                problems.append(f"read {', '.join(opened)}")
            os.remove(trace)
    shutil.rmtree(env["HANDOFF_PATCHED_SEQ"], ignore_errors=True)
    slacks = {}
    if not problems:
        with open(env["HANDOFF_OUT"]) as handle:
            for row in csv.reader(handle, delimiter="\t"):
                slacks[row[0]] = (row[1], row[2])
    return name, problems, slacks


def compare(project, handoff):
    """Differences of one group's two slacks, or the reason they cannot be compared."""
    results = []
    for check, ours, theirs in zip(("setup", "hold"), project, handoff):
        if ours == "none" and theirs == "none":
            results.append((check, "untimed in both", True, ours, theirs))
        elif "none" in (ours, theirs):
            results.append((check, "timed under one set only", False, ours, theirs))
        else:
            difference = float(theirs) - float(ours)
            results.append((check, f"{difference:+.3f} ps", abs(difference) <= TOLERANCE, ours, theirs))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="the hand-off folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--part-level", default=os.environ.get("PART_LEVEL", "wdec_partition"))
    parser.add_argument("--top-level", default=os.environ.get("TOP_LEVEL", "auklet_wdec"))
    parser.add_argument("--levels", nargs="+", help="the partition, the top or both (default)")
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    args = parser.parse_args()
    levels = {"partition": args.part_level, "top": args.top_level}
    roles = {level: role for role, level in levels.items()}
    args.levels = args.levels or list(roles)
    unknown = [level for level in args.levels if level not in roles]
    if unknown:
        parser.error(f"--levels takes {args.part_level} or {args.top_level}, not {' '.join(unknown)}")
    os.makedirs(args.out, exist_ok=True)
    if shutil.which("strace") is None or shutil.which("sta") is None:
        print("FAIL tools: strace and sta must both be on the path")
        return 1

    jobs = []
    failed = 0
    for level in args.levels:
        for mode in args.modes:
            for corner in args.corners:
                files = level_files(args.handoff, levels, level, mode, corner)
                missing = [path for key, path in files.items()
                           if path and key != "sdc" and not os.path.exists(path)]
                if missing or not os.path.exists(files["sdc"]):
                    print(f"FAIL inputs/{level}/{mode}/{corner}: missing {' '.join(missing or [files['sdc']])}")
                    failed += 1
                    continue
                jobs.append(("project", roles[level], level, mode, corner, files, args.out,
                             f"constraints/{level}.{mode}.sdc"))
                jobs.append(("handoff", roles[level], level, mode, corner, files, args.out, files["sdc"]))
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        sessions = {name: (problems, slacks) for name, problems, slacks in pool.map(run_session, jobs)}

    table = []
    timed = {(level, group): False for level in args.levels for group in GROUPS}
    passed = 0
    for level in args.levels:
        for mode in args.modes:
            for corner in args.corners:
                key = f"{level}.{mode}.{corner}"
                if f"{key}.project" not in sessions:
                    continue
                broken = False
                for kind in ("project", "handoff"):
                    problems, _ = sessions[f"{key}.{kind}"]
                    if problems:
                        print(f"FAIL session/{level}/{mode}/{corner}/{kind}: {'; '.join(problems)}")
                        failed += 1
                        broken = True
                if broken:
                    continue
                project = sessions[f"{key}.project"][1]
                handoff = sessions[f"{key}.handoff"][1]
                for group in GROUPS:
                    if group not in project or group not in handoff:
                        print(f"FAIL group/{level}/{mode}/{corner}/{group}: not reported")
                        failed += 1
                        continue
                    for check, text, good, ours, theirs in compare(project[group], handoff[group]):
                        table.append((level, mode, corner, group, check, ours, theirs, text))
                        if ours != "none":
                            timed[(level, group)] = True
                        if good:
                            passed += 1
                        else:
                            print(f"FAIL {check}/{level}/{mode}/{corner}/{group}: project {ours}, hand-off {theirs} ({text})")
                            failed += 1
    for (level, group), seen in timed.items():
        if not seen and any(row[0] == level for row in table):
            print(f"FAIL group/{level}/{group}: untimed in every mode and corner")
            failed += 1

    with open(os.path.join(args.out, "comparison.tsv"), "w") as handle:
        handle.write("level\tmode\tcorner\tgroup\tcheck\tproject_ps\thandoff_ps\tdifference\n")
        for row in table:
            handle.write("\t".join(row) + "\n")
    differences = [abs(float(row[6]) - float(row[5])) for row in table if "none" not in row[5:7]]
    if differences:
        print(f"largest difference {max(differences):.3f} ps over {len(differences)} timed group checks, "
              f"table in {os.path.join(args.out, 'comparison.tsv')}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not table else 0


if __name__ == "__main__":
    sys.exit(main())
