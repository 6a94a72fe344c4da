#!/usr/bin/env python3
"""Writes a copy of a partition netlist in which every read data bit of one table macro passes a chain of delay cells."""
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--stages", type=int, default=4)
parser.add_argument("--cell", default="HB4xp67_ASAP7_75t_R")
parser.add_argument("--module", default=os.environ.get("PART_LEVEL", "wdec_partition"))
arguments = parser.parse_args()

text = open(arguments.netlist).read()

# first table macro and its read data bus
macro = re.search(r"^\s*fakeram7_256x32\s+(\S+)\s*\((.*?)\);", text, re.M | re.S)
if not macro:
    sys.exit(f"no fakeram7_256x32 instance in {arguments.netlist}")
pins = macro.group(2)
bus = re.search(r"\.rd_out\(\{(.*?)\}\)", pins, re.S)
if not bus:
    sys.exit(f"{macro.group(1)} has no concatenated rd_out connection")
nets = [net.strip() for net in bus.group(1).split(",")]

# each bit: macro pin to a new net, then the chain, which drives the old net
wires = []
cells = []
renamed = []
for bit, net in enumerate(nets):
    if not net or net.startswith(("1'b", "'")):
        renamed.append(net)
        continue
    source = f"slow_rd_out_{bit}_0"
    renamed.append(source)
    wires.append(source)
    for stage in range(arguments.stages):
        target = net if stage == arguments.stages - 1 else f"slow_rd_out_{bit}_{stage + 1}"
        if stage < arguments.stages - 1:
            wires.append(target)
        cells.append(f" {arguments.cell} slow_rd_out_{bit}_cell{stage} (.A({source}),\n    .Y({target}));")
        source = target

new_pins = pins[:bus.start(1)] + ",\n    ".join(renamed) + pins[bus.end(1):]
start, end = macro.span(2)
text = text[:start] + new_pins + text[end:]

# declarations after the module header, cells before its end
header = re.search(rf"^module\s+{arguments.module}\s*\(.*?\);\n", text, re.M | re.S)
if not header:
    sys.exit(f"no module {arguments.module}")
text = text[:header.end()] + "".join(f" wire {wire};\n" for wire in wires) + text[header.end():]
closing = text.index("endmodule", header.end())
text = text[:closing] + "\n".join(cells) + "\n" + text[closing:]

open(arguments.output, "w").write(text)
print(f"{macro.group(1)}: {len(wires) // arguments.stages} read data bits each behind {arguments.stages} {arguments.cell}")
