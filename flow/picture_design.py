# ----------------------------------------------------------------------------
# picture_design.py  Layout reading and drawing for the pictures
# ----------------------------------------------------------------------------

import os
import re
import sys
import time
from collections import Counter, defaultdict

import pya


# KLayout ends with code 0 on a SystemExit that carries a message, so every
# failure goes through here.
def fail(message):
    print(f"picture: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


# ============================================================================
# Views
# ============================================================================

SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)")


def read_lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        macro = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "SIZE":
                    match = SIZE.match(line)
                    sizes[macro] = (float(match.group(1)), float(match.group(2)))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, blocks


# First port rectangle of a macro pin, in the macro's own frame
def read_lef_pin(path, macro_name, pin_name):
    macro = None
    pin = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro == macro_name and words[0] == "PIN":
                pin = words[1]
            elif macro == macro_name and pin == pin_name and words[0] == "RECT":
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                return x1, y1, x2, y2
    fail(f"no pin {pin_name} of {macro_name} in {path}")


def kit_lefs():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    return [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]


# ============================================================================
# DEF reading
# ============================================================================

class Design:
    def __init__(self):
        self.name = ""
        self.dbu = 1000.0
        self.die = (0.0, 0.0, 0.0, 0.0)
        self.cells = {}
        self.orients = {}
        self.pins = {}
        self.nets = {}
        self.routes = {}


def unescape(name):
    return name.replace("\\", "")


ROTATED = {"E", "W", "FE", "FW"}


def _component(design, words, sizes):
    name = unescape(words[1])
    master = words[2]
    if "(" not in words:
        return
    at = words.index("(")
    x = float(words[at + 1]) / design.dbu
    y = float(words[at + 2]) / design.dbu
    orient = words[at + 4]
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ROTATED:
        width, height = height, width
    design.cells[name] = (master, x, y, x + width, y + height)
    design.orients[name] = orient


def _pin(design, words):
    name = unescape(words[1])
    if "FIXED" in words or "PLACED" in words:
        at = words.index("FIXED" if "FIXED" in words else "PLACED")
        x = float(words[at + 2]) / design.dbu
        y = float(words[at + 3]) / design.dbu
        design.pins[name] = (x, y)


def _route(design, net, words):
    segments = design.routes.setdefault(net, [])
    layer = None
    points = []
    index = 0

    def flush():
        if layer and len(points) > 1:
            segments.append((layer, list(points)))

    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            flush()
            layer = words[index + 1]
            points = []
            index += 2
            continue
        if word == "(":
            x_word, y_word = words[index + 1], words[index + 2]
            last = points[-1] if points else (0.0, 0.0)
            x = last[0] if x_word == "*" else float(x_word) / design.dbu
            y = last[1] if y_word == "*" else float(y_word) / design.dbu
            points.append((x, y))
            index += 4 if words[index + 3] == ")" else 5
            continue
        if word == "RECT":
            index += 6
            continue
        index += 1
    flush()


def _net(design, words, route_nets):
    name = unescape(words[1])
    pins = []
    index = 2
    while index < len(words) and words[index] != "+":
        if words[index] == "(":
            pins.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        else:
            index += 1
    design.nets[name] = pins
    if route_nets is not None and name in route_nets:
        _route(design, name, words[index:])


# Reads the sections that a picture needs. A DEF that another run is writing
# has no END DESIGN yet or changes while it is read, so the read is tried
# again a few times before the picture fails.
def read_def(path, sizes, nets=False, route_nets=None, tries=10, wait_s=30):
    for attempt in range(tries):
        if not os.path.exists(path):
            problem = "missing"
        else:
            before = os.stat(path)
            design, complete = _read_def_once(path, sizes, nets, route_nets)
            after = os.stat(path)
            if complete and before.st_mtime == after.st_mtime and before.st_size == after.st_size:
                return design
            problem = "incomplete or changing"
        if attempt + 1 < tries:
            print(f"picture: {path} is {problem}, read again in {wait_s} s", flush=True)
            time.sleep(wait_s)
    fail(f"{path} is {problem} after {tries} reads")


def _read_def_once(path, sizes, nets, route_nets):
    design = Design()
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design.name = words[1]
                elif words[0] == "UNITS":
                    design.dbu = float(words[3])
                elif words[0] == "DIEAREA":
                    values = [float(word) / design.dbu for word in words if re.match(r"^-?\d+$", word)]
                    design.die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                elif words[0] == "END" and words[1:] == ["DESIGN"]:
                    return design, True
                continue
            if words[0] == "END" and words[1:] == [section]:
                if section == "PINS" and not nets:
                    return design, _has_end(path)
                section = None
                statement = []
                continue

            # Route lines are kept only for the nets that are drawn.
            if section == "NETS" and statement and words[0] in ("NEW", "+") and \
                    (route_nets is None or unescape(statement[1]) not in route_nets):
                if words[0] == "+" and words[1] != "ROUTED":
                    statement.extend(words)
                if words[-1] == ";":
                    if nets:
                        _net(design, statement, None)
                    statement = []
                continue

            statement.extend(words)
            if words[-1] != ";":
                continue
            if statement[0] == "-":
                if section == "COMPONENTS":
                    _component(design, statement, sizes)
                elif section == "PINS":
                    _pin(design, statement)
                elif section == "NETS" and nets:
                    _net(design, statement, route_nets)
            statement = []
    return design, False


