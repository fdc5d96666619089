#!/usr/bin/env python3
# ============================================================================
# check_counted_area.py
# Counted area and start utilization of a netlist
# ============================================================================

import argparse
import re
import sys
from collections import Counter

from equiv_registers import DECLARATIONS, NetlistError, declare, instance, statements
from layout_cells import LayoutError, read_masters

SCAN_TWIN = re.compile(r'^DFF([HL])QNx([123])_(ASAP7_75t_[A-Z]+)$')
TAP_MASTER = 'TAPCELL_ASAP7_75t_R'


def scan_twin(master):
    """The scan flop that the outline counts in place of a plain flop, or None."""
    match = SCAN_TWIN.match(master)
    return f'SDF{match.group(1)}x{match.group(2)}_{match.group(3)}' if match else None


def area(masters, name):
    lef = masters.get(name)
    if lef is None:
        raise LayoutError(f'{name} is in no LEF')
    if lef['width'] is None:
        raise LayoutError(f'{name} has no SIZE in the LEF')
    return lef['width'] * lef['height']


def count(path, masters, taps, core_area):
    """Counted areas of one netlist, as the floorplan takes them."""
    cells = Counter()
    nets = {}
    for tokens in statements(path):
        if tokens[0] in DECLARATIONS:
            declare(tokens, nets)
            continue
        if tokens[0] == 'module' or (tokens[0] == 'assign' and '=' in tokens):
            continue
        master, _, _ = instance(tokens)
        cells[master] += 1
    if not cells:
        raise NetlistError(f'{path} holds no cell')

    figures = {'cells': 0.0, 'macros': 0.0, 'macro_count': 0, 'twins': 0, 'instances': sum(cells.values())}
    for master, number in cells.items():
        if master not in masters:
            raise LayoutError(f'{path}: {number} instances of {master}, which no LEF defines')
        if masters[master]['class'].startswith('BLOCK'):
            figures['macros'] += number * area(masters, master)
            figures['macro_count'] += number
            continue
        twin = scan_twin(master)
        if twin:
            figures['twins'] += number
        figures['cells'] += number * area(masters, twin or master)
    figures['taps'] = taps * area(masters, TAP_MASTER)
    figures['counted'] = figures['cells'] + figures['macros'] + figures['taps']
    figures['utilization'] = 100.0 * figures['counted'] / core_area
    return figures


def report(label, path, figures):
    print(f'counted area: {label:9s} {path}')
    print(f'counted area: {label:9s} {figures["instances"]} instances, {figures["twins"]} flops at their scan twin')
    print(f'counted area: {label:9s} cells {figures["cells"]:.1f} um2 (scan flops), macros {figures["macros"]:.1f} um2 '
          f'({figures["macro_count"]}), taps {figures["taps"]:.1f} um2')
    print(f'counted area: {label:9s} counted {figures["counted"]:.1f} um2, utilization at placement start '
          f'{figures["utilization"]:.2f}%')


def main():
    parser = argparse.ArgumentParser(description="Counted area of the grade's netlist against a reference")
    parser.add_argument('netlist', help="the grade's synthesized netlist")
    parser.add_argument('--reference', required=True, help='the netlist whose counted area is the bound')
    parser.add_argument('--lef', action='append', required=True, help='cell and macro LEFs')
    parser.add_argument('--core', nargs=2, type=float, required=True, metavar=('WIDTH', 'HEIGHT'),
                        help='core size in um')
    parser.add_argument('--taps', type=int, required=True, help='tap cells that the core and macros fix')
    parser.add_argument('--limit', type=float, required=True, help='highest utilization at placement start, %%')
    args = parser.parse_args()

    core_area = args.core[0] * args.core[1]
    try:
        masters = read_masters(args.lef)
        grade = count(args.netlist, masters, args.taps, core_area)
        reference = count(args.reference, masters, args.taps, core_area)
    except (OSError, NetlistError, LayoutError) as error:
        print(f'counted area: FAIL: cannot run: {error}')
        return 1

    print(f'counted area: core {args.core[0]:.3f} x {args.core[1]:.3f} um ({core_area:.1f} um2), '
          f'{args.taps} taps of {TAP_MASTER}')
    report('grade', args.netlist, grade)
    report('reference', args.reference, reference)

    faults = []
    if grade['counted'] > reference['counted']:
        faults.append(f'the grade counts {grade["counted"]:.1f} um2, '
                      f'{grade["counted"] - reference["counted"]:.1f} um2 more than the reference')
    if grade['utilization'] > args.limit:
        faults.append(f'the grade starts at {grade["utilization"]:.3f}%, above {args.limit:.2f}%')
    if grade['macro_count'] != reference['macro_count']:
        faults.append(f'the grade has {grade["macro_count"]} macros and the reference {reference["macro_count"]}')
    for fault in faults:
        print(f'counted area: FAIL: {fault}')
    if faults:
        return 1
    print(f'counted area: PASS ({reference["counted"] - grade["counted"]:.1f} um2 to spare, '
          f'{args.limit - grade["utilization"]:.3f} points below {args.limit:.2f}%)')
    return 0


if __name__ == '__main__':
    sys.exit(main())
