# ----------------------------------------------------------------------------
# picture_units.py  Cells of a routed level coloured by unit
# ----------------------------------------------------------------------------

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_design import (Canvas, draw_legend, fail, hex_colour, is_physical, kit_lefs,  # noqa: E402
                            panel_titles, read_def, read_lef_sizes, read_spares, spare_clusters,
                            spread_units, strip_panels, CLOCK_CELL, SPARE)

level = globals().get("level", "scrb_top")
def_file = globals()["def_file"]
lefs = globals().get("lefs", "").split()
spare_list = globals().get("spares", "")
out = globals()["out"]
run = globals().get("run", "")
view = globals().get("view", "whole")
width_px = int(globals().get("width", "2400"))

# ============================================================================
# Units by level
# ============================================================================

# Key, legend text, colour
UNITS = {
    "scrb_top": [
        ("partition", "partitions u_subch0..5 (views)", 0xdde3ec),
        ("walker", "patrol walkers g_lane[*].u_walker", 0x1f5fd0),
        ("bus", "AXI slave, register file, CSR master", 0xf08000),
        ("errlog", "error log u_errlog", 0xd0202a),
        ("port", "partition ports g_lane[*].u_port", 0x209a3a),
        ("band", "port band below the partitions", 0x00b8c8),
        ("clock", "clock tree buffers clkbuf_*", 0x000000),
        ("rest", "rest: tick, resets, clock divider and muxes", 0x9a9a9a),
    ],
    "scrb_subch": [
        ("sram", "SRAMs: queue 64x256, counters 256x32, 64x21", 0xf2e3a0),
        ("u_dec", "decoder u_dec", 0x1f5fd0),
        ("u_wbq", "write-back queue u_wbq", 0xf08000),
        ("u_mgmt", "error counters u_mgmt", 0x209a3a),
        ("u_patrol_fwd", "patrol forward u_patrol_fwd", 0xd0202a),
        ("clock", "clock tree buffers", 0x000000),
        ("rest", "rest: reset synchronizer, scan", 0x9a9a9a),
    ],
}
if level not in UNITS:
    fail(f"no units for level {level}")
units = UNITS[level]

TOP_UNIT = {"u_axi": "bus", "u_regfile": "bus", "u_csr_master": "bus", "u_errlog": "errlog",
            "u_tick": "rest", "u_reset": "rest", "u_axi_clk_div": "rest",
            "u_axi_clk_mux": "rest", "u_ref_clk_mux": "rest"}
LANE = re.compile(r"^g_lane\[\d+\]\.(u_walker|u_port)\.")
SUBCH_UNITS = {"u_dec", "u_wbq", "u_mgmt", "u_patrol_fwd"}


def named_unit(name):
    if CLOCK_CELL.match(name) or name.endswith("_clock_buffer"):
        return "clock"
    head = name.split(".")[0]
    if level == "scrb_top":
        lane = LANE.match(name)
        if lane:
            return "walker" if lane.group(1) == "u_walker" else "port"
        return TOP_UNIT.get(head) if "." in name else None
    if "." not in name:
        return None
    if head in SUBCH_UNITS:
        return head
    return "rest" if head == "u_reset" else None


# ============================================================================
# Design
# ============================================================================

sizes, blocks = read_lef_sizes(kit_lefs() + lefs)
design = read_def(def_file, sizes, nets=True)
die = design.die
block_cells = {name: cell for name, cell in design.cells.items() if cell[0] in blocks}
missing = sorted({cell[0] for cell in design.cells.values() if cell[0] not in sizes})
if missing:
    fail(f"no LEF size for {', '.join(missing[:5])}")
if level == "scrb_top" and len(block_cells) != 6:
    fail(f"{len(block_cells)} partitions in {def_file}, 6 expected")

# A run from before the spare stage has no spare list.
SPARE_COLOUR = 0xe000e0
if spare_list:
    spares = read_spares(spare_list)
    clusters = spare_clusters(design, spares)
    units = units + [("spare", f"spare cells, {len(clusters)} clusters (ringed, numbered)", SPARE_COLOUR)]
else:
    spares, clusters = {}, {}
    if any(SPARE.match(name) for name in design.cells):
        fail(f"{def_file} holds spare cells, but no spare list is given")

# The port band is the rows below the lowest partition.
band_top = min((cell[2] for cell in block_cells.values()), default=die[1])

named = {}
free = set()
for name, (master, x1, y1, x2, y2) in design.cells.items():
    if name in block_cells or name in spares or is_physical(name, master):
        continue
    unit = named_unit(name)
    if level == "scrb_top" and unit != "clock" and y2 <= band_top + 0.01:
        unit = "band"
    if unit:
        named[name] = unit
    else:
        free.add(name)

