# ----------------------------------------------------------------------------
# picture_spare_eco.py  Used spares and rerouted nets of a metal-only ECO
# ----------------------------------------------------------------------------

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_design import (Canvas, draw_legend, fail, hex_colour, is_physical, kit_lefs,  # noqa: E402
                            panel_titles, read_def, read_lef_pin, read_lef_sizes, read_spares,
                            spare_clusters, strip_panels, unescape)

level = globals()["level"]
def_file = globals()["def_file"]
release_def = globals()["release_def"]
lefs = globals().get("lefs", "").split()
spare_list = globals()["spares"]
edit_list = globals()["edits"]
routed_list = globals()["routed"]
trim_list = globals().get("trims", "")
out = globals()["out"]
run = globals().get("run", "")
width_px = int(globals().get("width", "2400"))

if level not in ("scrb_subch", "scrb_top"):
    fail(f"no picture for level {level}")

ECO_LAYERS = ("M2", "M3", "M4", "M5")

# ============================================================================
# Edit list, spare list and reports
# ============================================================================


def read_lines(path):
    if not os.path.exists(path):
        fail(f"no file {path}")
    with open(path) as text:
        return [line.split("#")[0].split() for line in text]


uses = {}
moves = []
for number, words in enumerate(read_lines(edit_list), start=1):
    if not words:
        continue
    if words[0] == "use" and len(words) >= 3 and all("=" in word for word in words[3:]):
        pins = dict(word.split("=", 1) for word in words[3:])
        uses[unescape(words[1])] = (words[2], {pin: unescape(net) for pin, net in pins.items()})
    elif words[0] == "move" and len(words) == 5:
        moves.append(tuple(unescape(word) for word in words[1:]))
    else:
        fail(f"{edit_list} line {number} is neither a use nor a move line")
if not uses:
    fail(f"{edit_list} uses no spare")

spares = read_spares(spare_list)
with open(spare_list) as text:
    rows = [line.rstrip("\n").split("\t") for line in text if line.strip()]
header = rows[0]
for column in ("kind", "use"):
    if column not in header:
        fail(f"{spare_list} has no column {column}")
kinds = {row[header.index("instance")]: row[header.index("kind")] for row in rows[1:]}
functions = {row[header.index("instance")]: row[header.index("use")] for row in rows[1:]}
used = {name: function for name, function in functions.items() if function != "free"}

routed = [words[0] for words in read_lines(routed_list) if words]
if not routed:
    fail(f"{routed_list} lists no nets")

# Nets cut back at a moved pin, from lines NET cut|keep X1 Y1 X2 Y2
trimmed = set()
if trim_list:
    for number, words in enumerate(read_lines(trim_list), start=1):
        if not words:
            continue
        if len(words) != 6 or words[1] not in ("cut", "keep"):
            fail(f"{trim_list} line {number} is not NET cut|keep X1 Y1 X2 Y2")
        trimmed.add(unescape(words[0]))
trimmed = sorted(trimmed)

# ============================================================================
# Layouts
# ============================================================================

sizes, blocks = read_lef_sizes(kit_lefs() + lefs)
design = read_def(def_file, sizes, nets=True, route_nets=set(routed) | set(trimmed))
release = read_def(release_def, sizes)
die = design.die
missing_sizes = sorted({cell[0] for cell in design.cells.values() if cell[0] not in sizes})
if missing_sizes:
    fail(f"no LEF size for {', '.join(missing_sizes[:5])}")

# The grey cells are the release's, so the ECO must have left every cell
# where it was.
if set(design.cells) != set(release.cells):
    extra = sorted(set(design.cells) ^ set(release.cells))
    fail(f"{len(extra)} cells are in only one of {def_file} and {release_def}, such as {extra[0]}")
for name, cell in design.cells.items():
    if cell[:3] != release.cells[name][:3]:
        fail(f"{name} is not the same master at the same place in {def_file} and {release_def}")

for name in sorted(used):
    if name not in design.cells:
        fail(f"used spare {name} of {spare_list} is not in {def_file}")
clusters = spare_clusters(design, spares)

