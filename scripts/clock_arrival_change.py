#!/usr/bin/env python3
# ============================================================================
# clock_arrival_change.py
# Clock arrival change at every sink between two layouts
# ============================================================================

import argparse
import re
import sys

CORNERS = ('slow', 'fast')
STEPS_PS = (0.5, 1.0, 2.0, 5.0, 10.0)
SHOWN = 8


class ArrivalError(Exception):
    pass


def read_sinks(path):
    """Arrival of every sink pin at both corners, with its clock and class."""
    sinks = {}
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith('#'):
            continue
        words = line.split()
        if len(words) != 5:
            raise ArrivalError(f'{path}:{number}: cannot read "{line.strip()}"')
        clock, kind, pin, slow, fast = words
        if pin in sinks:
            raise ArrivalError(f'{path}:{number}: {pin} listed twice')
        sinks[pin] = {'clock': clock, 'class': kind, 'slow': float(slow), 'fast': float(fast)}
    if not sinks:
        raise ArrivalError(f'{path} lists no sinks')
    return sinks


def read_cells(def_path):
    text = open(def_path).read()
    match = re.search(r'^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS', text, re.M | re.S)
    if not match:
        raise ArrivalError(f'{def_path} has no COMPONENTS section')
    cells = {name.replace('\\', '') for name in re.findall(r'^\s*-\s+(\S+)\s', match.group(2), re.M)}
    if len(cells) != int(match.group(1)):
        raise ArrivalError(f'{def_path} declares {match.group(1)} components and lists {len(cells)}')
    return cells


def cell_of(pin):
    return pin.rsplit('/', 1)[0]


def main():
    parser = argparse.ArgumentParser(description='Clock arrival change at every sink against an earlier layout')
    parser.add_argument('--old', required=True, help='sink arrivals of the earlier layout')
    parser.add_argument('--new', required=True, help='sink arrivals of the layout checked')
    parser.add_argument('--old-def', required=True)
    parser.add_argument('--new-def', required=True)
    args = parser.parse_args()

    try:
        old = read_sinks(args.old)
        new = read_sinks(args.new)
        old_cells = read_cells(args.old_def)
        new_cells = read_cells(args.new_def)
    except (OSError, ArrivalError, ValueError) as error:
        print(f'clock change: FAIL: cannot run: {error}')
        return 1

    # Sinks in both layouts
    common = sorted(set(old) & set(new))
    reclocked = [pin for pin in common
                 if (old[pin]['clock'], old[pin]['class']) != (new[pin]['clock'], new[pin]['class'])]
    print(f'clock change: {len(old)} sinks in the old layout, {len(new)} in the new, {len(common)} in both')
    if not common:
        print('clock change: FAIL: no sink is in both layouts')
        return 1
    for corner in CORNERS:
        change = {pin: new[pin][corner] - old[pin][corner] for pin in common}
        ordered = sorted(common, key=lambda pin: change[pin])
        print(f'clock change: {corner}: mean {sum(change.values()) / len(common):+.2f} ps, '
              f'from {change[ordered[0]]:+.2f} to {change[ordered[-1]]:+.2f} ps')
        lower = 0.0
        for upper in STEPS_PS + (None,):
            count = sum(1 for value in change.values()
                        if abs(value) >= lower and (upper is None or abs(value) < upper))
            label = f'{lower:4.1f} to {upper:4.1f} ps' if upper else f'{lower:4.1f} ps and more'
            print(f'  {label:18s} {count:6d} sinks')
            lower = upper
        for title, pins in (('rises', ordered[::-1]), ('falls', ordered)):
            shown = [pin for pin in pins[:SHOWN] if (change[pin] > 0) == (title == 'rises') and change[pin]]
            if shown:
                print(f'  largest {title}:')
            for pin in shown:
                print(f'    {change[pin]:+7.2f} ps  {old[pin][corner]:7.1f} -> {new[pin][corner]:7.1f}  '
                      f'{new[pin]["clock"]} {pin}')

    # Sinks in one layout only. A sink is explained when its cell is gone from
    # the other layout, as for a new flop or a swept one.
    unexplained = []
    for label, cause, sinks, other, other_cells in (
            ('old', 'cells that the new layout no longer has', old, new, new_cells),
            ('new', 'cells new to it', new, old, old_cells)):
        pins = sorted(set(sinks) - set(other))
        explained = [pin for pin in pins if cell_of(pin) not in other_cells]
        unexplained += [f'{pin} (only in the {label} layout)' for pin in pins if cell_of(pin) in other_cells]
        print(f'clock change: {len(pins)} sinks only in the {label} layout, {len(explained)} of them on {cause}')
        for pin in pins[:SHOWN]:
            print(f'    {sinks[pin]["clock"]:8s} {sinks[pin]["class"]:4s} {pin}'
                  + ('' if pin in explained else '  (cell in both layouts)'))
        if len(pins) > SHOWN:
            print(f'    and {len(pins) - SHOWN} more')
    for pin in reclocked:
        unexplained.append(f'{pin} (a {old[pin]["clock"]} {old[pin]["class"]} sink in the old layout, '
                           f'{new[pin]["clock"]} {new[pin]["class"]} in the new)')

    if unexplained:
        print(f'clock change: FAIL: {len(unexplained)} sinks of cells in both layouts are missing or changed, '
              f'such as {unexplained[0]}')
        return 1
    print('clock change: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
