# ----------------------------------------------------------------------------
# picture_congestion.py  Global route overflow map from the router's report
# ----------------------------------------------------------------------------

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_design import (Canvas, draw_legend, fail, is_physical, kit_lefs,  # noqa: E402
                            read_def, read_lef_sizes)

report = globals()["report"]
def_file = globals()["def_file"]
partition_lef = globals()["partition_lef"]
out = globals()["out"]
run = globals().get("run", "")
width_px = int(globals().get("width", "2400"))

# Fixed bins, so that maps of two runs can be set side by side
BINS = [
    (1, 1, "1 track over", 0xf2c200),
    (2, 2, "2 tracks over", 0xf08000),
    (3, 3, "3 tracks over", 0xd0202a),
    (4, 5, "4 or 5 tracks over", 0x8a0050),
    (6, 10**9, "6 or more tracks over", 0x200020),
]

# ============================================================================
# Report
# ============================================================================

TYPE = re.compile(r"^violation type:\s*(Horizontal|Vertical) congestion\s*$")
SOURCES = re.compile(r"^srcs:")
COMMENT = re.compile(r"^comment:\s*capacity:(-?\d+)\s+usage:(-?\d+)\s+congestion:(-?\d+)\s*$")
BBOX = re.compile(r"^bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\)\s*-\s*\(\s*(-?[\d.]+),\s*(-?[\d.]+)\)"
                  r"\s*on Layer\s*(\S+)\s*$")


def bad_report(message):
    fail(f"{report}: {message}")


def read_report(path):
    if not os.path.isfile(path):
        bad_report("no such report")
    edges = []
    edge = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.strip()
            if not line:
                continue
            match = TYPE.match(line)
            if match:
                if edge is not None:
                    bad_report(f"line {number}: edge before it has no bbox")
                edge = {"direction": match.group(1), "line": number}
                continue
            if edge is None:
                bad_report(f"line {number}: not part of an edge: {line[:60]}")
            if SOURCES.match(line):
                continue
            match = COMMENT.match(line)
            if match:
                capacity, usage, overflow = (int(value) for value in match.groups())
                if overflow < 1:
                    bad_report(f"line {number}: edge without overflow")
                edge.update(capacity=capacity, usage=usage, overflow=overflow)
                continue
            match = BBOX.match(line)
            if match:
                if "overflow" not in edge:
                    bad_report(f"line {number}: bbox before capacity and usage")
                edge["box"] = tuple(float(value) for value in match.groups()[:4])
                edge["layer"] = match.group(5)
                edges.append(edge)
                edge = None
                continue
            bad_report(f"line {number}: cannot read: {line[:60]}")
    if edge is not None:
        bad_report("last edge has no bbox")
    return edges


edges = read_report(report)

# ============================================================================
# Outline and partitions
# ============================================================================

sizes, blocks = read_lef_sizes(kit_lefs() + [partition_lef])
design = read_def(def_file, sizes)
die = design.die
partitions = {name: cell for name, cell in design.cells.items() if cell[0] in blocks}

outside = [edge for edge in edges
           if edge["box"][0] < die[0] or edge["box"][1] < die[1]
           or edge["box"][2] > die[2] or edge["box"][3] > die[3]]
if outside:
    bad_report(f"{len(outside)} edges lie outside the die of {def_file}, such as line {outside[0]['line']}")

# ============================================================================
# Panels
# ============================================================================

# The whole top, and under it a zoom of the area that holds every edge
die_width, die_height = die[2] - die[0], die[3] - die[1]
panels = [((die[0], die[1], die[2], die[3]), 1.0, die[0], die[1])]
bottom = die[1]
if edges:
    pad = 5.0
    zoom = (max(die[0], min(edge["box"][0] for edge in edges) - pad),
            max(die[1], min(edge["box"][1] for edge in edges) - pad),
            min(die[2], max(edge["box"][2] for edge in edges) + pad),
            min(die[3], max(edge["box"][3] for edge in edges) + pad))
    scale = min(die_width / (zoom[2] - zoom[0]), 2.0 * die_height / (zoom[3] - zoom[1]), 8.0)
    gap = 0.25 * die_height
    bottom = die[1] - gap - (zoom[3] - zoom[1]) * scale
    left = die[0] + (die_width - (zoom[2] - zoom[0]) * scale) / 2
    panels.append((zoom, scale, left, bottom))

margin = 0.01 * die_width
picture_left, picture_right = die[0] - margin, die[2] + margin
um_per_px = (picture_right - picture_left) / width_px
picture_top = die[3] + 44 * um_per_px
canvas = Canvas(panels)