listed = {name: function for name, (function, _) in uses.items()}
disagree = sorted(name for name in set(used) | set(listed) if used.get(name) != listed.get(name))
if disagree:
    name = disagree[0]
    fail(f"{spare_list} disagrees with {edit_list} on {len(disagree)} spares, such as {name} "
         f"({used.get(name, 'not used')} in the list, {listed.get(name, 'not used')} in the edits)")

for name, (function, pins) in sorted(uses.items()):
    master = design.cells[name][0]
    if kinds[name] not in ("gate", "flop") or not master.startswith(function):
        fail(f"spare {name} is a {kinds[name]} {master} and cannot take {function}")
    for pin, net in pins.items():
        if (name, pin) not in design.nets.get(net, []):
            fail(f"pin {pin} of {name} is not on net {net} in {def_file}")
for instance, pin, _, new_net in moves:
    if instance not in design.cells:
        fail(f"moved pin {instance}/{pin} is not in {def_file}")
    if (instance, pin) not in design.nets.get(new_net, []):
        fail(f"moved pin {instance}/{pin} is not on net {new_net} in {def_file}")

# Nets of one pin are listed by the router but have no wire.
for name in routed + trimmed:
    if name not in design.nets:
        fail(f"net {name} is not in {def_file}")
single = [name for name in routed if len(design.nets[name]) < 2]
wired = [name for name in routed if name not in single]
for name in wired + trimmed:
    if not any(layer in ECO_LAYERS for layer, _ in design.routes.get(name, [])):
        fail(f"net {name} has no wire on {ECO_LAYERS[0]} to {ECO_LAYERS[-1]} in {def_file}")

lengths = {layer: 0.0 for layer in ECO_LAYERS}
other_layers = 0
for name in wired:
    for layer, points in design.routes[name]:
        if layer not in lengths:
            other_layers += 1
            continue
        lengths[layer] += sum(abs(x2 - x1) + abs(y2 - y1) for (x1, y1), (x2, y2) in zip(points, points[1:]))

# ============================================================================
# Marks
# ============================================================================

block_cells = {name: cell for name, cell in design.cells.items() if cell[0] in blocks}
if level == "scrb_top" and len(block_cells) != 6:
    fail(f"{len(block_cells)} partitions in {def_file}, 6 expected")

# A moved partition pin is marked at its port, a moved cell pin at the cell.
lef_of = {}
for path in lefs:
    for macro in read_lef_sizes([path])[1]:
        lef_of[macro] = path
moved_marks = []
for instance, pin, _, _ in moves:
    master, x1, y1, x2, y2 = design.cells[instance]
    if instance not in block_cells:
        moved_marks.append((x1, y1, x2, y2))
        continue
    if design.orients[instance] != "N":
        fail(f"moved pin {instance}/{pin} is on a block in orientation {design.orients[instance]}, only N is drawn")
    px1, py1, px2, py2 = read_lef_pin(lef_of[master], master, pin)
    moved_marks.append((x1 + px1, y1 + py1, x1 + px2, y1 + py2))

changed_y = [y for name in wired + trimmed for layer, points in design.routes[name] if layer in ECO_LAYERS
             for _, y in points]
changed_y += [design.cells[name][2] for name in used] + [mark[1] for mark in moved_marks]

# ============================================================================
# Panels
# ============================================================================

# The top's strip reaches down to the lowest change.
margin = 0.01 * (die[2] - die[0])
if level == "scrb_top":
    strip_bottom = min([max(cell[4] for cell in block_cells.values()) - 4.0] + [y - 2.0 for y in changed_y])
    panels, extent = strip_panels(die, strip_bottom)
    picture_left, picture_right = extent[0] - margin / 3, extent[2] + margin / 3
    panels_top, panels_bottom = extent[3], extent[1]
else:
    panels = [((die[0], die[1], die[2], die[3]), 1.0, die[0], die[1])]
    picture_left, picture_right = die[0] - margin, die[2] + margin
    panels_top, panels_bottom = die[3], die[1]

um_per_px = (picture_right - picture_left) / width_px
picture_top = panels_top + 62 * um_per_px
canvas = Canvas(panels)


def in_panels(x, y):
    return any(source[0] <= x <= source[2] and source[1] <= y <= source[3] for source, _, _, _ in panels)


# ============================================================================
# Drawing
# ============================================================================

