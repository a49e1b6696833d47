#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_shift_bad_enable.py
# Bad case: netlist copy with one scan enable tied low
# ----------------------------------------------------------------------
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as stream:
    text = stream.read()

# The scan flop in the middle of the file gets its SE tied low, so it
# captures D while the chain shifts
flops = list(re.finditer(r"^\s*SDFH\w+\s+(\\\S+ |\S+)\s*\((.*?)\);", text, flags=re.M | re.S))
if not flops:
    sys.exit(f"no scan flops in {source}")
flop = flops[len(flops) // 2]
body, count = re.subn(r"\.SE\((\\\S+ |[^()\s]+)\)", ".SE(1'b0)", flop.group(2))
if count != 1:
    sys.exit(f"{flop.group(1).strip()} has no SE connection")

with open(target, "w") as stream:
    stream.write(text[:flop.start(2)] + body + text[flop.end(2):])
print(f"SE of {flop.group(1).strip()} tied low in {target}")
