#!/usr/bin/env python3
"""Writes doc/scan_map.rst, the scan chain and memory BIST map, from the netlists and DEFs."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dft_netlist as dft

MACRO_NAME = re.compile(r"^g_lane\[(\d+)\]\.u_lane\.u_table_([ab])\.u_macro$")
CONE_LIMIT = 20000


def read_def(path):
    """Placed components of a DEF: name, cell, location in um and orientation."""
    if not os.path.isfile(path):
        dft.fail(f"no DEF at {path}")
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        dft.fail(f"{path} has no units or no components")
    scale = int(units.group(1))
    components = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                             section.group(1)):
        name = match.group(1).replace("\\", "")
        components[name] = (match.group(2), int(match.group(3)) / scale, int(match.group(4)) / scale, match.group(5))
    return components


def def_beside(netlist, given):
    return given or os.path.splitext(netlist)[0] + ".def"


def macros_in_cone(level, flop):
    """Macros whose read data reach the register's D input through logic alone."""
    macros = set()
    pending = [flop.bit("D")]
    seen = set()
    while pending:
        net = level.resolve(pending.pop())
        if net in seen or net not in level.driver:
            continue
        seen.add(net)
        if len(seen) > CONE_LIMIT:
            dft.fail(f"the cone of {flop.name} exceeds {CONE_LIMIT} nets")
        instance, pin, _ = level.driver[net]
        base = dft.cell_base(instance.cell)
        if instance.cell == dft.MACRO:
            macros.add(instance.name)
            continue
        if base.startswith(("SDFH", "ICG", "DFF", "DHL", "DLL")):
            continue
        for input_pin, bits in instance.pins.items():
            if input_pin not in dft.output_pins().get(base, ()):
                pending.extend(bits)
    return macros


def partition_macros(partition):
    """Each macro of the partition with the stat_fail bit that its compare sets."""
    macros = {instance.name: instance for instance in partition.macros()}
    width = partition.module.width.get("stat_fail")
    if not width:
        dft.fail("the partition has no stat_fail port")
    bits = width[0] - width[1] + 1
    if bits != len(macros):
        dft.fail(f"stat_fail has {bits} bits for {len(macros)} macros")
    rows = []
    for bit in range(bits):
        flop = dft.driving_register(partition, f"stat_fail[{bit}]")
        found = macros_in_cone(partition, flop)
        if len(found) != 1:
            dft.fail(f"stat_fail[{bit}] ({flop.name}) compares {len(found)} macros: {sorted(found)}")
        name = found.pop()
        match = MACRO_NAME.match(name)
        if not match:
            dft.fail(f"cannot take lane and table from the macro name {name}")
        lane, table = int(match.group(1)), match.group(2).upper()
        if 2 * lane + (table == "B") != bit:
            dft.fail(f"stat_fail[{bit}] checks {name}, the bit of lane {lane} table {table} is {2 * lane + (table == 'B')}")
        rows.append({"bit": bit, "name": name, "lane": lane, "table": table, "flag": flop.name})
    if len({row["name"] for row in rows}) != len(macros):
        dft.fail("a macro has no fail flag of its own")
    return rows


def literal(text):
    return f"``{text}``"