LAYER_COLOURS = {"M2": 0x00a5a5, "M3": 0x2ca02c, "M4": 0xff8c00, "M5": 0x8a2be2}
GATE_COLOUR = 0xd0202a
FLOP_COLOUR = 0x1f5fd0
FREE_COLOUR = 0xf0a0ea
MOVED_COLOUR = 0x000000
TRIMMED_COLOUR = 0x8c564b

canvas.style("outline", 0x404040, dither=1, width=2)
canvas.style("block", 0x505050, dither=1, width=2)
canvas.style("cell", 0xc8c8c8)
canvas.style("free", FREE_COLOUR)
for layer in ECO_LAYERS:
    canvas.style(layer, LAYER_COLOURS[layer])
canvas.style("trimmed", TRIMMED_COLOUR)
canvas.style("gate", GATE_COLOUR, frame=0x800000, width=2)
canvas.style("flop", FLOP_COLOUR, frame=0x0a2a70, width=2)
canvas.style("moved", MOVED_COLOUR, dither=1, width=3)
canvas.style("tag", 0xffffff, frame=0x404040)
canvas.style("ink", 0xffffff)

for (source, _, px, py) in panels:
    canvas.plain_box("outline", px, py, px + source[2] - source[0], py + source[3] - source[1])

for name, (master, x1, y1, x2, y2) in design.cells.items():
    if name in block_cells or name in spares or is_physical(name, master):
        continue
    canvas.box("cell", x1, y1, x2, y2)

for name, (master, x1, y1, x2, y2) in block_cells.items():
    canvas.box("block", x1, y1, x2, y2)
    text = name if level == "scrb_top" else master.replace("fakeram7_", "")
    canvas.label("ink", (x1 + x2) / 2, y2 - 2.0 if level == "scrb_top" else (y1 + y2) / 2, text)

# Spares are drawn at least a few pixels wide, so that each shows
free_hidden = set()
for name in spares:
    master, x1, y1, x2, y2 = design.cells[name]
    if name not in used:
        canvas.box("free", x1, y1, x2, y2, minimum=4 * um_per_px)
        if not in_panels((x1 + x2) / 2, (y1 + y2) / 2):
            free_hidden.add(spares[name])

wire_px = 2.5
for name in wired:
    for layer, points in design.routes[name]:
        if layer in ECO_LAYERS:
            canvas.path(layer, points, wire_px * um_per_px)
for name in trimmed:
    for layer, points in design.routes[name]:
        if layer in ECO_LAYERS:
            canvas.path("trimmed", points, wire_px * um_per_px)

for name in sorted(used):
    master, x1, y1, x2, y2 = design.cells[name]
    canvas.box("flop" if kinds[name] == "flop" else "gate", x1, y1, x2, y2, minimum=8 * um_per_px)

for x1, y1, x2, y2 in moved_marks:
    canvas.box("moved", x1, y1, x2, y2, minimum=16 * um_per_px)

