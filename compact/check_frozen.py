#!/usr/bin/env python3
# ============================================================================
# check_frozen.py
# Cells and wires kept by the compact spare stage
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / 'scripts'))

from check_spares import REVISION_CELL, SPARE_NAME, Checks, plain, read_pin_directions  # noqa: E402
from layout_cells import LayoutError, read_masters  # noqa: E402

FILL = re.compile(r'^(DECAP|FILLER)')
CLOCK_CELL = re.compile(r'^(BUF|INV|ICG|CKINV|HB)')
CLOCK_PORTS = ('clk', 'ring_clk')
TIE_NET = re.compile(r'^spare_g\d+_tie_lo$')


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def section(text, name):
    match = re.search(r'^%s\s+(\d+)\s*;(.*?)^END %s' % (name, name), text, re.M | re.S)
    if not match:
        raise LayoutError(f'no {name} section')
    return int(match.group(1)), match.group(2)


def read_layout(path):
    """Components with master, status, place and orientation, and nets with
    their pins, their use and the text of their wires."""
    text = open(path).read()
    scale = int(re.search(r'^UNITS DISTANCE MICRONS (\d+)', text, re.M).group(1))
    declared, body = section(text, 'COMPONENTS')
    components = {}
    for match in re.finditer(r'^\s*-\s+(\S+)\s+(\S+)([^;]*);', body, re.M):
        name, master, rest = match.groups()
        place = re.search(r'\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)', rest)
        components[plain(name)] = (master,) + (place.groups() if place else (None, None, None, None))
    if len(components) != declared:
        raise LayoutError(f'{path} declares {declared} components and lists {len(components)}')

    declared, body = section(text, 'NETS')
    nets = {}
    for statement in body.split(';'):
        words = statement.split(None, 2)
        if len(words) < 2 or words[0] != '-':
            continue
        routed = re.search(r'\+\s+(ROUTED|FIXED|COVER)\s', statement)
        head = statement[:routed.start()] if routed else statement
        pins = tuple(sorted((plain(cell), pin) for cell, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)))
        wires = ' '.join(statement[routed.start():].split()) if routed else ''
        nets[plain(words[1])] = {'pins': pins, 'wires': wires, 'clock': '+ USE CLOCK' in head}
    if len(nets) != declared:
        raise LayoutError(f'{path} declares {declared} nets and lists {len(nets)}')
    return scale, components, nets


def clock_nets(components, nets, directions):
    """Nets of the clock trees, traced from the clock ports through buffers,
    inverters and clock gates, and every net the layout calls a clock net."""
    loads = {}
    outputs = {}
    for name, net in nets.items():
        for cell, pin in net['pins']:
            direction = directions.get(components.get(cell, ('',))[0], {}).get(pin)
            if direction == 'INPUT':
                loads.setdefault(name, []).append(cell)
            elif direction == 'OUTPUT':
                outputs.setdefault(cell, []).append(name)
    found = {name for name, net in nets.items() if net['clock']}
    todo = [name for name, net in nets.items() if any(cell == 'PIN' and pin in CLOCK_PORTS for cell, pin in net['pins'])]
    seen = set()
    while todo:
        name = todo.pop()
        if name in seen:
            continue
        seen.add(name)
        found.add(name)
        for cell in loads.get(name, []):
            if CLOCK_CELL.match(components[cell][0]):
                todo += outputs.get(cell, [])
    return found


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def is_new(name):
    return bool(SPARE_NAME.match(name) or REVISION_CELL.match(name))