spread = spread_units(design, named, free)
placed = dict(named)
placed.update(spread)

counts = {key: [0, 0, 0] for key, _, _ in units}
for name in named:
    counts[named[name]][0] += 1
for name in spread:
    counts[spread[name]][1] += 1
for name in free - set(spread):
    placed[name] = "rest"
    counts["rest"][2] += 1
if spares:
    counts["spare"][0] = len(spares)

# ============================================================================
# Panels
# ============================================================================

margin = 0.01 * (die[2] - die[0])
if view == "whole":
    panels = [((die[0], die[1], die[2], die[3]), 1.0, die[0], die[1])]
    picture_left, picture_right = die[0] - margin, die[2] + margin
    panels_top, panels_bottom = die[3], die[1]
elif view == "strip":
    strip_bottom = max(cell[4] for cell in block_cells.values()) - 4.0
    panels, extent = strip_panels(die, strip_bottom)
    picture_left, picture_right = extent[0] - margin / 3, extent[2] + margin / 3
    panels_top, panels_bottom = extent[3], extent[1]
else:
    fail(f"view {view} is neither whole nor strip")

um_per_px = (picture_right - picture_left) / width_px
picture_top = panels_top + 44 * um_per_px
canvas = Canvas(panels)

# ============================================================================
# Drawing
# ============================================================================

# Later styles are drawn over earlier ones. Spares come after the unit
# labels so that no label hides a cluster.
for key, _, colour in units:
    if key in ("partition", "sram"):
        canvas.style(key, colour, frame=0x505050, width=2)
    elif key != "spare":
        canvas.style(key, colour)
canvas.style("outline", 0x404040, dither=1, width=2)
canvas.style("tag", 0xffffff, frame=0x404040)
canvas.style("spare", SPARE_COLOUR)
canvas.style("halo", 0xffffff, dither=1, width=7)
canvas.style("ring", SPARE_COLOUR, dither=1, width=3)
canvas.style("ring_tag", 0xffffff, frame=SPARE_COLOUR, width=2)
canvas.style("ink", 0xffffff)

for (source, _, px, py) in panels:
    canvas.plain_box("outline", px, py, px + source[2] - source[0], py + source[3] - source[1])

for name, (master, x1, y1, x2, y2) in block_cells.items():
    key = "partition" if level == "scrb_top" else "sram"
    canvas.box(key, x1, y1, x2, y2)

for name, unit in placed.items():
    master, x1, y1, x2, y2 = design.cells[name]
    canvas.box(unit, x1, y1, x2, y2)

for name, (master, x1, y1, x2, y2) in block_cells.items():
    if level == "scrb_top":
        label_y = (y1 + y2) / 2 if view == "whole" else y2 - 2.0
        canvas.label("ink", (x1 + x2) / 2, label_y, name)
    else:
        canvas.label("ink", (x1 + x2) / 2, (y1 + y2) / 2, master.replace("fakeram7_", ""))

