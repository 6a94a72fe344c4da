#!/usr/bin/env python3
"""Shifts a known pattern through every scan chain of a level's netlist and checks what comes out."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dft_netlist as dft
import gen_scan_map

SHIFT_PERIOD_NS = 5.0
CHAIN_LIMIT = 1800
MARGIN = 100


def pattern(chain, length):
    """Alternating bits, a walking one, a walking zero, then a sequence of the chain's own."""
    bits = [i % 2 for i in range(16)]
    walking = []
    gap = 1
    while len(walking) < 48:
        walking += [1] + [0] * gap
        gap += 1
    walking = walking[:48]
    bits += walking + [1 - bit for bit in walking]
    state = ((0xACE1 ^ chain * 0x1F35) & 0xFFFF) or 1
    while len(bits) < length:
        feedback = ((state >> 0) ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (feedback << 15)
        bits.append(state & 1)
    return bits[:length]


def testbench(path, module, chains, cycles, stimulus):
    width = len(chains)
    half = SHIFT_PERIOD_NS / 2
    connections = []
    for port in module.ports:
        direction = module.direction.get(port)
        if port == "scan_out":
            connections.append(f".scan_out(scan_out)")
        elif port == "scan_in":
            connections.append(f".scan_in(scan_in)")
        elif port == "clk":
            connections.append(".clk(clk)")
        elif port in ("scan_en", "test_mode", "rst_n"):
            connections.append(f".{port}(1'b1)")
        elif direction == "input":
            connections.append(f".{port}('0)")
    ports = ",\n        ".join(connections)
    text = f"""`timescale 1ns/1ps
module scan_shift_tb;
    reg clk = 1'b0;
    reg [{width - 1}:0] scan_in = '0;
    wire [{width - 1}:0] scan_out;
    reg [{width - 1}:0] stimulus [0:{cycles - 1}];
    integer cycle;

    {module.name} dut (
        {ports}
    );

    always #{half} clk = ~clk;

    initial begin
        $readmemb("{os.path.abspath(stimulus)}", stimulus);
        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
            scan_in = stimulus[cycle];
            #{half * 0.8};
            $display("S %0d %b", cycle, scan_out);
            @(negedge clk);
        end
        $display("TESTBENCH END");
        $finish;
    end
endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)


def compare_map(level, chains, map_path):
    listed = gen_scan_map.read_map(map_path)[level]
    if sorted(listed) != [chain["chain"] for chain in chains]:
        dft.fail(f"the map lists chains {sorted(listed)} for {level}, the netlist has {len(chains)}")
    for chain in chains:
        found = (len(chain["flops"]), bool(chain["inverted"]), chain["flops"][0], chain["flops"][-1])
        if listed[chain["chain"]] != found:
            describe = "{} flops, inverts {}, first {}, last {}".format
            dft.fail(f"{level} chain {chain['chain']} differs from {map_path} (make scan-map writes it again):\n"
                     f"  netlist: {describe(*found)}\n  map:     {describe(*listed[chain['chain']])}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=dft.LEVELS, required=True)
    parser.add_argument("--partition-netlist")
    parser.add_argument("--top-netlist")
    parser.add_argument("--map", default=dft.SCAN_MAP)
    parser.add_argument("--work", default=os.path.join(dft.BUILD, "dft"))
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    # netlists and chains
    partition_path = dft.choose_netlist(dft.PARTITION, arguments.partition_netlist)
    top_path = dft.choose_netlist(dft.TOP, arguments.top_netlist) if arguments.level == dft.TOP else None
    partition, top = dft.read_levels(partition_path, top_path)
    level = top or partition
    chains = dft.chain_table(partition, top)
    for chain in chains:
        if len(chain["flops"]) > CHAIN_LIMIT:
            dft.fail(f"chain {chain['chain']} holds {len(chain['flops'])} flops, over {CHAIN_LIMIT}")
    compare_map(arguments.level, chains, arguments.map)
    print(f"{arguments.level}: {len(chains)} chains of {min(len(c['flops']) for c in chains)} to "
          f"{max(len(c['flops']) for c in chains)} flops agree with {arguments.map}")

    # stimulus
    work = os.path.join(arguments.work, f"scan_{arguments.level}")
    os.makedirs(work, exist_ok=True)
    longest = max(len(chain["flops"]) for chain in chains)
    length = longest + MARGIN
    cycles = length + longest + 1
    patterns = [pattern(chain["chain"], length) + [0] * (cycles - length) for chain in chains]
    stimulus = os.path.join(work, "stimulus.mem")
    with open(stimulus, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[n][cycle]) for n in reversed(range(len(chains)))) + "\n")
    bench = os.path.join(work, "scan_shift_tb.sv")
    testbench(bench, level.module, chains, cycles, stimulus)

    # shift; at the top every partition runs from its own netlist
    sources = dft.cell_models(arguments.work) + [dft.macro_model(), partition_path]
    if top_path:
        sources.append(top_path)
        print(f"{dft.TOP}: simulated with the partition netlist in each of the eight partitions")
    sources.append(bench)
    output = dft.simulate(work, "scan_shift_tb", sources, arguments.timeout)
    samples = {}
    for line in output.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "S":
            samples[int(fields[1])] = fields[2]
    if sorted(samples) != list(range(cycles)) or any(len(v) != len(chains) for v in samples.values()):
        dft.fail(f"the simulation gave {len(samples)} samples of {cycles}")

    # each chain: unknown until exactly its length, then the pattern, inverted where the netlist says
    errors = []
    for chain in chains:
        n = chain["chain"]
        flops = len(chain["flops"])
        values = [samples[cycle][len(chains) - 1 - n] for cycle in range(cycles)]
        known = next((cycle for cycle, value in enumerate(values) if value in "01"), None)
        expected = [str(bit ^ chain["inverted"]) for bit in patterns[n][:length]]
        seen = values[flops:flops + length]
        wrong = [i for i, (a, b) in enumerate(zip(seen, expected)) if a != b]
        if known != flops:
            errors.append(f"chain {n}: scan_out[{n}] first known in cycle {known}, expected {flops}")
        if wrong:
            errors.append(f"chain {n}: {len(wrong)} of {length} bits differ, first at bit {wrong[0]} "
                          f"(got {seen[wrong[0]]}, expected {expected[wrong[0]]})")
        print(f"chain {n:2d}: {flops:4d} flops, {'inverting' if chain['inverted'] else 'true'}, "
              f"{length - len(wrong)} of {length} bits out after {known} cycles")
    if errors:
        dft.fail(f"{len(errors)} errors in the shift of {arguments.level}:\n" + "\n".join(errors[:20]))
    print(f"SCAN SHIFT PASS: {arguments.level}, {len(chains)} chains, {cycles} cycles at {SHIFT_PERIOD_NS:g} ns")


if __name__ == "__main__":
    dft.run_main(main)