def table(header, rows):
    columns = list(zip(header, *rows)) if rows else [[h] for h in header]
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def chain_rows(chains, numbering):
    rows = []
    for chain in chains:
        flops = chain["flops"]
        rows.append([numbering(chain["chain"]), len(flops), "yes" if chain["inverted"] else "no",
                     literal(flops[0]), literal(flops[-1])])
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-netlist")
    parser.add_argument("--top-netlist")
    parser.add_argument("--partition-def")
    parser.add_argument("--top-def")
    parser.add_argument("--output", default=dft.SCAN_MAP)
    arguments = parser.parse_args()

    partition_path = dft.choose_netlist(dft.PARTITION, arguments.partition_netlist)
    top_path = dft.choose_netlist(dft.TOP, arguments.top_netlist)
    partition_def = def_beside(partition_path, arguments.partition_def)
    top_def = def_beside(top_path, arguments.top_def)
    partition, top = dft.read_levels(partition_path, top_path)

    # chains of both levels
    partition_chains = dft.chain_table(partition)
    top_chains = dft.chain_table(partition, top)

    # macros and their fail flags
    macro_rows = partition_macros(partition)
    partition_places = read_def(partition_def)
    top_places = read_def(top_def)
    blocks = sorted(top.hard_blocks(), key=lambda block: dft.partition_number(block.name))
    if [dft.partition_number(block.name) for block in blocks] != list(range(dft.PARTITIONS)):
        dft.fail(f"the top holds partitions {[block.name for block in blocks]}, not u_part0 to u_part{dft.PARTITIONS - 1}")
    for row in macro_rows:
        if row["name"] not in partition_places:
            dft.fail(f"{row['name']} is not placed in {partition_def}")
    for block in blocks:
        if block.name not in top_places:
            dft.fail(f"{block.name} is not placed in {top_def}")
    heights = [top_places[block.name][2] for block in blocks]
    if heights != sorted(heights):
        dft.fail("the partitions are not placed in order from south to north")

    flops = {dft.PARTITION: len(partition.scan_flops()), dft.TOP: len(top.scan_flops())}
    longest = max(len(chain["flops"]) for chain in top_chains)
    text = []
    text.append("Scan and memory BIST map\n========================\n")
    text.append(
        f"This map is generated by ``scripts/gen_scan_map.py`` (``make scan-map``) from the netlists and\n"
        f"DEFs listed below. It is not edited by hand.\n")
    text.append(table(["Level", "Netlist", "DEF", "Scan flops"],
                      [[literal(dft.PARTITION), literal(partition_path), literal(partition_def), flops[dft.PARTITION]],
                       [literal(dft.TOP), literal(top_path), literal(top_def), flops[dft.TOP]]]) + "\n")

    text.append("Scan chains\n-----------\n")
    text.append(
        "Chains are shifted with ``test_mode`` and ``scan_en`` at 1, which opens every clock gate.\n"
        "Every scan flop (SDFH) stores the complement of its scan input, and inverters may stand\n"
        "between flops. A bit applied to ``scan_in[n]`` therefore leaves ``scan_out[n]`` after exactly\n"
        "the chain's flop count of clock cycles, complemented where the table says that the chain\n"
        "inverts. The first flop is the one next to ``scan_in``, the last the one next to\n"
        f"``scan_out``. The longest chain holds {longest} flops. ``make check-scan`` shifts a pattern\n"
        "through every chain of each level's netlist and holds the chains to this map.\n")
    text.append("Partition\n~~~~~~~~~\n")
    text.append(
        "Chain k of partition p is chain 8 + 5p + k at the top's ports.\n")
    text.append(table(["Chain", "Flops", "Inverts", "First flop", "Last flop"],
                      chain_rows(partition_chains, str)) + "\n")
    text.append("Top\n~~~\n")
    text.append(
        "Chains 0 to 7 hold the top's own flops. Chains 8 to 47 pass straight through the partitions,\n"
        "and their flop names carry the partition instance.\n")
    text.append(table(["Chain", "Flops", "Inverts", "First flop", "Last flop"],
                      chain_rows(top_chains, str)) + "\n")

    # the result packet keeps eight flags a partition at every lane count
    flags = 8
    text.append("Memory BIST\n-----------\n")
    text.append(
        f"The fail flag of each macro is bit {flags}p + 2l + b of the BIST result, for partition p, lane l\n"
        "and table b (0 for A, 1 for B), and bit 2l + b of the partition's ``stat_fail``. Each row\n"
        "was found by tracing the fail flag's input logic back to the one macro whose read data it\n"
        "compares. Locations are the lower left corners in the partition's own coordinates, in um.\n")
    text.append(table(["Partition", "Instance", "Origin (um)", "Orientation"],
                      [[dft.partition_number(block.name), literal(block.name),
                        f"{top_places[block.name][1]:.3f}, {top_places[block.name][2]:.3f}", top_places[block.name][3]]
                       for block in blocks]) + "\n")
    rows = []
    for block in blocks:
        p = dft.partition_number(block.name)
        for row in macro_rows:
            place = partition_places[row["name"]]
            rows.append([flags * p + row["bit"], row["bit"], literal(f"{block.name}/{row['name']}"), p, row["lane"],
                         row["table"], f"{place[1]:.3f}, {place[2]:.3f}", place[3]])
    rows.sort(key=lambda row: row[0])
    text.append(table(["Result bit", "stat_fail bit", "Instance", "Partition", "Lane", "Table", "Location (um)",
                       "Orientation"], rows) + "\n")

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(text))
    print(f"{arguments.output}: {len(top_chains)} chains, {len(rows)} macros")


def read_map(path):
    """Chains of each level as the map lists them: {level: {chain: (flops, inverts, first, last)}}."""
    if not os.path.isfile(path):
        dft.fail(f"no scan map at {path}; run make scan-map")
    with open(path) as handle:
        text = handle.read()
    sections = {dft.PARTITION: r"^Partition\n~+\n(.*?)(?=^Top\n~)", dft.TOP: r"^Top\n~+\n(.*?)(?=^Memory BIST\n-)"}
    chains = {}
    for level, pattern in sections.items():
        section = re.search(pattern, text, re.S | re.M)
        if not section:
            dft.fail(f"{path} has no chain table for {level}")
        rows = {}
        for line in section.group(1).splitlines():
            fields = line.split()
            if len(fields) == 5 and fields[0].isdigit():
                rows[int(fields[0])] = (int(fields[1]), fields[2] == "yes", fields[3].strip("`"), fields[4].strip("`"))
        if not rows:
            dft.fail(f"{path} lists no chains for {level}")
        chains[level] = rows
    return chains


if __name__ == "__main__":
    dft.run_main(main)
