#!/usr/bin/env python3
"""Turns an output port of a flat netlist into an inner wire: drop_port.py NETLIST PORT."""
import re
import sys

netlist, port = sys.argv[1], sys.argv[2]
text = open(netlist).read()
header_end = text.index(");")
header = text[:header_end]
header = re.sub(r"\s*\b%s\b\s*,?" % re.escape(port), " ", header, count=1)
header = re.sub(r",\s*$", "", header.rstrip())
body = text[header_end:]
body = re.sub(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", body, count=1, flags=re.M)
sys.stdout.write(header + body)