# Cluster numbers go above each used cluster, or below or beside it where
# another number is already placed.
taken = []
for cluster in sorted({spares[name] for name in used}):
    x1, y1, x2, y2 = clusters[cluster]
    text = str(cluster)
    half_width, half_height = (4.2 * len(text) + 4) * um_per_px, 7 * um_per_px
    gap = 9 * um_per_px
    places = [((x1 + x2) / 2, y2 + gap + half_height), ((x1 + x2) / 2, y1 - gap - half_height),
              (x2 + gap + half_width, (y1 + y2) / 2), (x1 - gap - half_width, (y1 + y2) / 2)]
    boxes = [(x - half_width, y - half_height, x + half_width, y + half_height) for x, y in places]
    box = next((box for box in boxes if not any(box[0] < other[2] and other[0] < box[2] and
                                               box[1] < other[3] and other[1] < box[3] for other in taken)),
               boxes[0])
    taken.append(box)
    canvas.box("tag", *box)
    canvas.label("ink", (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, text)

if level == "scrb_top":
    panel_titles(canvas, panels, um_per_px, "ink")

# ============================================================================
# Title, legend and notes
# ============================================================================

run_text = f"run {run}, " if run else ""
canvas.plain_text("ink", picture_left + 10 * um_per_px, picture_top - 12 * um_per_px,
                  f"{level}, {run_text}{def_file}: used spares and rerouted nets of the metal-only ECO, "
                  f"power grid hidden", centred=False)
canvas.plain_text("ink", picture_left + 10 * um_per_px, picture_top - 30 * um_per_px,
                  f"Cells, blocks and free spares as placed in {release_def}", centred=False)

gates = sorted(name for name in used if kinds[name] == "gate")
flops = sorted(name for name in used if kinds[name] == "flop")
free = [name for name in spares if name not in used and kinds[name] in ("gate", "flop")]
ties = [name for name in spares if kinds[name] == "tie"]
entries = [("cell", "cells of the release"),
           ("block", "partitions (views)" if level == "scrb_top" else "SRAMs"),
           ("free", f"free spares ({len(free)}) and tie cells ({len(ties)})"),
           ("gate", f"used spares, gates ({len(gates)})"),
           ("flop", f"used spares, flops ({len(flops)})"),
           ("moved", f"pins moved to a new net ({len(moves)})"),
           ("tag", "cluster of a used spare")]
if trimmed:
    entries.append(("trimmed", f"nets cut back at a moved pin ({len(trimmed)}), wiring below M6"))
legend_left = picture_left + 10 * um_per_px
picture_bottom = draw_legend(canvas, entries, legend_left, panels_bottom - 16 * um_per_px,
                             um_per_px, 4, width_px // 4 - 4, "ink")
layers = [(layer, f"{layer} of the routed nets ({lengths[layer]:.0f} um)") for layer in ECO_LAYERS]
picture_bottom = draw_legend(canvas, layers, legend_left, picture_bottom, um_per_px, 4, width_px // 4 - 4, "ink")

notes = [f"Changed nets: {len(wired)} routed by the ECO on M2 to M5"
         + (f" and {len(trimmed)} cut back at a moved pin" if trimmed else "")
         + f". The router's list holds {len(routed)}, of which {len(single)} have one pin and no wire."]
if other_layers:
    notes.append(f"{other_layers} wire segments of the routed nets lie outside M2 to M5 and are not drawn.")
if free_hidden:
    notes.append("Free spares outside the strip are not drawn: "
                 f"cluster {', '.join(str(cluster) for cluster in sorted(free_hidden))}.")
for note in notes:
    canvas.plain_text("ink", picture_left + 10 * um_per_px, picture_bottom - 10 * um_per_px, note,
                      centred=False)
    picture_bottom -= 18 * um_per_px
picture_bottom -= 6 * um_per_px

canvas.save(out, (picture_left, picture_bottom, picture_right, picture_top), width_px)

# ============================================================================
# Legend file
# ============================================================================

legend_path = os.path.splitext(out)[0] + ".txt"
with open(legend_path, "w") as legend:
    legend.write(f"{level} {run_text}{def_file}\n")
    legend.write(f"{'colour':<9} {'what':<44} {'count':>7}\n")
    counts = [(FREE_COLOUR, "free spares", len(free)), (FREE_COLOUR, "tie cells", len(ties)),
              (GATE_COLOUR, "used spares, gates", len(gates)), (FLOP_COLOUR, "used spares, flops", len(flops)),
              (MOVED_COLOUR, "pins moved to a new net", len(moves)),
              (None, "nets routed by the ECO, with wires", len(wired)),
              (None, "nets listed by the router, one pin", len(single)),
              (TRIMMED_COLOUR, "nets cut back at a moved pin", len(trimmed))]
    for colour, what, count in counts:
        legend.write(f"{hex_colour(colour) if colour is not None else '-':<9} {what:<44} {count:>7}\n")
    legend.write(f"\n{'layer':<9} {'colour':<9} {'length_um':>10}\n")
    for layer in ECO_LAYERS:
        legend.write(f"{layer:<9} {hex_colour(LAYER_COLOURS[layer]):<9} {lengths[layer]:>10.1f}\n")
    legend.write(f"\n{'spare':<22} {'kind':<5} {'use':<6} {'cluster':>7}\n")
    for name in sorted(used):
        legend.write(f"{name:<22} {kinds[name]:<5} {used[name]:<6} {spares[name]:>7}\n")
print(f"picture: {legend_path}")
