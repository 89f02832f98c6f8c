#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_stuck_enable.py  Stitched netlist with one scan enable tied low
# ----------------------------------------------------------------------------

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# The hundredth scan flop captures its D input while the chain shifts, so
# every chain through it loses the pattern from there on. Its SI stays
# connected, so the chain still traces whole in the netlist.
flops = list(re.finditer(r"^\s*SDFH\w+\s+(\S+)\s*\(.*?\);", text, flags=re.M | re.S))
if len(flops) < 100:
    sys.exit(f"{source}: fewer than 100 scan flops")
flop = flops[99]
body, count = re.subn(r"\.SE\([^)]*\)", ".SE(1'b0)", flop.group(0))
if count != 1:
    sys.exit(f"{source}: no SE pin on {flop.group(1)}")
open(target, "w").write(text[:flop.start()] + body + text[flop.end():])
print(f"scan enable of {flop.group(1)} tied low")
