#!/usr/bin/env python3
# ============================================================================
# check_slvt.py
# Share of SLVT cells in a layout
# ============================================================================

import argparse
import re
import sys
from collections import Counter

from layout_cells import LayoutError, classify, read_components, read_masters

LIMIT_PCT = 25.0
FLAVOURS = {'_ASAP7_75t_SL': 'SLVT', '_ASAP7_75t_L': 'LVT', '_ASAP7_75t_R': 'RVT'}
SPARE_PATTERN = r'^spare_g\d+_'


def flavour(master):
    for suffix, name in FLAVOURS.items():
        if master.endswith(suffix):
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description='SLVT cells against all logic cells of a layout')
    parser.add_argument('def_file')
    parser.add_argument('--lef', action='append', required=True)
    args = parser.parse_args()

    try:
        cells = classify(read_components(args.def_file), read_masters(args.lef))
    except (OSError, LayoutError) as error:
        print(f'SLVT share: FAIL: cannot run: {error}')
        return 1

    # Spare cells stand apart from the design's cells
    spares = [cell for cell in cells if cell[3] == 'logic' and re.match(SPARE_PATTERN, cell[0])]
    logic = [cell for cell in cells if cell[3] == 'logic' and not re.match(SPARE_PATTERN, cell[0])]
    if spares:
        print(f'SLVT share: {len(spares)} spare cells ({SPARE_PATTERN}) not counted')
    unknown = [cell for cell in logic if flavour(cell[1]) is None]
    if not logic or unknown:
        print(f'SLVT share: FAIL: {len(logic)} logic cells, {len(unknown)} of no known flavour'
              + (f', such as {unknown[0][1]}' if unknown else ''))
        return 1
    counts = Counter(flavour(master) for _, master, _, _ in logic)
    areas = Counter()
    for _, master, area, _ in logic:
        areas[flavour(master)] += area
    total_area = sum(areas.values())
    for name in ('LVT', 'RVT', 'SLVT'):
        print(f'SLVT share: {name:4s} {counts[name]:6d} cells {100.0 * counts[name] / len(logic):6.2f}%  '
              f'{areas[name]:8.1f} um2 {100.0 * areas[name] / total_area:6.2f}%')
    share = 100.0 * counts['SLVT'] / len(logic)
    print(f'SLVT share: {counts["SLVT"]} of {len(logic)} logic cells ({share:.2f}%, limit {LIMIT_PCT:.0f}%)')
    if share > LIMIT_PCT:
        print('SLVT share: FAIL')
        return 1
    print('SLVT share: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
