#!/usr/bin/env python3
import argparse
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRATCH = ROOT / "build" / "bench_rates"
LEVELS = {4: "auklet_wdec", 2: "auklet_wdec_l2"}
RUN = "+test=rates"


def relative(path):
    return str(path.relative_to(ROOT))


# the sign-off command takes twelve runs a bench, so the rate run goes through a scratch
# configuration of the top that holds it alone
def run_level(lanes):
    level = LEVELS[lanes]
    folder = SCRATCH / level
    folder.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / "designs" / f"{level}.json").read_text())
    design["bench"]["plusargs"] = [RUN]
    (folder / "design.json").write_text(json.dumps(design, indent=2) + "\n")

    config = (ROOT / "signoff" / f"{level}.toml").read_text()
    stated = f'design = "designs/{level}.json"'
    if config.count(stated) != 1:
        raise SystemExit(f"signoff/{level}.toml does not name its design once")
    (folder / "bench.toml").write_text(config.replace(stated, f'design = "{relative(folder / "design.json")}"'))

    out = folder / "signoff"
    subprocess.run(["signoff", "run", relative(folder / "bench.toml"), "--only", "bench", "-j", "4",
                    "--out", relative(out)], cwd=ROOT, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    log = out / "bench" / f"run.{RUN.lstrip('+')}.log"
    lines = log.read_text().splitlines() if log.exists() else []
    return log, [line for line in lines if line.startswith(("set ", "FIGURE ", "BENCH "))]


def main():
    parser = argparse.ArgumentParser(description="the bench's rate run at both lane counts")
    parser.add_argument("--lanes", type=int, choices=(2, 4), help="one lane count only")
    args = parser.parse_args()

    passed = True
    for lanes in (4, 2):
        if args.lanes and lanes != args.lanes:
            continue
        log, lines = run_level(lanes)
        print(f"LANES = {lanes}: {relative(log)}")
        for line in lines:
            print("  " + line)
        verdict = [line for line in lines if line.startswith("BENCH ")]
        passed = passed and verdict[-1:] == ["BENCH PASS"]
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
