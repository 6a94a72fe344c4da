#!/usr/bin/env python3
"""Breaks a copy of the placed partition netlist in one way per case and expects its check to fail."""

import argparse
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import dft_netlist as dft

WORK = os.path.join(dft.BUILD, "dft", "faults")


def statement(text, name):
    """Start and end of an instance statement in the netlist text."""
    match = re.search(r"^ \S+ \\?" + re.escape(name) + r" +\(", text, re.M)
    if not match:
        dft.fail(f"instance {name} not found in the netlist")
    return match.start(), text.index(");", match.start()) + 2


def reconnect(text, name, pin, net):
    start, end = statement(text, name)
    body, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        dft.fail(f"pin {pin} of {name} not found")
    return text[:start] + body + text[end:]


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


def broken_chain(text, partition):
    """A flop in the middle of chain 2 takes its scan input from its own output."""
    chain = dft.trace_chain(partition, 2)
    flop = partition.module.instances[chain["flops"][len(chain["flops"]) // 2]]
    return reconnect(text, flop.name, "SI", escaped(flop.bit("QN")))


def enable_tied_low(text, partition):
    """A flop in the middle of chain 1 has its scan enable tied low, so it captures instead of shifting."""
    chain = dft.trace_chain(partition, 1)
    return reconnect(text, chain["flops"][len(chain["flops"]) // 2], "SE", "1'b0")


def reset_missed(text, partition):
    """The register behind out_valid holds its own value, so no reset reaches it."""
    flop = dft.driving_register(partition, "out_valid")
    start, end = statement(text, flop.name)
    body = text[start:end].replace(f".D({escaped(flop.bit('D'))})", ".D(x_fault_hold)")
    inverter = f" INVx1_ASAP7_75t_R x_fault_inverter (.A({escaped(flop.bit('QN'))}),\n    .Y(x_fault_hold));\n"
    return text[:start] + inverter + body + text[end:]


def macros_swapped(text, partition):
    """Lane 0 and lane 1 exchange the names of their A macros, so a fail flag checks the wrong name."""
    first = "g_lane[0].u_lane.u_table_a.u_macro"
    second = "g_lane[1].u_lane.u_table_a.u_macro"
    text = text.replace(f"\\{first} ", "\\x_fault_swap ")
    text = text.replace(f"\\{second} ", f"\\{first} ")
    return text.replace("\\x_fault_swap ", f"\\{second} ")


CASES = {
    "broken_chain": (broken_chain, "scan_shift"),
    "enable_tied_low": (enable_tied_low, "scan_shift"),
    "reset_missed": (reset_missed, "x_check"),
    "macros_swapped": (macros_swapped, "gen_scan_map"),
}


def command(check, netlist, folder, placement):
    if check == "scan_shift":
        return ["python3", "scripts/scan_shift.py", "--level", dft.PARTITION, "--partition-netlist", netlist,
                "--map", os.path.join(folder, "scan_map.rst"), "--work", folder]
    if check == "x_check":
        return ["python3", "scripts/x_check.py", "--level", dft.PARTITION, "--view", "netlist",
                "--partition-netlist", netlist, "--work", folder]
    return ["python3", "scripts/gen_scan_map.py", "--partition-netlist", netlist,
            "--partition-def", placement, "--output", os.path.join(folder, "scan_map_fault.rst")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", default=list(CASES))
    parser.add_argument("--partition-netlist")
    arguments = parser.parse_args()

    source_netlist = dft.choose_netlist(dft.PARTITION, arguments.partition_netlist)
    placement = os.path.splitext(source_netlist)[0] + ".def"
    os.makedirs(WORK, exist_ok=True)
    original = os.path.join(WORK, f"{dft.PARTITION}.v")
    shutil.copyfile(source_netlist, original)
    with open(original) as handle:
        text = handle.read()
    partition, _ = dft.read_levels(original)

    # the map that the good netlist gives, so that the scan cases differ from it only by their fault
    subprocess.run(["python3", "scripts/gen_scan_map.py", "--partition-netlist", original,
                    "--partition-def", placement, "--output", os.path.join(WORK, "scan_map.rst")], check=True, stdout=subprocess.DEVNULL)

    passed = []
    for case in arguments.cases:
        if case not in CASES:
            dft.fail(f"unknown case {case}; the cases are {', '.join(CASES)}")
        make, check = CASES[case]
        folder = os.path.join(WORK, case)
        os.makedirs(folder, exist_ok=True)
        shutil.copyfile(os.path.join(WORK, "scan_map.rst"), os.path.join(folder, "scan_map.rst"))
        netlist = os.path.join(folder, f"{dft.PARTITION}.v")
        with open(netlist, "w") as handle:
            handle.write(make(text, partition))
        result = subprocess.run(command(check, netlist, folder, placement), capture_output=True, text=True)
        output = (result.stdout + result.stderr).strip().splitlines()
        print(f"== {case}: {make.__doc__}")
        print("\n".join(f"   {line}" for line in output[-8:]))
        if result.returncode == 0:
            passed.append(case)
            print(f"   {check} PASSED on a bad netlist")
        else:
            print(f"   {check} failed as it must (exit {result.returncode})")
    if passed:
        dft.fail(f"checks passed on bad input: {', '.join(passed)}")
    print(f"FAULTS SEEN: {len(arguments.cases)} of {len(arguments.cases)} bad inputs failed their check")


if __name__ == "__main__":
    dft.run_main(main)
