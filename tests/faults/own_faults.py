#!/usr/bin/env python3
"""Plants a fault in a copy of the final layout or in a check's inputs, and counts it caught when its
item fails and its figure is worse than on the clean inputs."""
import argparse
import os
import re
import shlex
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("faults", nargs="*", help="default: all")
parser.add_argument("--out", default="build/own/faults")
arguments = parser.parse_args()

layout_tool = shlex.split(os.environ.get("OWN_TCL", ""))
if not layout_tool:
    sys.exit("OWN_TCL must give the command that runs the timing and drop checks")
os.makedirs(arguments.out, exist_ok=True)
part_level = os.environ.get("PART_LEVEL", "wdec_partition")
top_level = os.environ.get("TOP_LEVEL", "auklet_wdec")
part = f"build/{part_level}"
top = f"build/{top_level}"


def run(name, command, environment):
    log = os.path.join(arguments.out, f"{name}.log")
    with open(log, "w") as stream:
        subprocess.run(command, env=os.environ | environment, stdout=stream, stderr=subprocess.STDOUT)
    return open(log).read()


def figure(log, item, pattern):
    line = re.search(rf"^(pass|FAIL) {re.escape(item)}: (.*)$", log, re.M)
    if not line:
        return None, None
    value = re.search(pattern, line.group(2))
    return line.group(1), float(value.group(1)) if value else None


# each fault: check command, clean inputs, faulty inputs, item, figure, and whether lower is worse
slow_netlist = os.path.join(arguments.out, "slow_macro_path.v")
slvt_def = os.path.join(arguments.out, "slvt_swapped.def")
timing = r"worst (?:slack )?(-?[\d.]+) ps"
share = r"([\d.]+)% SLVT"
drop = r"([\d.]+)% of"
vt_defs = {f"CHECK_DEF_{part_level}": f"{part}/final.def", f"CHECK_DEF_{top_level}": f"{top}/final.def",
           "FLOW_PARTITION_LEF": f"{part}/final.lef"}
flat_session = {"FLAT_MODES": "func", "FLAT_CORNERS": "SS"}
faults = {
    "flat_slow_macro_path": dict(
        command=layout_tool + ["scripts/flat_timing.tcl"],
        clean=flat_session | {"FLAT_OUT": os.path.join(arguments.out, "flat_clean")},
        fault=flat_session | {"FLAT_OUT": os.path.join(arguments.out, "flat_fault"), "FLAT_PART_NETLIST": slow_netlist},
        item="setup/func/SS", pattern=timing, lower_is_worse=True),
    "macro_slack_slow_macro_path": dict(
        command=layout_tool + ["scripts/check_macro_slack.tcl"],
        clean={"CHECK_NETLIST": f"{part}/final.v", "CHECK_SPEF": f"{part}/final.spef"},
        fault={"CHECK_NETLIST": slow_netlist, "CHECK_SPEF": f"{part}/final.spef"},
        item="macro_to_register", pattern=timing, lower_is_worse=True),
    "slvt_budget_too_small": dict(
        command=["openroad", "-no_init", "-no_splash", "-exit", "scripts/check_vt_share.tcl"],
        clean=vt_defs, fault=vt_defs | {"CHECK_SLVT_MAX_PCT": "5"},
        item="slvt_share/design", pattern=share, lower_is_worse=False, same_figure=True),
    "slvt_extra_cells": dict(
        command=["openroad", "-no_init", "-no_splash", "-exit", "scripts/check_vt_share.tcl"],
        clean=vt_defs, fault=vt_defs | {f"CHECK_DEF_{part_level}": slvt_def},
        item=f"slvt_share/{part_level}", pattern=share, lower_is_worse=False),
    "ir_macro_power_tenfold": dict(
        command=layout_tool + ["scripts/check_ir_bist.tcl"],
        clean={"IR_LEVEL": part_level, "IR_OUT": os.path.join(arguments.out, "ir_clean")},
        fault={"IR_LEVEL": part_level, "IR_OUT": os.path.join(arguments.out, "ir_fault"), "IR_MACRO_MW": "15"},
        item=f"drop/VDD/{part_level}", pattern=drop, lower_is_worse=False),
}
chosen = arguments.faults or list(faults)
unknown = [name for name in chosen if name not in faults]
if unknown:
    sys.exit(f"unknown faults {unknown}; known: {list(faults)}")

# faulty inputs
if any("slow_macro_path" in name for name in chosen):
    subprocess.run([sys.executable, "tests/faults/slow_macro_path.py", f"{part}/final.v", slow_netlist], check=True)
if "slvt_extra_cells" in chosen:
    with open(f"{part}/final.def") as source, open(slvt_def, "w") as target:
        inside = False
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            target.write(line.replace("_ASAP7_75t_R ", "_ASAP7_75t_SL ") if inside else line)

caught = 0
missed = 0
for name in chosen:
    fault = faults[name]
    clean_log = run(f"{name}.clean", fault["command"], fault["clean"])
    fault_log = run(f"{name}.fault", fault["command"], fault["fault"])
    clean_state, clean_value = figure(clean_log, fault["item"], fault["pattern"])
    fault_state, fault_value = figure(fault_log, fault["item"], fault["pattern"])
    if clean_value is None or fault_value is None:
        print(f"FAIL {name}: {fault['item']} gave no figure, see {arguments.out}/{name}.*.log")
        missed += 1
        continue
    worse = fault_value < clean_value if fault["lower_is_worse"] else fault_value > clean_value
    if fault.get("same_figure"):
        worse = fault_value == clean_value and clean_state == "pass"
    line = re.search(rf"^FAIL {re.escape(fault['item'])}: .*$", fault_log, re.M)
    if fault_state == "FAIL" and worse:
        print(f"pass {name}: clean {clean_state} at {clean_value:g}, fault caught: {line.group(0)}")
        caught += 1
    else:
        print(f"FAIL {name}: clean {clean_state} at {clean_value:g}, fault {fault_state} at {fault_value:g}")
        missed += 1
print(f"{caught} passed, {missed} failed")
sys.exit(1 if missed else 0)
