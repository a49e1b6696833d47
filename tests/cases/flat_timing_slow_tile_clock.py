#!/usr/bin/env python3
# ----------------------------------------------------------------------
# flat_timing_slow_tile_clock.py
# Bad case: one tile clocked through delay cells
# ----------------------------------------------------------------------
import re
import sys

source, target = sys.argv[1], sys.argv[2]
tile = "u_tile_r2_c1"
stages = 40

with open(source) as stream:
    text = stream.read()

instance = re.search(r"^\s*mauke_tile\s+" + tile + r"\s*\((.*?)\);", text, flags=re.M | re.S)
if not instance:
    sys.exit(f"no instance {tile} in {source}")
body, count = re.subn(r"\.clk\((\\\S+ |[^()\s]+)\s*\)", f".clk(slow_clock_{stages})", instance.group(1))
if count != 1:
    sys.exit(f"{tile} has no clk connection")
clock_net = re.search(r"\.clk\((\\\S+ |[^()\s]+)\s*\)", instance.group(1)).group(1)

chain = []
previous = clock_net
for stage in range(1, stages + 1):
    chain.append(f" wire slow_clock_{stage};\n")
    chain.append(f" HB4xp67_ASAP7_75t_R slow_clock_cell_{stage} (.A({previous}), .Y(slow_clock_{stage}));\n")
    previous = f"slow_clock_{stage}"

end = text.rfind("endmodule")
if end < instance.end():
    sys.exit(f"no endmodule after {tile} in {source}")
with open(target, "w") as stream:
    stream.write(text[:instance.start(1)] + body + text[instance.end(1):end] + "".join(chain) + text[end:])
print(f"clk of {tile} driven from {clock_net.strip()} through {stages} hold buffers in {target}")
