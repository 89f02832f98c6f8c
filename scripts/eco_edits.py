#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_edits.py  Spare cells chosen for an ECO, nearest first
# ----------------------------------------------------------------------------

import argparse
import math
import re
import sys

# Spare master of each function, with its input and output pins
FUNCTIONS = {
    'NAND2': ('NAND2x1_ASAP7_75t_R', ['A', 'B'], 'Y'),
    'NOR2':  ('NOR2x1_ASAP7_75t_R', ['A', 'B'], 'Y'),
    'XOR2':  ('XOR2x1_ASAP7_75t_R', ['A', 'B'], 'Y'),
    'XNOR2': ('XNOR2x1_ASAP7_75t_R', ['A', 'B'], 'Y'),
    'INV':   ('INVx2_ASAP7_75t_R', ['A'], 'Y'),
    'BUF':   ('BUFx2_ASAP7_75t_R', ['A'], 'Y'),
    'AOI21': ('AOI21x1_ASAP7_75t_R', ['A1', 'A2', 'B'], 'Y'),
    'OAI21': ('OAI21x1_ASAP7_75t_R', ['A1', 'A2', 'B'], 'Y'),
    'AO22':  ('AO22x1_ASAP7_75t_R', ['A1', 'A2', 'B1', 'B2'], 'Y'),
    'SDFH':  ('SDFHx1_ASAP7_75t_R', ['D'], 'QN'),
}


# ============================================================================
# Routed layout
# ============================================================================

def read_def(path):
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    places = {}
    section = text[text.index('\nCOMPONENTS '):text.index('\nEND COMPONENTS')]
    for match in re.finditer(r'-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', section):
        name = match.group(1).replace('\\', '')
        places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    pins = {}
    section = text[text.index('\nNETS '):text.index('\nEND NETS')]
    for block in re.split(r'\n(?=\s*- )', section)[1:]:
        name = block.split()[1].replace('\\', '')
        head = block.split('+ ', 1)[0]
        pins[name] = [inst.replace('\\', '') for inst, _ in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)]
    return places, pins


def read_spares(path):
    spares = []
    with open(path) as listing:
        header = listing.readline().split('\t')
        for line in listing:
            row = dict(zip(header, line.rstrip('\n').split('\t')))
            spares.append(row)
    return spares


# ============================================================================
# Choice
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--intent', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--spares', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    places, net_pins = read_def(args.def_file)
    free = {}
    for row in read_spares(args.spares):
        free.setdefault(row['cell'], []).append((row['instance'], float(row['x_um']), float(row['y_um'])))

    lines = [line.rstrip('\n') for line in open(args.intent)]
    cells = []
    touched = {}

    # A pin moved onto a new net counts as a pin of that net
    for line in lines:
        words = line.split('#', 1)[0].split()
        if words and words[0] == 'move' and words[1] in places:
            touched.setdefault(words[4], []).append(places[words[1]])

    for number, line in enumerate(lines, 1):
        words = line.split('#', 1)[0].split()
        # A spare that the router cannot reach is left out
        if words and words[0] == 'avoid':
            for master in free:
                free[master] = [spare for spare in free[master] if spare[0] != words[1]]
        # A spare named in the intent is taken as it is
        if words and words[0] == 'use':
            for master in free:
                for spare in free[master]:
                    if spare[0] == words[1]:
                        free[master].remove(spare)
                        for word in words[3:]:
                            touched.setdefault(word.split('=', 1)[1], []).append((spare[1], spare[2]))
                        break
        if words and words[0] == 'cell':
            if words[2] not in FUNCTIONS:
                sys.exit('eco_edits: line %d: no spare of function %s' % (number, words[2]))
            cells.append((number, words[1], words[2], dict(word.split('=', 1) for word in words[3:])))

    # A chosen spare counts as a pin of every net it touches, so that a chain
    # of new cells stays together.
    chosen = {}
    out = []
    for number, name, function, connections in cells:
        master, inputs, output = FUNCTIONS[function]
        points = []
        for pin, net in connections.items():
            points.extend(touched.get(net, []))
            for inst in net_pins.get(net, []):
                if inst in places and not inst.startswith('spare_'):
                    points.append(places[inst])
        if not points:
            sys.exit('eco_edits: line %d: %s touches no placed cell' % (number, name))
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        pool = free.get(master, [])
        if not pool:
            sys.exit('eco_edits: line %d: no free spare %s left' % (number, master))
        pool.sort(key=lambda spare: math.hypot(spare[1] - x, spare[2] - y))
        instance, spare_x, spare_y = pool.pop(0)
        distance = math.hypot(spare_x - x, spare_y - y)
        chosen[number] = (instance, master, distance)
        for net in connections.values():
            touched.setdefault(net, []).append((spare_x, spare_y))

    for number, line in enumerate(lines, 1):
        if number in chosen:
            words = line.split('#', 1)[0].split()
            instance, master, distance = chosen[number]
            pins = ' '.join(words[3:])
            out.append('use   %-20s %-6s %-40s # %s, %.1f um from its pins' % (instance, words[2], pins, words[1], distance))
        else:
            out.append(line)
    # Banner of the list, which is written here and not by hand
    name = args.out.rsplit('/', 1)[-1]
    for index, line in enumerate(out[:3]):
        if re.match(r'# \S+\.intent  ', line):
            out[index] = '# %-18s Edit list on the spares, written by scripts/eco_edits.py' % name
    with open(args.out, 'w') as edits:
        edits.write('\n'.join(out) + '\n')
    print('eco_edits: %d spares chosen, farthest %.1f um from its pins'
          % (len(chosen), max([distance for _, _, distance in chosen.values()], default=0.0)))


if __name__ == '__main__':
    main()
