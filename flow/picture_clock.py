# ----------------------------------------------------------------------------
# picture_clock.py  Top clock trunk over a dimmed layout
# ----------------------------------------------------------------------------

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_design import (Canvas, draw_legend, fail, is_physical, kit_lefs,  # noqa: E402
                            panel_titles, read_def, read_lef_pin, read_lef_sizes, strip_panels)

def_file = globals()["def_file"]
partition_lef = globals()["partition_lef"]
out = globals()["out"]
run = globals().get("run", "")
clock_port = globals().get("clock_port", "clk")
partition_pin = globals().get("partition_pin", "clk")
width_px = int(globals().get("width", "2400"))

BUFFER = re.compile(r"^(BUF|HB|INV|CKBUF|CKINV)")
GATE = re.compile(r"^ICG")

# ============================================================================
# Clock network
# ============================================================================

sizes, blocks = read_lef_sizes(kit_lefs() + [partition_lef])
design = read_def(def_file, sizes, nets=True)
partitions = {name: cell for name, cell in design.cells.items() if cell[0] in blocks}
if not partitions:
    fail(f"no partition in {def_file}")

net_of = {}
for net, pins in design.nets.items():
    for pin in pins:
        net_of[pin] = net

root = net_of.get(("PIN", clock_port))
if root is None:
    fail(f"no net on port {clock_port} in {def_file}")

# Buffers and inverters carry the clock on, and so do clock gates from
# their clock pin. Registers end it.
parent = {root: None}
driver = {}
sinks = []
queue = [root]
while queue:
    net = queue.pop()
    for inst, pin in design.nets[net]:
        if inst == "PIN" or inst not in design.cells:
            continue
        master = design.cells[inst][0]
        if inst in partitions:
            if pin == partition_pin:
                sinks.append((inst, net))
            continue
        if BUFFER.match(master) and pin == "A":
            output = net_of.get((inst, "Y"))
        elif GATE.match(master) and pin == "CLK":
            output = net_of.get((inst, "GCLK"))
        else:
            continue
        if output and output not in parent:
            parent[output] = net
            driver[output] = inst
            queue.append(output)

reached = {inst for inst, _ in sinks}
if reached != set(partitions):
    fail(f"{clock_port} reaches {len(reached)} of {len(partitions)} partition clock pins")

trunk = set()
for _, net in sinks:
    while net is not None and net not in trunk:
        trunk.add(net)
        net = parent[net]
own = set(parent) - trunk

trunk_buffers = {driver[net] for net in trunk if net in driver}
own_buffers = {driver[net] for net in own if net in driver and BUFFER.match(design.cells[driver[net]][0])}
own_gates = {driver[net] for net in own if net in driver and GATE.match(design.cells[driver[net]][0])}

# The routes of the clock nets only, in a second read
design_routes = read_def(def_file, sizes, nets=True, route_nets=set(parent)).routes


def wire_length(nets):
    total = 0.0
    for net in nets:
        for _, points in design_routes.get(net, []):
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                total += abs(x2 - x1) + abs(y2 - y1)
    return total


unrouted = sorted(net for net in parent if not design_routes.get(net))
if unrouted:
    fail(f"{len(unrouted)} clock nets have no route, such as {unrouted[0]}")

# ============================================================================
# Drawing
# ============================================================================

die = design.die
strip_bottom = max(cell[4] for cell in partitions.values()) - 8.0
panels, extent = strip_panels(die, strip_bottom)
margin = 0.003 * (die[2] - die[0])
picture_left, picture_right = extent[0] - margin, extent[2] + margin
um_per_px = (picture_right - picture_left) / width_px
picture_top = extent[3] + 44 * um_per_px
canvas = Canvas(panels)

# Later styles are drawn over earlier ones.
canvas.style("cells", 0xe2e2e2)
canvas.style("partition", 0xf1f3f6, frame=0xa0a0a0, width=1)
canvas.style("outline", 0x808080, dither=1, width=1)
canvas.style("own", 0x8fb2e3)
canvas.style("own_buffer", 0x2f5fb0)
canvas.style("trunk", 0xd0202a)
canvas.style("trunk_buffer", 0xffb000, frame=0x000000)
canvas.style("pin", 0x000000)
canvas.style("ink", 0xffffff)

for source, _, px, py in panels:
    canvas.plain_box("outline", px, py, px + source[2] - source[0], py + source[3] - source[1])
panel_titles(canvas, panels, um_per_px, "ink")
for name, (master, x1, y1, x2, y2) in design.cells.items():
    if name in partitions:
        canvas.box("partition", x1, y1, x2, y2)
        canvas.label("ink", (x1 + x2) / 2, strip_bottom + 3.0, name)
    elif not is_physical(name, master):
        canvas.box("cells", x1, y1, x2, y2)

for net in own:
    for _, points in design_routes[net]:
        canvas.path("own", points, 1.5 * um_per_px)
for net in trunk:
    for _, points in design_routes[net]:
        canvas.path("trunk", points, 3 * um_per_px)

for key, insts, minimum in (("own_buffer", own_buffers | own_gates, 4), ("trunk_buffer", trunk_buffers, 8)):
    for inst in insts:
        master, x1, y1, x2, y2 = design.cells[inst]
        canvas.box(key, x1, y1, x2, y2, minimum=minimum * um_per_px)

marker = 5 * um_per_px
pin_box = read_lef_pin(partition_lef, next(iter(partitions.values()))[0], partition_pin)
for name, (master, x1, y1, x2, y2) in partitions.items():
    if design.orients[name] != "N":
        fail(f"{name} is placed {design.orients[name]}, only N is drawn")
    x = x1 + (pin_box[0] + pin_box[2]) / 2
    y = y1 + (pin_box[1] + pin_box[3]) / 2
    canvas.box("pin", x - marker, y - marker, x + marker, y + marker)

if clock_port in design.pins:
    x, y = design.pins[clock_port]
    canvas.box("pin", x - 1.5 * marker, y - 1.5 * marker, x + 1.5 * marker, y + 1.5 * marker)
    for source, scale, px, py in panels:
        if source[0] <= x <= source[2]:
            canvas.plain_text("ink", px + (x - source[0]) * scale, py + (source[3] - source[1]) * scale
                              + 14 * um_per_px, f"port {clock_port}")

canvas.plain_text("ink", picture_left + 10 * um_per_px, picture_top - 12 * um_per_px,
                  f"scrb_top, {'run ' + run + ', ' if run else ''}{def_file}: "
                  f"clock trunk from port {clock_port} to the partition clock pins, power grid hidden",
                  centred=False)

entries = [
    ("trunk", f"trunk, {clock_port} to the partition clock pins: {len(trunk)} nets, "
              f"{wire_length(trunk):.0f} um of wire"),
    ("trunk_buffer", f"trunk buffers: {len(trunk_buffers)}"),
    ("pin", f"port {clock_port} and the {len(partitions)} partition clock pins"),
    ("own", f"rest of the top's clock tree: {len(own)} nets, {wire_length(own):.0f} um of wire"),
    ("own_buffer", f"its buffers and clock gates: {len(own_buffers)} and {len(own_gates)}"),
    ("cells", "other cells"),
]
picture_bottom = draw_legend(canvas, entries, picture_left + 10 * um_per_px, extent[1] - 16 * um_per_px,
                             um_per_px, 3, width_px // 3 - 4, "ink")
picture_bottom -= 10 * um_per_px

canvas.save(out, (picture_left, picture_bottom, picture_right, picture_top), width_px)
for text in (entry[1] for entry in entries[:-1]):
    print(f"picture: {text}")
