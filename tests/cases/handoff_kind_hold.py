#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_kind_hold.py  Block model with one input's hold eased
# ----------------------------------------------------------------------------

import re
import sys

source, target, pin, ease = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
text = open(source).read()

# Every hold table of the one input is lowered, so the model asks less hold
# there than the layout needs. The port is not the worst, so only the
# comparison port by port can see it.
start = text.find(f'pin("{pin}")')
if start < 0:
    sys.exit(f"{source}: no pin {pin}")
end = text.find("\n    pin(", start + 1)
block = text[start:end]


def eased(match):
    numbers = [float(value) - ease for value in match.group(1).split(",")]
    return '"' + ",".join(f"{value:g}" for value in numbers) + '"'


def ease_group(match):
    return re.sub(r'"([-0-9.,e]+)"', eased, match.group(0))


block, count = re.subn(r"timing_type : hold_rising;.*?\n      \}", ease_group, block, flags=re.S)
if count == 0:
    sys.exit(f"{source}: no hold check on {pin}")
open(target, "w").write(text[:start] + block + text[end:])
print(f"hold of {pin} eased by {ease:g} ps in {count} timing groups")
