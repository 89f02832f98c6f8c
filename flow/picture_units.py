# ----------------------------------------------------------------------------
# picture_units.py  Cells of a routed level coloured by unit
# ----------------------------------------------------------------------------

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_design import (Canvas, draw_legend, fail, hex_colour, is_physical, kit_lefs,  # noqa: E402
                            panel_titles, read_def, read_lef_sizes, spread_units, strip_panels,
                            CLOCK_CELL)

level = globals().get("level", "scrb_top")
def_file = globals()["def_file"]
lefs = globals().get("lefs", "").split()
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

# The port band is the rows below the lowest partition.
band_top = min((cell[2] for cell in block_cells.values()), default=die[1])

named = {}
free = set()
for name, (master, x1, y1, x2, y2) in design.cells.items():
    if name in block_cells or is_physical(name, master):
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

# Later styles are drawn over earlier ones.
for key, _, colour in units:
    if key in ("partition", "sram"):
        canvas.style(key, colour, frame=0x505050, width=2)
    else:
        canvas.style(key, colour)
canvas.style("outline", 0x404040, dither=1, width=2)
canvas.style("tag", 0xffffff, frame=0x404040)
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
canvas.plain_text("ink", picture_left + 10 * um_per_px, picture_bottom - 10 * um_per_px,
                  "Cells without a unit in their name (synthesized logic, repair buffers) "
                  "take the unit that most of their nets reach.", centred=False)
picture_bottom -= 24 * um_per_px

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
print(f"picture: {legend_path}")
