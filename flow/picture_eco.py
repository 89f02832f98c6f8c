# ----------------------------------------------------------------------------
# picture_eco.py  Top strip with the ECO's new cells marked
# ----------------------------------------------------------------------------

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_design import (Canvas, draw_legend, fail, is_physical, kit_lefs,  # noqa: E402
                            panel_titles, read_def, read_lef_sizes, strip_panels, CLOCK_CELL)

def_file = globals()["def_file"]
lefs = globals().get("lefs", "").split()
cell_lists = globals()["cells"].split()
removed_list = globals().get("removed", "")
start_def = globals().get("start_def", "")
out = globals()["out"]
run = globals().get("run", "")
width_px = int(globals().get("width", "2400"))

# ============================================================================
# Design and the patch
# ============================================================================

sizes, blocks = read_lef_sizes(kit_lefs() + lefs)
design = read_def(def_file, sizes)
die = design.die
block_cells = {name: cell for name, cell in design.cells.items() if cell[0] in blocks}

new_cells = set()
for path in cell_lists:
    with open(path) as listing:
        new_cells.update(line.strip().replace("\\", "") for line in listing if line.strip())
missing = sorted(name for name in new_cells if name not in design.cells)
if missing:
    fail(f"{len(missing)} new cells not in {def_file}, such as {missing[0]}")

# Removed cells are drawn where the release had them
removed = {}
if removed_list:
    names = set()
    with open(removed_list) as listing:
        names.update(line.split()[0].replace("\\", "") for line in listing if line.strip())
    if names:
        start = read_def(start_def, sizes)
        removed = {name: start.cells[name] for name in names}

flops = {name for name in new_cells if design.cells[name][0].startswith("SDFH")}

# ============================================================================
# Panels
# ============================================================================

strip_bottom = max(cell[4] for cell in block_cells.values()) - 4.0
panels, extent = strip_panels(die, strip_bottom)
margin = 0.01 * (die[2] - die[0])
picture_left, picture_right = extent[0] - margin / 3, extent[2] + margin / 3
um_per_px = (picture_right - picture_left) / width_px
picture_top = extent[3] + 44 * um_per_px
canvas = Canvas(panels)

canvas.style("partition", 0xdde3ec, frame=0x505050, width=2)
canvas.style("cell", 0xc8c8c8)
canvas.style("clock", 0x000000)
canvas.style("logic", 0xd0202a, frame=0x800000, width=2)
canvas.style("flop", 0x1f5fd0, frame=0x0a2a70, width=2)
canvas.style("removed", 0xffffff, frame=0xf08000, width=3)
canvas.style("outline", 0x404040, dither=1, width=2)
canvas.style("ink", 0xffffff)

for (source, _, px, py) in panels:
    canvas.plain_box("outline", px, py, px + source[2] - source[0], py + source[3] - source[1])
for name, (master, x1, y1, x2, y2) in block_cells.items():
    canvas.box("partition", x1, y1, x2, y2)
for name, (master, x1, y1, x2, y2) in design.cells.items():
    if name in block_cells or name in new_cells or is_physical(name, master):
        continue
    canvas.box("clock" if CLOCK_CELL.match(name) else "cell", x1, y1, x2, y2)

# New cells are drawn at least 1.6 um wide, so that each shows at this scale
for name in sorted(new_cells):
    master, x1, y1, x2, y2 = design.cells[name]
    canvas.box("flop" if name in flops else "logic", x1, y1, x2, y2, minimum=1.6)
for name, (master, x1, y1, x2, y2) in sorted(removed.items()):
    canvas.box("removed", x1, y1, x2, y2, minimum=1.6)

panel_titles(canvas, panels, um_per_px, "ink")
run_text = f"run {run}, " if run else ""
canvas.plain_text("ink", picture_left + 10 * um_per_px, picture_top - 12 * um_per_px,
                  f"scrb_top, {run_text}{def_file}: top strip, ECO cells marked, power grid hidden",
                  centred=False)

entries = [("flop", f"new flops ({len(flops)})"),
           ("logic", f"new logic and repair buffers ({len(new_cells) - len(flops)})"),
           ("removed", f"removed gates, at their old place ({len(removed)})"),
           ("cell", "cells of release 1.1"),
           ("clock", "clock tree buffers"),
           ("partition", "partitions (views)")]
picture_bottom = draw_legend(canvas, entries, picture_left + 10 * um_per_px, extent[1] - 16 * um_per_px,
                             um_per_px, 3, width_px // 3 - 4, "ink")
canvas.save(out, (picture_left, picture_bottom - 10 * um_per_px, picture_right, picture_top), width_px)