# Labels at the centre of each instance's registers
taken = []
if view == "strip" and level == "scrb_top":
    groups = {}
    for name, unit in named.items():
        lane = LANE.match(name)
        if lane:
            group = lane.group(0).rstrip(".")
        elif unit in ("bus", "errlog"):
            group = name.split(".")[0]
        else:
            continue
        master, x1, y1, x2, y2 = design.cells[name]
        groups.setdefault(group, []).append(((x1 + x2) / 2, (y1 + y2) / 2))
    for group, centres in sorted(groups.items()):
        x = sorted(centre[0] for centre in centres)[len(centres) // 2]
        y = sorted(centre[1] for centre in centres)[len(centres) // 2]
        text = re.sub(r"^g_lane\[(\d+)\]\.u_", r"lane \1 ", group)
        half_width, half_height = (4.2 * len(text) + 5) * um_per_px, 7 * um_per_px
        canvas.box("tag", x - half_width, y - half_height, x + half_width, y + half_height)
        canvas.label("ink", x, y, text)
        taken.append((x - half_width, y - half_height, x + half_width, y + half_height))

# ============================================================================
# Spare clusters
# ============================================================================


def overlaps(box, others):
    return any(box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]
               for other in others)


def in_panel(box):
    return any(source[0] <= box[0] and box[2] <= source[2] and source[1] <= box[1] and box[3] <= source[3]
               for source, _, _, _ in panels)


for name in spares:
    master, x1, y1, x2, y2 = design.cells[name]
    canvas.box("spare", x1, y1, x2, y2, minimum=2 * um_per_px)

# Rings of at least ring_px around each cluster's cells
ring_px = 26
pad = 5 * um_per_px
rings = {}
for cluster, (x1, y1, x2, y2) in clusters.items():
    grow_x = max(0.0, ring_px * um_per_px - (x2 - x1 + 2 * pad)) / 2
    grow_y = max(0.0, ring_px * um_per_px - (y2 - y1 + 2 * pad)) / 2
    rings[cluster] = (x1 - pad - grow_x, y1 - pad - grow_y, x2 + pad + grow_x, y2 + pad + grow_y)
taken.extend(rings.values())

# Each index goes at the first side or corner of its ring where it covers
# no ring or label, and at the first place inside the picture where every
# place covers one.
outside = []
for cluster, ring in sorted(rings.items()):
    canvas.box("halo", *ring)
    canvas.box("ring", *ring)
    x1, y1, x2, y2 = clusters[cluster]
    if not in_panel(((x1 + x2) / 2, (y1 + y2) / 2) * 2):
        outside.append(cluster)
        continue
    text = str(cluster)
    half_width, half_height = (4.2 * len(text) + 4) * um_per_px, 7 * um_per_px
    middle = (ring[1] + ring[3]) / 2
    upper, lower = ring[3] + half_height - 2 * um_per_px, ring[1] - half_height + 2 * um_per_px
    right, left = ring[2] + half_width, ring[0] - half_width
    places = [(right, middle), (left, middle), (right, upper), (right, lower), (left, upper), (left, lower)]
    boxes = [(x - half_width, y - half_height, x + half_width, y + half_height) for x, y in places]
    inside = [box for box in boxes if in_panel(box)] or boxes
    box = next((box for box in inside if not overlaps(box, [other for other in taken if other != ring])),
               inside[0])
    taken.append(box)
    canvas.box("ring_tag", *box)
    canvas.label("ink", (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, text)

# A cluster outside the strip is tagged at the strip's nearest edge.
for cluster in outside:
    x1, y1, x2, y2 = clusters[cluster]
    x, y = (x1 + x2) / 2, (y1 + y2) / 2
    for source, _, _, _ in panels:
        if source[0] <= x <= source[2]:
            text = f"{cluster} below, y {y:.0f} um" if y < source[1] else f"{cluster} above, y {y:.0f} um"
            half_width, half_height = (4.2 * len(text) + 4) * um_per_px, 7 * um_per_px
            edge = source[1] + half_height if y < source[1] else source[3] - half_height
            canvas.box("ring_tag", x - half_width, edge - half_height, x + half_width, edge + half_height)
            canvas.label("ink", x, edge, text)
            break

if view == "strip":
    panel_titles(canvas, panels, um_per_px, "ink")

run_text = f"run {run}, " if run else ""
what = "top strip above the partitions" if view == "strip" else "cells coloured by unit"
canvas.plain_text("ink", picture_left + 10 * um_per_px, picture_top - 12 * um_per_px,
                  f"{level}, {run_text}{def_file}: {what}, power grid hidden",
                  centred=False)

entries = [(key, text) for key, text, _ in units]
legend_top = panels_bottom - 16 * um_per_px
columns = 4 if level == "scrb_top" else 3
picture_bottom = draw_legend(canvas, entries, picture_left + 10 * um_per_px, legend_top,
                             um_per_px, columns, width_px // columns - 4, "ink")
notes = ["Cells without a unit in their name (synthesized logic, repair buffers) "
         "take the unit that most of their nets reach."]
if outside:
    notes.append("Spare clusters outside the strip are tagged at its edge: "
                 f"{', '.join(str(cluster) for cluster in outside)}.")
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
    legend.write(f"{'colour':<9} {'unit':<46} {'by name or place':>16} {'by nets':>8} {'unreached':>10}\n")
    for key, text, colour in units:
        named_count, spread_count, left = counts[key]
        if key in ("partition", "sram"):
            named_count = len(block_cells)
        legend.write(f"{hex_colour(colour):<9} {text:<46} {named_count:>16} {spread_count:>8} {left:>10}\n")
    if clusters:
        legend.write(f"\n{'cluster':<9} {'cells':>5} {'x_um':>9} {'y_um':>9}\n")
        for cluster, (x1, y1, x2, y2) in sorted(clusters.items()):
            cells = sum(1 for other in spares.values() if other == cluster)
            legend.write(f"{cluster:<9} {cells:>5} {(x1 + x2) / 2:>9.2f} {(y1 + y2) / 2:>9.2f}\n")
print(f"picture: {legend_path}")
