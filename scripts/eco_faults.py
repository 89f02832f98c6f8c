#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_faults.py  Wiring faults of an ECO allowed on cut nets only
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--log', required=True)
    parser.add_argument('--markers', required=True)
    parser.add_argument('--trims', required=True)
    args = parser.parse_args()

    cut = {line.split()[0] for line in open(args.trims) if len(line.split()) == 6}

    # Faults that the wiring check lists, one a line: KIND NET LAYER (X, Y)
    faults = re.findall(r'^(Open|DeadEnd|Ring|Joint)\w*\s+(\S+)\s+(M\d)\s+\(([^)]*)\)', open(args.log).read(), re.M)
    counted = re.search(r'eco read: (\d+) wiring faults, (\d+) router markers', open(args.log).read())
    if not counted:
        sys.exit('eco_faults: no fault count in %s' % args.log)
    if len(faults) != int(counted.group(1)):
        sys.exit('eco_faults: %s lists %d wiring faults of %s' % (args.log, len(faults), counted.group(1)))

    markers = []
    report = open(args.markers).read() if args.markers else ''
    for kind, sources in re.findall(r'violation type:\s*(\S+)\s*\n\s*srcs:\s*([^\n]*)', report):
        markers.append((kind, re.findall(r'net:(\S+)', sources), sources))
    if len(markers) != int(counted.group(2)):
        sys.exit('eco_faults: %s holds %d markers of %s' % (args.markers, len(markers), counted.group(2)))

    bad = [' '.join(fault) for fault in faults if fault[0] != 'DeadEnd' or fault[1] not in cut]
    bad += ['%s %s' % (kind, sources) for kind, nets, sources in markers
            if kind != 'DeadEnd' or not nets or any(net not in cut for net in nets)]
    for line in bad[:10]:
        print('eco_faults: not allowed: %s' % line)
    if bad:
        sys.exit('eco_faults: %d faults or markers outside the dead ends of cut nets' % len(bad))
    print('eco_faults: %d wiring faults and %d router markers, all dead ends of the %d cut nets (%s)'
          % (len(faults), len(markers), len(cut), ', '.join(sorted(cut))))


if __name__ == '__main__':
    main()
