#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# def_splice.py  Routed nets of one DEF spliced into another
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def net_blocks(text):
    start = text.index('\nNETS ')
    end = text.index('\nEND NETS', start)
    head = text[:start]
    section = text[start:end]
    tail = text[end:]
    first, *blocks = re.split(r'\n(?=    - )', section)
    return head, first, blocks, tail


def name_of(block):
    return block.split(None, 2)[1]


def pins_of(block):
    connections = block.split('+ ', 1)[0]
    return sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', connections))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True)
    parser.add_argument('--routed', required=True)
    parser.add_argument('--nets', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    with open(args.nets) as listing:
        wanted = {line.strip() for line in listing if line.strip()}
    with open(args.base) as base:
        head, first, blocks, tail = net_blocks(base.read())
    with open(args.routed) as routed:
        routed_blocks = {name_of(block): block for block in net_blocks(routed.read())[2]}

    spliced = 0
    out_blocks = []
    for block in blocks:
        name = name_of(block)
        if name in wanted:
            if name not in routed_blocks:
                sys.exit('def_splice: %s is not among the routed nets' % name)
            if pins_of(block) != pins_of(routed_blocks[name]):
                sys.exit('def_splice: %s has other pins in the routed DEF' % name)
            block = routed_blocks[name]
            if len(pins_of(block)) > 1 and 'ROUTED' not in block and 'FIXED' not in block:
                sys.exit('def_splice: %s has no wires in the routed DEF' % name)
            spliced += 1
        out_blocks.append(block)
    with open(args.out, 'w') as out:
        out.write(head + '\n'.join([first] + out_blocks) + tail)
    print('def_splice: %d nets spliced' % spliced)


if __name__ == '__main__':
    main()
