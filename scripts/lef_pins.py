#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lef_pins.py  Pin table of an abstract, or two compared
# ----------------------------------------------------------------------------

import re
import sys

MACRO = re.compile(r'^MACRO (\S+)\n(.*?)^END \1', re.S | re.M)
PIN = re.compile(r'^  PIN (\S+)\n(.*?)^  END \1', re.S | re.M)
HEAD = re.compile(r'^  (CLASS|FOREIGN|SIZE|ORIGIN|SYMMETRY|SITE) ([^;]*);', re.M)


def table(path):
    with open(path) as lef:
        text = lef.read()
    macro = MACRO.search(text)
    if not macro:
        sys.exit('MISS  pins: no MACRO in %s' % path)
    name, body = macro.groups()
    rows = ['MACRO %s' % name]
    rows += sorted('%s %s' % (key, ' '.join(value.split())) for key, value in HEAD.findall(body))
    for pin, pin_body in sorted(PIN.findall(body)):
        # One line a pin: its direction and use, then each layer's rectangles
        words = ' '.join(pin_body.replace(';', ' ; ').split())
        rows.append('PIN %s %s' % (pin, words))
    if len(rows) < 3:
        sys.exit('MISS  pins: no pin read from %s' % path)
    return rows


def main():
    if len(sys.argv) == 2:
        print('# Pin table of %s, written by scripts/lef_pins.py' % sys.argv[1].split('/')[-1])
        print('\n'.join(table(sys.argv[1])))
        return
    if len(sys.argv) != 3:
        sys.exit('usage: lef_pins.py LEF [REFERENCE.pins]')
    rows = table(sys.argv[1])
    with open(sys.argv[2]) as reference:
        expected = [line.rstrip('\n') for line in reference if not line.startswith('#')]
    if not expected:
        sys.exit('MISS  pins: %s is empty' % sys.argv[2])
    pins = {row.split()[1]: row for row in rows if row.startswith('PIN ')}
    wanted = {row.split()[1]: row for row in expected if row.startswith('PIN ')}
    differ = sorted(name for name in set(pins) | set(wanted) if pins.get(name) != wanted.get(name))
    heads = [row for row in rows if not row.startswith('PIN ')]
    wanted_heads = [row for row in expected if not row.startswith('PIN ')]
    if differ or heads != wanted_heads:
        print('MISS  pins: %s against %s: %d of %d pins differ (%s), outline %s'
              % (sys.argv[1], sys.argv[2], len(differ), len(wanted), ' '.join(differ[:5]),
                 'equal' if heads == wanted_heads else 'differs'))
        sys.exit(1)
    print('ok    pins: %s equals %s, %d pins and the outline' % (sys.argv[1], sys.argv[2], len(wanted)))


if __name__ == '__main__':
    main()