def check_cells(checks, start, final, masters, scale):
    moved, resized, missing, lost = [], [], [], []
    covered = Counter()
    new_boxes = {}
    for name, (master, status, x, y, orient) in final.items():
        if name not in start and is_new(name):
            width = int(round(masters[master]['width'] * scale))
            new_boxes.setdefault(int(y), []).append((int(x), int(x) + width))
    for name, (master, status, x, y, orient) in start.items():
        if name not in final:
            if not FILL.match(master):
                missing.append(name)
                continue
            width = int(round(masters[master]['width'] * scale))
            if any(left < int(x) + width and right > int(x) for left, right in new_boxes.get(int(y), [])):
                covered[master] += 1
            else:
                lost.append(name)
            continue
        after = final[name]
        if after[0] != master:
            resized.append(f'{name} {master} to {after[0]}')
        if after[1:] != (status, x, y, orient):
            moved.append(f'{name} moved from {status} ({x}, {y}) {orient} to {after[1]} ({after[2]}, {after[3]}) {after[4]}')
    added = [name for name in final if name not in start]
    unexpected = [name for name in added if not is_new(name) and not FILL.match(final[name][0])]
    spares = sum(1 for name in added if SPARE_NAME.match(name))
    ties = sum(1 for name in added if REVISION_CELL.match(name))
    print(f'  kept     {len(start) - len(missing) - len(lost) - sum(covered.values()):6d} of {len(start)} cells')
    print(f'  added    {len(added):6d}  {spares} spares, {ties} revision tie cells, '
          f'{len(added) - spares - ties - len(unexpected)} fillers')
    print(f'  removed  {sum(covered.values()):6d}  fill under new cells')
    problems = (moved + [f'{text} resized' for text in resized] + [f'{name} removed' for name in missing]
                + [f'fill {name} removed with no new cell on it' for name in lost]
                + [f'{name} ({final[name][0]}) added' for name in unexpected])
    checks.expect('cells', not problems,
                  f'every cell of the routed layout in its place with its master, {sum(covered.values())} fill cells '
                  f'under the {spares + ties} new cells' if not problems
                  else f'{len(problems)} faults: ' + '; '.join(problems[:4]))


def check_wires(checks, start, final, routed, clocks):
    changed = []
    pins_changed = []
    for name, net in start.items():
        if name not in final:
            changed.append(f'{name} removed')
            continue
        if final[name]['wires'] != net['wires']:
            changed.append(name)
        if final[name]['pins'] != net['pins']:
            pins_changed.append(name)
    added = [name for name in final if name not in start]
    foreign = sorted(name for name in added if not TIE_NET.match(name))
    rerouted = sorted(set(changed) - routed)
    not_routed = sorted(name for name in routed if name not in final or not final[name]['wires'])
    clock_touched = sorted((set(changed) | set(pins_changed) | routed) & clocks)
    regrown = sorted(name for name in pins_changed
                     if not any(REVISION_CELL.match(cell) for cell, _ in final[name]['pins']))
    ties = sum(1 for name in routed if name.startswith('spare_'))
    reads = sum(1 for name in routed if name in final
                and any(REVISION_CELL.match(cell) for cell, _ in final[name]['pins']))
    print(f'  routed   {len(routed):6d} nets: {ties} spare tie nets, {reads} read-path nets, '
          f'{len(routed) - ties - reads} cleared nets')
    print(f'  changed  {len(changed):6d} nets of the routed layout, {len(added)} nets added')
    print(f'  clock    {len(clocks):6d} clock tree nets, {len(clock_touched)} touched')
    problems = ([f'{name} routed again, not listed' for name in rerouted]
                + [f'{name} listed but without wires' for name in not_routed]
                + [f'clock net {name} touched' for name in clock_touched]
                + [f'{name} gained pins other than a revision tie' for name in regrown]
                + [f'net {name} added' for name in foreign])
    checks.expect('wires', bool(routed) and not problems,
                  f'{len(routed)} nets routed by the stage, every other wire of the routed layout as it was, '
                  f'no clock net among them' if not problems
                  else f'{len(problems)} faults: ' + '; '.join(problems[:4]))


def main():
    parser = argparse.ArgumentParser(description='Cells and wires of the routed layout kept by the spare stage')
    parser.add_argument('def_file')
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--start', required=True, help='routed DEF before the spares')
    parser.add_argument('--routed', required=True, help='nets that the spare stage routes, one a line')
    args = parser.parse_args()

    checks = Checks()
    try:
        masters = read_masters(args.lef)
        directions = read_pin_directions(args.lef)
        scale, start_cells, start_nets = read_layout(args.start)
        final_scale, final_cells, final_nets = read_layout(args.def_file)
        if final_scale != scale:
            raise LayoutError(f'units differ: {scale} and {final_scale}')
        routed = {plain(line.strip()) for line in open(args.routed) if line.strip()}
        clocks = clock_nets(start_cells, start_nets, directions)
        check_cells(checks, start_cells, final_cells, masters, scale)
        check_wires(checks, start_nets, final_nets, routed, clocks)
    except (OSError, LayoutError, KeyError, ValueError, AttributeError) as error:
        checks.expect('inputs', False, f'cannot run: {type(error).__name__}: {error}')

    print(f'frozen: {len(checks.passed)} passed, {len(checks.failed)} failed'
          + (f' ({", ".join(checks.failed)})' if checks.failed else ''))
    return 1 if checks.failed or not checks.passed else 0


if __name__ == '__main__':
    sys.exit(main())
