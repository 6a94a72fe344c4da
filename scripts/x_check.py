#!/usr/bin/env python3
"""Checks in four states that no control output is unknown after reset from an unknown start."""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dft_netlist as dft

RESET_CYCLES = 8
IDLE_CYCLES = 32
PERIOD_NS = 1.0
UNKNOWN = "'x"

# width and idle value of each input, unknown for data that the design must ignore
INPUTS = {
    dft.TOP: {
        "rst_n": (1, None), "test_mode": (1, "1'b0"), "scan_en": (1, "1'b0"), "scan_in": (48, "'0"),
        "west_in_valid": (1, "1'b0"), "west_in_dest": (3, None), "west_in_data": (256, None),
        "west_st_ready": (1, "1'b1"), "east_ready": (8, "'1"),
    },
    dft.PARTITION: {
        "rst_n": (1, None), "test_mode": (1, "1'b0"), "scan_en": (1, "1'b0"), "scan_in": (5, "'0"),
        "in_valid": (1, "1'b0"), "in_header": (1, None), "in_data": (256, None), "out_ready": (1, "1'b1"),
        "bist_en": (1, "1'b0"), "bist_valid": (1, "1'b0"), "bist_write": (1, None), "bist_addr": (8, None),
        "bist_data": (1, None), "bist_compare": (1, None), "bist_expect": (1, None),
    },
}

# control outputs, and those of them that must be 0 while nothing has been sent
CONTROLS = {
    dft.TOP: {"west_in_ready": 1, "west_st_valid": 1, "east_valid": 8},
    dft.PARTITION: {"in_credit": 1, "hdr_ready": 1, "out_valid": 1, "stat_idle": 1, "stat_fail": 2 * dft.LANES,
                       "stat_error": 4},
}
IDLE_ZERO = {"west_st_valid", "east_valid", "out_valid", "in_credit", "stat_fail", "stat_error"}


def testbench(path, level):
    half = PERIOD_NS / 2
    declarations = []
    connections = [".clk(clk)"]
    for port, (width, value) in INPUTS[level].items():
        if port == "rst_n":
            connections.append(".rst_n(rst_n)")
            continue
        declarations.append(f"    wire [{width - 1}:0] {port} = {value or UNKNOWN};")
        connections.append(f".{port}({port})")
    monitors = []
    for port, width in CONTROLS[level].items():
        declarations.append(f"    wire [{width - 1}:0] {port};")
        connections.append(f".{port}({port})")
        monitors.append(f"{port}=%b")
    values = ", ".join(CONTROLS[level])
    ports = ",\n        ".join(connections)
    newline = "\n"
    text = f"""`timescale 1ns/1ps
module x_check_tb;
    reg clk = 1'b0;
    reg rst_n = 1'b0;
    integer cycle;
{newline.join(declarations)}

    {level} dut (
        {ports}
    );

    always #{half} clk = ~clk;

    initial begin
        for (cycle = 0; cycle < {RESET_CYCLES + IDLE_CYCLES}; cycle = cycle + 1) begin
            @(posedge clk);
            #{half / 2};
            $display("C %0d %0d {' '.join(monitors)}", cycle, rst_n, {values});
            if (cycle == {RESET_CYCLES - 1}) begin
                @(negedge clk);
                rst_n = 1'b1;
            end
        end
        $display("TESTBENCH END");
        $finish;
    end
endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)


def rtl_sources(level):
    with open(os.path.join("designs", f"{level}.json")) as handle:
        design = json.load(handle)
    missing = [path for path in design["files"] if not os.path.isfile(path)]
    if missing:
        dft.fail(f"RTL files missing: {missing}")
    return design["files"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=dft.LEVELS, required=True)
    parser.add_argument("--view", choices=("netlist", "rtl"), required=True)
    parser.add_argument("--partition-netlist")
    parser.add_argument("--top-netlist")
    parser.add_argument("--work", default=os.path.join(dft.BUILD, "dft"))
    parser.add_argument("--timeout", type=int, default=300)
    arguments = parser.parse_args()

    work = os.path.join(arguments.work, f"x_{arguments.level}_{arguments.view}")
    os.makedirs(work, exist_ok=True)
    sources = dft.cell_models(arguments.work) + [dft.macro_model()]
    if arguments.view == "rtl":
        sources += rtl_sources(arguments.level)
        print(f"{arguments.level}: RTL of designs/{arguments.level}.json")
    else:
        sources.append(dft.choose_netlist(dft.PARTITION, arguments.partition_netlist))
        if arguments.level == dft.TOP:
            sources.append(dft.choose_netlist(dft.TOP, arguments.top_netlist))
    bench = os.path.join(work, "x_check_tb.sv")
    testbench(bench, arguments.level)
    sources.append(bench)
    output = dft.simulate(work, "x_check_tb", sources, arguments.timeout)

    # samples: cycle, reset, then each control output
    samples = []
    for line in output.splitlines():
        fields = line.split()
        if len(fields) >= 3 and fields[0] == "C":
            samples.append((int(fields[1]), fields[2], dict(field.split("=") for field in fields[3:])))
    if [sample[0] for sample in samples] != list(range(RESET_CYCLES + IDLE_CYCLES)):
        dft.fail(f"the simulation gave {len(samples)} samples of {RESET_CYCLES + IDLE_CYCLES}")

    errors = []
    for port in CONTROLS[arguments.level]:
        values = [sample[2].get(port, "") for sample in samples]
        if any(len(value) != CONTROLS[arguments.level][port] for value in values):
            dft.fail(f"{port} was not sampled in every cycle")
        known = next((cycle for cycle in range(len(values)) if all(set(v) <= set("01") for v in values[cycle:])), None)
        after = values[RESET_CYCLES:]
        unknown = [RESET_CYCLES + i for i, value in enumerate(after) if not set(value) <= set("01")]
        if unknown:
            errors.append(f"{port} is unknown after reset in cycles {unknown[:8]} (value {after[unknown[0] - RESET_CYCLES]})")
        elif port in IDLE_ZERO and any("1" in value for value in after):
            errors.append(f"{port} is not 0 while idle")
        print(f"{port:14s} known from cycle {known if known is not None else '-'}, after reset {sorted(set(after))}")
    if errors:
        dft.fail(f"{arguments.level} {arguments.view}: reset leaves control outputs unknown:\n" + "\n".join(errors))
    print(f"X CHECK PASS: {arguments.level} {arguments.view}, rst_n low {RESET_CYCLES} cycles, "
          f"{IDLE_CYCLES} idle cycles checked")


if __name__ == "__main__":
    dft.run_main(main)
