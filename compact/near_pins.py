#!/usr/bin/env python3
# ============================================================================
# near_pins.py
# Newly routed nets that pass too near spare pins
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / 'scripts'))

from check_spares import pin_wires, plain, read_def, read_site_layers, spare_groups  # noqa: E402
from layout_cells import LayoutError  # noqa: E402


def clock_nets(path):
    """Nets that the DEF marks as clock nets."""
    text = open(path).read()
    start = text.find('\nNETS ')
    if start < 0:
        raise LayoutError(f'{path} has no NETS section')
    return {plain(name) for name in re.findall(r'^\s*-\s+(\S+)[^;]*?\+ USE CLOCK', text[start:], re.M | re.S)}


def main():
    parser = argparse.ArgumentParser(description='Routed nets with a wire near a spare pin or an unused tie pin')
    parser.add_argument('def_file')
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--routed', required=True, help='nets that the spare stage routed, one a line')
    parser.add_argument('--sites', required=True, help='site report of the spare groups')
    parser.add_argument('--clearance', type=int, required=True, help='nm')
    parser.add_argument('--held-too', action='store_true',
                        help='hold every group clear of M1 to M3 and list the held nets near its pins too')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    try:
        components, nets = read_def(args.def_file)
        groups, _ = spare_groups(components)
        routed = {plain(line.strip()) for line in open(args.routed) if line.strip()}
        lower = frozenset() if args.held_too else read_site_layers(args.sites)
        _, _, found = pin_wires(args.def_file, args.lef, nets, groups, args.clearance, lower)
        clocks = clock_nets(args.def_file)
    except (OSError, LayoutError, KeyError, ValueError) as error:
        print(f'near pins: FAIL: cannot run: {type(error).__name__}: {error}')
        return 1

    # A tie net near another group's pins and a clock net are left to the
    # spare check, since no clock net may be routed again. A held net is
    # routed again only where asked.
    again = sorted({net for cell, pin, net, _ in found
                    if not net.startswith('spare_') and net not in clocks
                    and (net in routed or args.held_too)})
    others = sorted({net for _, _, net, _ in found if net not in again})
    with open(args.out, 'w') as stream:
        for net in again:
            stream.write(net + '\n')
    print(f'near pins: {len(again)} routed nets pass within {args.clearance} nm of spare or unused tie pins'
          + (f': {" ".join(again[:8])}' if again else ''))
    if others:
        print(f'near pins: {len(others)} other nets, left as they are: {" ".join(others[:8])}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
