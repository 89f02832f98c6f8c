#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# def_trim.py  Branches to moved pins cut from routed nets
# ----------------------------------------------------------------------------

import argparse
import re
import sys

VIA_LAYERS = {'VIA%d%d' % (n, n + 1): ('M%d' % n, 'M%d' % (n + 1)) for n in range(1, 9)}


def level(layer):
    return int(layer[1:])


def parse_vias(text):
    vias = dict(VIA_LAYERS)
    if '\nVIAS ' in text:
        section = text[text.index('\nVIAS '):text.index('\nEND VIAS')]
        for name, bottom, top in re.findall(r'-\s+(\S+).*?LAYERS\s+(M\d)\s+V\d\s+(M\d)', section):
            vias[name] = (bottom, top)
    return vias


def parse_enclosures(lef):
    """Metal of each default via on each layer, in database units"""
    enclosures = {}
    for name, body in re.findall(r'\nVIA (\S+) Default(.*?)\nEND \1', lef, re.S):
        for layer, *box in re.findall(r'LAYER (M\d) ;\s*RECT (\S+) (\S+) (\S+) (\S+) ;', body):
            enclosures[(name, layer)] = tuple(round(float(value) * 1000) for value in box)
    return enclosures


# ============================================================================
# Wiring of one net
# ============================================================================

POINT = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)')


class Element:
    def __init__(self, text, layer, kind, points, via=None, box=None):
        self.text = text
        self.layer = layer
        self.kind = kind
        self.points = points
        self.via = via
        self.box = box

    def layers(self, vias):
        if self.kind == 'via':
            return vias[self.via]
        return (self.layer, self.layer)

    def upper(self, vias):
        return max(level(layer) for layer in self.layers(vias)) >= 6

    def touches(self, layer, x, y, vias):
        if layer not in self.layers(vias):
            return False
        if self.kind == 'via':
            return self.points[0] == (x, y)
        if self.kind == 'rect':
            (px, py), (x1, y1, x2, y2) = self.points[0], self.box
            return px + x1 <= x <= px + x2 and py + y1 <= y <= py + y2
        (ax, ay), (bx, by) = self.points
        return min(ax, bx) <= x <= max(ax, bx) and min(ay, by) <= y <= max(ay, by)

    def nodes(self, vias):
        out = []
        for layer in self.layers(vias):
            for x, y in self.points:
                out.append((layer, x, y))
        return out

    def inside(self, box, vias):
        x1, y1, x2, y2 = box
        if self.kind == 'seg':
            (ax, ay), (bx, by) = self.points
            return max(ax, bx) >= x1 and min(ax, bx) <= x2 and max(ay, by) >= y1 and min(ay, by) <= y2
        x, y = self.points[0]
        return x1 <= x <= x2 and y1 <= y <= y2


def parse_wiring(lines):
    elements = []
    for text in lines:
        body = re.sub(r'^\s*(\+\s*ROUTED|NEW)\s+', '', text).rstrip(' ;\n')
        layer = body.split()[0]
        points = []
        last = None
        for x, y in POINT.findall(body):
            x = last[0] if x == '*' else int(x)
            y = last[1] if y == '*' else int(y)
            points.append((x, y))
            last = (x, y)
        if 'RECT' in body:
            box = tuple(int(value) for value in re.search(r'RECT\s*\(\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*\)', body).groups())
            elements.append(Element(text, layer, 'rect', points[:1], box=box))
        elif len(points) == 1:
            via = body.split(')')[-1].split()[0]
            elements.append(Element(text, layer, 'via', points, via=via))
        else:
            elements.append(Element(text, layer, 'seg', points[:2]))
    return elements


# ============================================================================
# Trim
# ============================================================================