def _has_end(path):
    with open(path, "rb") as text:
        text.seek(max(0, os.path.getsize(path) - 64))
        return b"END DESIGN" in text.read()


# ============================================================================
# Cell classes
# ============================================================================

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP|PHY_EDGE|TAP_)")
PHYSICAL_MASTER = re.compile(r"^(FILLER|TAPCELL|DECAP)")
CLOCK_CELL = re.compile(r"^(clkbuf_|clkload|clkinv)")
SEEDLESS_PINS = {"CLK", "SI", "SE"}


def is_physical(name, master):
    return bool(PHYSICAL.match(name) or PHYSICAL_MASTER.match(master))


# ============================================================================
# Spare cells
# ============================================================================

SPARE = re.compile(r"^spare_\d+_")


# Instance and cluster of every spare in the list that the spare stage wrote
def read_spares(path):
    if not os.path.exists(path):
        fail(f"no spare list at {path}")
    with open(path) as text:
        rows = [line.rstrip("\n").split("\t") for line in text if line.strip()]
    if not rows:
        fail(f"{path} is empty")
    header = rows[0]
    for column in ("instance", "cluster"):
        if column not in header:
            fail(f"{path} has no column {column}")
    name_at, cluster_at = header.index("instance"), header.index("cluster")
    spares = {}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(header) or not row[cluster_at].isdigit():
            fail(f"{path} line {number} is not a spare of the header's columns")
        spares[row[name_at]] = int(row[cluster_at])
    if not spares:
        fail(f"{path} lists no spares")
    return spares


# Box of each cluster's cells in the DEF. The list holds the places of
# insertion, before detailed placement moved the cells, so it gives only
# the clusters. A list that disagrees with the DEF is of another run.
def spare_clusters(design, spares):
    missing = sorted(name for name in spares if name not in design.cells)
    if missing:
        fail(f"{len(missing)} listed spares are not in the DEF, such as {missing[0]}")
    unlisted = sorted(name for name in design.cells if SPARE.match(name) and name not in spares)
    if unlisted:
        fail(f"{len(unlisted)} spares in the DEF are not listed, such as {unlisted[0]}")
    clusters = {}
    for name, cluster in spares.items():
        _, x1, y1, x2, y2 = design.cells[name]
        if cluster in clusters:
            old = clusters[cluster]
            x1, y1, x2, y2 = min(x1, old[0]), min(y1, old[1]), max(x2, old[2]), max(y2, old[3])
        clusters[cluster] = (x1, y1, x2, y2)
    return clusters


# Cells that carry no unit in their name (synthesized logic and repair
# buffers) take the unit that most of their neighbours have, one ring of
# neighbours a round. Wide nets such as resets and scan enable, clock pins
# and scan pins would pull cells across units, so they are not followed.
def spread_units(design, units, free, fanout_limit=24):
    neighbours = defaultdict(list)
    for pins in design.nets.values():
        if len(pins) > fanout_limit:
            continue
        members = [cell for cell, pin in pins if pin not in SEEDLESS_PINS and cell in design.cells]
        for cell in members:
            if cell in free:
                neighbours[cell].extend(other for other in members if other != cell)
    spread = {}
    pending = set(free)
    while pending:
        found = {}
        for cell in pending:
            votes = Counter(units.get(other) or spread.get(other) for other in neighbours[cell])
            votes.pop(None, None)
            if votes:
                found[cell] = max(sorted(votes), key=lambda unit: votes[unit])
        if not found:
            break
        spread.update(found)
        pending -= set(found)
    return spread


# ============================================================================
# Drawing
# ============================================================================

