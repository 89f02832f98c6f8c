#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lef_compare.py  Two abstracts compared pin by pin
# ----------------------------------------------------------------------------

import re
import sys

PIN = re.compile(r'\n  PIN (\S+)\n(.*?)\n  END \1', re.S)


def read(path):
    with open(path) as lef:
        text = lef.read()
    pins = dict(PIN.findall(text))
    rest = PIN.sub('', text)
    return pins, rest


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: lef_compare.py FIRST.lef SECOND.lef')
    first, first_rest = read(sys.argv[1])
    second, second_rest = read(sys.argv[2])
    differ = sorted(name for name in set(first) | set(second) if first.get(name) != second.get(name))
    if not first:
        print('MISS  lef: no pin read from %s' % sys.argv[1])
        sys.exit(1)
    if differ or first_rest != second_rest:
        print('MISS  lef: %d pins differ (%s), outline and obstructions %s'
              % (len(differ), ', '.join(differ[:5]), 'equal' if first_rest == second_rest else 'differ'))
        sys.exit(1)
    print('ok    lef: %d pins, outline and obstructions equal; pin order aside' % len(first))


if __name__ == '__main__':
    main()
