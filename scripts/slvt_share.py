#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slvt_share.py  Share of SLVT cells per level and whole
# ----------------------------------------------------------------------------

import re
import sys

LIMIT = 0.28

# Standard cells by threshold suffix; taps, fill and decaps are not counted.
CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_def(path):
    design = None
    counts = {"cells": 0, "slvt": 0}
    blocks = {}
    in_components = False
    try:
        text = open(path)
    except OSError as error:
        sys.exit(f"slvt: {error}")
    with text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) > 1:
                design = words[1]
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                in_components = False
            elif in_components and words[0] == "-" and len(words) > 2:
                master = words[2]
                match = CELL.search(master)
                if match and not PHYSICAL.match(master):
                    counts["cells"] += 1
                    counts["slvt"] += match.group(1) == "SL"
                elif not match:
                    blocks[master] = blocks.get(master, 0) + 1
    if design is None or counts["cells"] == 0:
        sys.exit(f"slvt: {path} has no design name or no standard cells")
    return design, counts, blocks


def main():
    levels = {}
    for path in sys.argv[1:]:
        design, counts, blocks = read_def(path)
        levels[design] = (counts, blocks)
    if not levels:
        sys.exit("slvt: no DEF given")

    # A level counts once for itself and once for each instance of it in
    # another level.
    whole = {"cells": 0, "slvt": 0}
    instances = {name: 0 for name in levels}
    for counts, blocks in levels.values():
        for master, count in blocks.items():
            if master in instances:
                instances[master] += count
    for name, (counts, blocks) in levels.items():
        copies = instances[name] or 1
        whole["cells"] += copies * counts["cells"]
        whole["slvt"] += copies * counts["slvt"]

    misses = 0
    rows = [(name, counts, instances[name] or 1) for name, (counts, _) in levels.items()]
    rows.append(("whole", whole, 1))
    print(f"{'level':<14} {'copies':>6} {'cells':>9} {'slvt':>8} {'share':>7}")
    for name, counts, copies in rows:
        share = counts["slvt"] / counts["cells"]
        over = share > LIMIT
        misses += over
        print(f"{name:<14} {copies:>6} {counts['cells']:>9} {counts['slvt']:>8} "
              f"{100 * share:>6.1f}%{'  over' if over else ''}")

    share = whole["slvt"] / whole["cells"]
    verdict = "MISS" if misses else "ok  "
    print(f"{verdict}  slvt: {100 * share:.1f}% of {whole['cells']} cells over all levels, "
          f"limit {100 * LIMIT:.0f}% at every level")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
