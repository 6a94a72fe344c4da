#!/usr/bin/env python3
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRATCH = ROOT / "build" / "bench_faults"
LEVELS = {2: "auklet_wdec_l2", 4: "auklet_wdec"}
RUNS = ["+test=workload", "+test=latency"]
EDGE_RUNS = ["+test=reset_edges"]
BUBBLE = "BENCH FAIL decode bubble"
EDGES = "BENCH FAIL reset edges"

# a context that waits after it enters a block before its first read of the new table
SETTLE = """    reg [1:0] settle;
    always @(posedge clk) begin
        if (reset) begin
            settle <= 2'd0;
        end else if (load) begin
            settle <= 2'd{wait};
        end else if (settle != 2'd0) begin
            settle <= settle - 2'd1;
        end
    end

    assign window = buffer_in[47:40];"""

# a table-ready flag set some cycles after the build's last write
LATE = """    reg [{late}:0] late_done;
    reg [{late}:0] late_parity;
    always @(posedge clk) begin
        if (reset) begin
            late_done <= {{({late} + 1){{1'b0}}}};
            late_parity <= {{({late} + 1){{1'b0}}}};
        end else begin
            late_done <= {{late_done, build_done}};
            late_parity <= {{late_parity, build_done_parity}};
        end
    end

    // block table"""


def context_wait(cycles):
    return [
        ("wdec_context.v", "    assign window = buffer_in[47:40];", SETTLE.format(wait=cycles - 1)),
        ("wdec_context.v",
         "    assign issue = load ? (block_built[target_parity] & (target_symbols != 16'd0))\n"
         "                        : (active & block_built[block[0]] & (symbols_left != 16'd0));",
         "    assign issue = load ? 1'b0\n"
         "                        : (active & (settle == 2'd0) & block_built[block[0]] & (symbols_left != 16'd0));"),
    ]


def late_ready(cycles):
    last = cycles - 1
    return [
        ("wdec_header.v", "    // block table", LATE.format(late=last)),
        ("wdec_header.v",
         "            if (build_done) begin\n                block_built[build_done_parity] <= 1'b1;",
         f"            if (late_done[{last}]) begin\n                block_built[late_parity[{last}]] <= 1'b1;"),
    ]


# the ports as their registers alone drive them, open up to the edge at which their unit is reset
def open_ports():
    return [
        ("wdec_west_in.v", "    assign west_in_ready = ready_q & port_rst_n;", "    assign west_in_ready = ready_q;"),
        ("wdec_status.v", "    assign west_st_valid = out_valid & port_rst_n;", "    assign west_st_valid = out_valid;"),
        ("wdec_packer.v", "    assign out_valid = head_valid & ~port_reset;", "    assign out_valid = head_valid;"),
    ]


FAULTS = {
    "clean": (lambda: [], (2, 4), RUNS + EDGE_RUNS, None),
    "context_wait_2": (lambda: context_wait(2), (2, 4), RUNS, BUBBLE),
    "context_wait_3": (lambda: context_wait(3), (2, 4), RUNS, BUBBLE),
    "late_ready_24": (lambda: late_ready(24), (2,), RUNS, BUBBLE),
    "open_ports": (open_ports, (2, 4), EDGE_RUNS, EDGES),
}


def plant(rtl, changes):
    for name, old, new in changes:
        path = rtl / name
        text = path.read_text()
        if text.count(old) != 1:
            raise SystemExit(f"{name}: the change does not apply exactly once")
        path.write_text(text.replace(old, new))


def relative(path):
    return str(path.relative_to(ROOT))


def run_level(name, lanes, changes, runs):
    folder = SCRATCH / f"{name}_l{lanes}"
    if folder.exists():
        shutil.rmtree(folder)
    rtl = folder / "rtl"
    shutil.copytree(ROOT / "rtl", rtl)
    plant(rtl, changes)

    level = LEVELS[lanes]
    design = json.loads((ROOT / "designs" / f"{level}.json").read_text())
    design["files"] = [relative(rtl / Path(f).name) if f.startswith("rtl/") else f for f in design["files"]]
    design["bench"]["files"] = [relative(rtl / Path(f).name) if f.startswith("rtl/") else f
                                for f in design["bench"]["files"]]
    design["inc"] = [relative(rtl)]
    design["bench"]["inc"] = [relative(rtl)]
    design["bench"]["plusargs"] = runs
    (folder / "design.json").write_text(json.dumps(design, indent=2) + "\n")

    config = (ROOT / "signoff" / f"{level}.toml").read_text()
    stated = f'design = "designs/{level}.json"'
    if config.count(stated) != 1:
        raise SystemExit(f"signoff/{level}.toml does not name its design once")
    (folder / "bench.toml").write_text(config.replace(stated, f'design = "{relative(folder / "design.json")}"'))

    out = folder / "signoff"
    subprocess.run(["signoff", "run", relative(folder / "bench.toml"), "--only", "bench", "-j", "4",
                    "--out", relative(out)], cwd=ROOT, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    results = {}
    for run in runs:
        log = out / "bench" / f"run.{run.lstrip('+').replace(' +', ',')}.log"
        text = log.read_text() if log.exists() else ""
        lines = [line for line in text.splitlines() if line.startswith("BENCH ")]
        results[run] = lines[-1] if lines else "no result"
    return results


def main():
    parser = argparse.ArgumentParser(description="planted faults of the table swap and the reset ports, run through the bench")
    parser.add_argument("faults", nargs="*", help="faults to run (default: all)")
    parser.add_argument("--lanes", type=int, choices=(2, 4), help="one lane count only")
    args = parser.parse_args()

    failed = False
    for name in args.faults or FAULTS:
        make, lane_counts, runs, message = FAULTS[name]
        for lanes in lane_counts:
            if args.lanes and lanes != args.lanes:
                continue
            results = run_level(name, lanes, make(), runs)
            if message is None:
                good = all(line == "BENCH PASS" for line in results.values())
            else:
                good = any(line.startswith(message) for line in results.values())
            failed = failed or not good
            for run, line in results.items():
                print(f"{name:16s} LANES = {lanes}  {run:16s} {line}")
            print(f"{name:16s} LANES = {lanes}  {'as expected' if good else 'NOT AS EXPECTED'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
