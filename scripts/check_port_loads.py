#!/usr/bin/env python3
# ============================================================================
# check_port_loads.py
# Output port nets that drive nothing but their port
# ============================================================================
"""Every output port net of a routed DEF must connect its driver and its port
and nothing else, so that the chip's load on a port reaches no path inside
the block."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('def_file')
    args = parser.parse_args()
    try:
        with open(args.def_file) as handle:
            text = handle.read()
        pins = text[text.index('\nPINS'):text.index('END PINS')]
        nets = text[text.index('\nNETS'):text.index('END NETS')]
    except (OSError, ValueError) as error:
        print('port loads: FAIL: cannot read %s: %s' % (args.def_file, error))
        return 1
    outputs = set(re.findall(r'\n\s*- (\S+) \+ NET \S+ \+ DIRECTION OUTPUT', pins))
    if not outputs:
        print('port loads: FAIL: %s has no output port' % args.def_file)
        return 1
    seen, shared = set(), []
    for match in re.finditer(r'\n\s*- (\S+)((?:\s*\([^)]*\))+)', nets):
        items = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', match.group(2))
        ports = [name for kind, name in items if kind == 'PIN' and name in outputs]
        if not ports:
            continue
        seen.update(ports)
        cells = [item for item in items if item[0] != 'PIN']
        if len(cells) > 1 or len(ports) > 1:
            shared.append('%s (%d cell pins)' % (ports[0], len(cells)))
    unseen = sorted(outputs - seen)
    print('port loads: %d output ports, %d on nets that also reach cells inside the block'
          % (len(outputs), len(shared)))
    for item in shared:
        print('port loads:   %s' % item)
    if unseen:
        print('port loads: FAIL: no net found for %s' % ', '.join(unseen[:5]))
        return 1
    if shared:
        print('port loads: FAIL')
        return 1
    print('port loads: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
