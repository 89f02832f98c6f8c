#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_port.py  Netlist copy without one output port
# ----------------------------------------------------------------------------

import re
import sys

port, netlist = sys.argv[1], sys.argv[2]
text = open(netlist).read()

# Port list of the first module
start = text.index("module ")
end = text.index(");", start)
names = [name.strip() for name in text[text.index("(", start) + 1:end].split(",")]
if port not in names:
    sys.exit(f"drop_port: {netlist} has no port {port}")
header = text[start:text.index("(", start) + 1] + ",\n    ".join(n for n in names if n != port)
text = text[:start] + header + text[end:]

# The port stays as a wire, so its drivers keep their connections
text, count = re.subn(rf"^(\s*)output(\s*\[\d+:\d+\])?\s+{re.escape(port)}\s*;",
                      rf"\1wire\2 {port};", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"drop_port: no output declaration of {port}")
sys.stdout.write(text)
