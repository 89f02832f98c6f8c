#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_changes.py  Change list of a metal-only ECO for the hand-off
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

POINT = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)')


def nets(path):
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    section = text[text.index('\nNETS '):text.index('\nEND NETS')]
    found = {}
    for block in re.split(r'\n(?=\s*- )', section)[1:]:
        name = block.split()[1].replace('\\', '')
        lengths = defaultdict(float)
        vias = defaultdict(int)
        for line in block.split('\n'):
            body = re.sub(r'^\s*(\+\s*ROUTED|NEW)\s+', '', line)
            if body == line or 'RECT' in body:
                continue
            layer = body.split()[0]
            points = []
            last = None
            for x, y in POINT.findall(body):
                x = last[0] if x == '*' else int(x)
                y = last[1] if y == '*' else int(y)
                points.append((x, y))
                last = (x, y)
            if len(points) == 2:
                lengths[layer] += (abs(points[1][0] - points[0][0]) + abs(points[1][1] - points[0][1])) / units
            elif len(points) == 1:
                vias[body.split(')')[-1].split()[0].rstrip(';')] += 1
        pins = sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', block.split('+', 1)[0]))
        found[name] = (lengths, vias, pins)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', required=True)
    parser.add_argument('--release', required=True)
    parser.add_argument('--eco', required=True)
    parser.add_argument('--edits', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    before, after = nets(args.release), nets(args.eco)
    changed = sorted(name for name in after
                     if name not in before or before[name] != after[name])
    layers = defaultdict(float)
    via_count = defaultdict(int)
    for name in changed:
        old = before.get(name, ({}, {}, []))
        for layer, length in after[name][0].items():
            layers[layer] += length
        for layer, length in old[0].items():
            layers[layer] -= length
        for via, count in after[name][1].items():
            via_count[via] += count
        for via, count in old[1].items():
            via_count[via] -= count
    upper = {layer: value for layer, value in layers.items() if int(layer[1:]) >= 6 and abs(value) > 1e-6}
    upper_vias = {via: count for via, count in via_count.items() if re.match(r'VIA[5-9]|via[5-9]', via) and count}

    spares = [line.split()[:3] for line in open(args.edits) if line.startswith('use ')]
    with open(args.out, 'w') as out:
        out.write('%s: metal-only ECO of release 2.1, from %s and %s\n\n' % (args.level, args.release, args.eco))
        out.write('Spares used (%d)\n' % len(spares))
        for _, instance, function in spares:
            out.write('  %-22s %s\n' % (instance, function))
        out.write('\nNets changed (%d)\n' % len(changed))
        for name in changed:
            out.write('  %s\n' % name)
        out.write('\nWire added on the changed nets, um (negative: removed)\n')
        for layer in sorted(layers, key=lambda layer: int(layer[1:])):
            out.write('  %-4s %10.2f\n' % (layer, layers[layer]))
        out.write('\nVias added (negative: removed)\n')
        for via in sorted(via_count):
            if via_count[via]:
                out.write('  %-28s %6d\n' % (via, via_count[via]))
        out.write('\nLayers changed: %s\n' % ', '.join(sorted(
            {layer for layer, value in layers.items() if abs(value) > 1e-6}, key=lambda layer: int(layer[1:]))))
    if upper or upper_vias:
        sys.exit('eco_changes: wire on V5 or above changed: %s %s' % (upper, upper_vias))
    print('eco_changes: %s, %d spares, %d nets changed, layers %s' % (
        args.level, len(spares), len(changed),
        ' '.join('%s %+.1f' % (layer, layers[layer]) for layer in sorted(layers, key=lambda layer: int(layer[1:])))))


if __name__ == '__main__':
    main()
