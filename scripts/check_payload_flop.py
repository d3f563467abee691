#!/usr/bin/env python3
import re
import sys

# The ECO's damping bit arrives on request payload bit 1, so its flop must survive synthesis and drive a load.
netlist_path = sys.argv[1]
flop_name = sys.argv[2] if len(sys.argv) > 2 else "u_input_unit.request_payload[1]"

text = open(netlist_path).read()

# INSTANCE AND ITS OUTPUT NET
instance = re.search(r"\n\s*(\w+)\s+\\" + re.escape(flop_name) + r"\S*\s*\((.*?)\);", text, re.S)
if not instance:
    print(f"PAYLOAD FLOP FAIL: no flop named {flop_name} in {netlist_path}")
    sys.exit(1)

output = re.search(r"\.Q\(\s*([^)]*?)\s*\)", instance.group(2))
if not output:
    print(f"PAYLOAD FLOP FAIL: {flop_name} ({instance.group(1)}) has no Q connection")
    sys.exit(1)

# LOADS
net = output.group(1).strip()
pins = re.findall(r"\.\w+\(\s*" + re.escape(net) + r"\s*\)", text)
loads = len(pins) - 1
if loads < 1:
    print(f"PAYLOAD FLOP FAIL: {flop_name} drives {net}, which has no load")
    sys.exit(1)

print(f"PAYLOAD FLOP PASS: {flop_name} is a {instance.group(1)} driving {net} with {loads} load(s)")