# ============================================================================
# Drawing
# ============================================================================

# Later styles are drawn over earlier ones.
canvas.style("cells", 0xe6e6e6)
canvas.style("partition", 0xeef1f5, frame=0x909090)
canvas.style("outline", 0x404040, dither=1, width=2)
for low, high, text, colour in BINS:
    canvas.style(text, colour)
canvas.style("tag", 0xffffff, frame=0x000000, width=2)
canvas.style("ink", 0xffffff)

for source, scale, px, py in panels:
    canvas.plain_box("outline", px, py, px + (source[2] - source[0]) * scale, py + (source[3] - source[1]) * scale)
for name, (master, x1, y1, x2, y2) in design.cells.items():
    if name in partitions:
        canvas.box("partition", x1, y1, x2, y2)
        canvas.label("ink", (x1 + x2) / 2, (y1 + y2) / 2, name)
        for source, scale, px, py in panels[1:]:
            left, right = max(x1, source[0]), min(x2, source[2])
            if right - left > 60 * um_per_px / scale and source[1] < y2 - 2.0 < source[3]:
                canvas.plain_text("ink", px + ((left + right) / 2 - source[0]) * scale,
                                  py + (y2 - source[1]) * scale - 12 * um_per_px, name)
    elif not is_physical(name, master):
        canvas.box("cells", x1, y1, x2, y2)

counts = {text: [0, 0] for _, _, text, _ in BINS}
for edge in sorted(edges, key=lambda edge: edge["overflow"]):
    text = next(text for low, high, text, _ in BINS if low <= edge["overflow"] <= high)
    counts[text][0] += 1
    counts[text][1] += edge["overflow"]
    canvas.box(text, *edge["box"], minimum=3 * um_per_px)

tracks = sum(edge["overflow"] for edge in edges)
horizontal = sum(1 for edge in edges if edge["direction"] == "Horizontal")
run_text = f"run {run}, " if run else ""
if edges:
    summary = (f"{len(edges)} gcell edges over capacity, {tracks} tracks over in all "
               f"({horizontal} horizontal, {len(edges) - horizontal} vertical edges)")
    zoom_source, zoom_scale, zoom_left, zoom_bottom = panels[1]
    canvas.plain_text("ink", zoom_left, zoom_bottom + (zoom_source[3] - zoom_source[1]) * zoom_scale
                      + 10 * um_per_px,
                      f"zoom x{zoom_scale:.1f}: x {zoom_source[0]:.0f} to {zoom_source[2]:.0f} um, "
                      f"y {zoom_source[1]:.0f} to {zoom_source[3]:.0f} um", centred=False)
else:
    summary = "no gcell edge over capacity"
    message = "NO OVERFLOW: the report lists no gcell edge over capacity"
    centre_x, centre_y = (die[0] + die[2]) / 2, (die[1] + die[3]) / 2
    half_width, half_height = (4.2 * len(message) + 10) * um_per_px, 12 * um_per_px
    canvas.plain_box("tag", centre_x - half_width, centre_y - half_height,
                     centre_x + half_width, centre_y + half_height)
    canvas.plain_text("ink", centre_x, centre_y, message)

canvas.plain_text("ink", picture_left + 10 * um_per_px, picture_top - 12 * um_per_px,
                  f"scrb_top, {run_text}global route overflow from {report}: {summary}",
                  centred=False)

entries = [(text, f"{text}: {counts[text][0]} edges") for _, _, text, _ in BINS]
picture_bottom = draw_legend(canvas, entries, picture_left + 10 * um_per_px, bottom - 16 * um_per_px,
                             um_per_px, 5, width_px // 5 - 4, "ink")
canvas.plain_text("ink", picture_left + 10 * um_per_px, picture_bottom - 10 * um_per_px,
                  "Overflow is the report's congestion, counted layer by layer against the adjusted "
                  "capacity, so an edge with free tracks on one layer can still overflow. "
                  "Edges are drawn at least 3 pixels wide.", centred=False)
picture_bottom -= 24 * um_per_px

canvas.save(out, (picture_left, picture_bottom, picture_right, picture_top), width_px)

summary_path = os.path.splitext(out)[0] + ".txt"
with open(summary_path, "w") as text:
    text.write(f"{run_text}{report}\n{summary}\n")
    text.write(f"{'overflow':<24} {'edges':>6} {'tracks':>7}\n")
    for _, _, name, _ in BINS:
        text.write(f"{name:<24} {counts[name][0]:>6} {counts[name][1]:>7}\n")
print(f"congestion: {summary}")