# Shapes are given in layout microns and land in every panel whose source
# box they touch. A panel is a source box, a magnification and the place of
# the box's lower left corner in the picture.
class Canvas:
    def __init__(self, panels):
        self.layout = pya.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("PICTURE")
        self.panels = panels
        self.styles = []
        self.layers = {}

    def style(self, key, fill, frame=None, dither=0, width=1):
        if key in self.layers:
            return
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers[key] = index
        self.styles.append((key, index, fill, fill if frame is None else frame, dither, width))

    def box(self, key, x1, y1, x2, y2, minimum=0.0):
        for (sx1, sy1, sx2, sy2), scale, px, py in self.panels:
            cx1, cy1, cx2, cy2 = max(x1, sx1), max(y1, sy1), min(x2, sx2), min(y2, sy2)
            if cx1 >= cx2 or cy1 >= cy2:
                continue
            bx1, by1 = px + (cx1 - sx1) * scale, py + (cy1 - sy1) * scale
            bx2, by2 = px + (cx2 - sx1) * scale, py + (cy2 - sy1) * scale
            grow_x = max(0.0, minimum - (bx2 - bx1)) / 2
            grow_y = max(0.0, minimum - (by2 - by1)) / 2
            self.plain_box(key, bx1 - grow_x, by1 - grow_y, bx2 + grow_x, by2 + grow_y)

    def path(self, key, points, width):
        for (sx1, sy1, sx2, sy2), scale, px, py in self.panels:
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            if max(xs) < sx1 or min(xs) > sx2 or max(ys) < sy1 or min(ys) > sy2:
                continue
            moved = [pya.DPoint(px + (x - sx1) * scale, py + (y - sy1) * scale) for x, y in points]
            shape = pya.DPath(moved, width, width / 2, width / 2).polygon()
            clip = pya.DBox(px, py, px + (sx2 - sx1) * scale, py + (sy2 - sy1) * scale)
            region = pya.Region(shape.to_itype(self.layout.dbu)) & \
                pya.Region(clip.to_itype(self.layout.dbu))
            self.cell.shapes(self.layers[key]).insert(region)

    def label(self, key, x, y, string):
        for (sx1, sy1, sx2, sy2), scale, px, py in self.panels:
            if sx1 <= x <= sx2 and sy1 <= y <= sy2:
                self.plain_text(key, px + (x - sx1) * scale, py + (y - sy1) * scale, string)

    def plain_box(self, key, x1, y1, x2, y2):
        self.cell.shapes(self.layers[key]).insert(pya.DBox(x1, y1, x2, y2))

    def plain_text(self, key, x, y, string, centred=True):
        text = pya.DText(string, pya.DTrans(pya.DVector(x, y)))
        text.halign = pya.HAlign.HAlignCenter if centred else pya.HAlign.HAlignLeft
        text.valign = pya.VAlign.VAlignCenter
        self.cell.shapes(self.layers[key]).insert(text)

    # Texts use the viewer's screen font, whose size is fixed in pixels, so
    # a caller spaces them from the picture's scale. Every text is black,
    # and a text layer is given a white frame to hide the origin dot.
    def save(self, path, box, width_px):
        x1, y1, x2, y2 = box
        height_px = int(round(width_px * (y2 - y1) / (x2 - x1)))
        view = pya.LayoutView()
        view.show_layout(self.layout, False)
        for name, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                            ("text-font", "0"), ("apply-text-trans", "false"), ("text-color", "#000000"),
                            ("text-visible", "true"), ("cell-box-visible", "false")):
            view.set_config(name, value)
        view.clear_layers()
        for key, index, fill, frame, dither, width in self.styles:
            info = self.layout.get_info(index)
            node = pya.LayerPropertiesNode()
            node.source = f"{info.layer}/{info.datatype}@1"
            node.name = key
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = dither
            node.width = width
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        view.save_image_with_options(path, width_px, height_px, 0, 1, 0, pya.DBox(x1, y1, x2, y2), False)
        print(f"picture: {path} {width_px}x{height_px}, {os.path.getsize(path)} bytes")


# The strip above the partitions is cut into rows, west to east, stacked
# north to south, so that it can be drawn at a useful scale.
def strip_panels(die, strip_bottom, rows=3, gap_fraction=0.3):
    row_width = (die[2] - die[0]) / rows
    row_height = die[3] - strip_bottom
    gap = gap_fraction * row_height
    panels = []
    for row in range(rows):
        source = (die[0] + row * row_width, strip_bottom, die[0] + (row + 1) * row_width, die[3])
        panels.append((source, 1.0, die[0], -row * (row_height + gap)))
    return panels, (die[0], -(rows - 1) * (row_height + gap), die[0] + row_width, row_height)


def panel_titles(canvas, panels, um_per_px, ink):
    for source, scale, px, py in panels:
        canvas.plain_text(ink, px, py + (source[3] - source[1]) * scale + 10 * um_per_px,
                          f"x {source[0]:.0f} to {source[2]:.0f} um", centred=False)


# Legend rows of swatch and text under a picture, in columns
def draw_legend(canvas, entries, left, top, um_per_px, columns, column_px, ink):
    row_px = 20
    swatch_px = 12
    for number, (key, text) in enumerate(entries):
        column, row = number % columns, number // columns
        x = left + column * column_px * um_per_px
        y = top - (row + 0.5) * row_px * um_per_px
        half = swatch_px / 2 * um_per_px
        canvas.plain_box(key, x, y - half, x + 2 * half, y + half)
        canvas.plain_text(ink, x + 2 * half + 6 * um_per_px, y, text, centred=False)
    return top - (len(entries) + columns - 1) // columns * row_px * um_per_px


def hex_colour(value):
    return f"#{value:06x}"