def trim(elements, cut_boxes, keep_boxes, vias):
    """Removes the elements below M6 that lead only to the cut pins."""
    def neighbours(index, alive):
        found = set()
        for layer, x, y in elements[index].nodes(vias):
            for other in alive:
                if other != index and elements[other].touches(layer, x, y, vias):
                    found.add(other)
        # a segment's interior can carry another element's end
        for other in alive:
            if other != index:
                for layer, x, y in elements[other].nodes(vias):
                    if elements[index].touches(layer, x, y, vias):
                        found.add(other)
        return found

    def at_pin(index, boxes):
        return any(elements[index].inside(box, vias) for box in boxes)

    alive = set(range(len(elements)))
    wires = {index for index in alive if elements[index].kind != 'rect'}

    # A wire that lands on a via of V5 or above stays with it, so that the
    # kept via keeps its landing and the layer's minimum area.
    upper = {index for index in wires if elements[index].upper(vias)}
    landing = set()
    for index in upper:
        landing |= neighbours(index, wires)

    # The cut starts from the wires on the pin's own layer, the lowest that
    # reaches the pin, and goes on only through wires left with one
    # neighbour, so that a trunk that merely passes over the pin stays.
    removed = set()
    queue = []
    for box in cut_boxes:
        at_cut = [index for index in wires if at_pin(index, [box]) and index not in upper]
        lowest = min((min(level(layer) for layer in elements[index].layers(vias)) for index in at_cut), default=0)
        queue += [index for index in at_cut if min(level(layer) for layer in elements[index].layers(vias)) == lowest]
    for index in queue:
        if at_pin(index, keep_boxes):
            sys.exit('def_trim: a wire at a cut pin also reaches a kept pin')
    frontier = set()
    for index in queue:
        removed.add(index)
        wires.discard(index)
    for index in queue:
        frontier |= neighbours(index, wires)
    while frontier:
        other = frontier.pop()
        if other in removed or other in upper or other in landing or at_pin(other, keep_boxes):
            continue
        # a wire is cut once it has one neighbour left, which is where
        # the branch joins the rest of the net
        if len(neighbours(other, wires)) <= 1:
            removed.add(other)
            wires.discard(other)
            frontier |= neighbours(other, wires)

    # Patches go with the wires that they widened
    for index in alive - wires - removed:
        if elements[index].kind == 'rect' and not neighbours(index, wires):
            removed.add(index)

    # A via cut from under a kept landing leaves its metal on the landing's
    # layer, so that the landing keeps the area it had
    kept_metal = []
    for index in removed:
        element = elements[index]
        if element.kind != 'via':
            continue
        x, y = element.points[0]
        for other in landing - removed:
            layer = elements[other].layer
            if layer in element.layers(vias) and elements[other].touches(layer, x, y, vias):
                kept_metal.append((layer, x, y, element.via))
    return removed, kept_metal


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--trims', required=True)
    parser.add_argument('--tech-lef', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    # NET cut|keep X1 Y1 X2 Y2, in database units
    cuts, keeps = {}, {}
    for line in open(args.trims):
        words = line.split()
        if len(words) == 6:
            target = cuts if words[1] == 'cut' else keeps
            target.setdefault(words[0], []).append(tuple(int(value) for value in words[2:]))

    text = open(args.def_file).read()
    vias = parse_vias(text)
    enclosures = parse_enclosures(open(args.tech_lef).read())
    start = text.index('\nNETS ')
    end = text.index('\nEND NETS', start)
    head, section, tail = text[:start], text[start:end], text[end:]
    first, *blocks = re.split(r'\n(?=    - )', section)
    out = []
    report = []
    for block in blocks:
        name = block.split(None, 2)[1].replace('\\', '')
        if name in cuts and '+ ROUTED' in block:
            lines = block.split('\n')
            index = next(i for i, line in enumerate(lines) if line.lstrip().startswith('+ ROUTED'))
            wiring_end = index
            while wiring_end + 1 < len(lines) and lines[wiring_end + 1].lstrip().startswith('NEW'):
                wiring_end += 1
            wiring = lines[index:wiring_end + 1]
            elements = parse_wiring(wiring)
            removed, kept_metal = trim(elements, cuts[name], keeps.get(name, []), vias)
            if not removed:
                sys.exit('def_trim: nothing of %s reaches its cut pin' % name)
            kept = [element.text for i, element in enumerate(elements) if i not in removed]
            kept = [re.sub(r'^(\s*)(\+\s*ROUTED|NEW)', r'\1NEW', line) for line in kept]
            kept[0] = re.sub(r'^(\s*)NEW', r'\1+ ROUTED', kept[0])
            for layer, x, y, via in kept_metal:
                x1, y1, x2, y2 = enclosures[(via, layer)]
                kept.append('      NEW %s ( %d %d ) RECT ( %d %d %d %d )' % (layer, x, y, x1, y1, x2, y2))
            kept = [line.rstrip(' ;') for line in kept]
            kept[-1] += ' ;'
            tail_lines = [line for line in lines[wiring_end + 1:]]
            if wiring[-1].rstrip().endswith(';') and tail_lines and tail_lines[0].strip() == '':
                pass
            block = '\n'.join(lines[:index] + kept + tail_lines)
            report.append('%s: %d of %d wires cut, %d on V5 or above kept' % (
                name, len(removed), len(elements), sum(1 for element in elements if element.upper(vias))))
        out.append(block)
    with open(args.out, 'w') as sink:
        sink.write(head + '\n'.join([first] + out) + tail)
    for line in report:
        print('def_trim: ' + line)
    missing = set(cuts) - {line.split(':')[0] for line in report}
    if missing:
        sys.exit('def_trim: no routed wiring for %s' % ', '.join(sorted(missing)))


if __name__ == '__main__':
    main()
