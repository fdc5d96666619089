#!/usr/bin/env python3
# ============================================================================
# check_hold_area.py
# Share of the cell area taken by hold buffers
# ============================================================================

import argparse
import re
import sys

from layout_cells import LayoutError, classify, read_components, read_masters

LIMIT_PCT = 10.0


def main():
    parser = argparse.ArgumentParser(description='Hold buffers against the cell area of a layout')
    parser.add_argument('def_file')
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--prefix', default='hold', help='name prefix of the cells that hold repair adds')
    parser.add_argument('--log', action='append', default=[], help='layout logs that report hold repair')
    args = parser.parse_args()

    try:
        cells = classify(read_components(args.def_file), read_masters(args.lef))
        reported = 0
        for path in args.log:
            counts = re.findall(r'Inserted (\d+) hold buffers', open(path).read())
            reported += sum(int(count) for count in counts)
    except (OSError, LayoutError) as error:
        print(f'hold area: FAIL: cannot run: {error}')
        return 1

    logic = [cell for cell in cells if cell[3] == 'logic']
    hold = [cell for cell in logic if cell[0].startswith(args.prefix)]
    if not logic:
        print('hold area: FAIL: the layout has no logic cells')
        return 1
    total = sum(area for _, _, area, _ in logic)
    added = sum(area for _, _, area, _ in hold)
    share = 100.0 * added / total
    kinds = {}
    for _, master, _, _ in hold:
        kinds[master] = kinds.get(master, 0) + 1

    print(f'hold area: {len(hold)} cells named {args.prefix}*, {added:.1f} um2 of {total:.1f} um2 '
          f'of logic cells ({share:.2f}%, limit {LIMIT_PCT:.0f}%)')
    for master, count in sorted(kinds.items(), key=lambda item: -item[1])[:6]:
        print(f'hold area:   {count:6d} {master}')
    if args.log:
        print(f'hold area: the logs report {reported} hold buffers inserted')
        if reported and not hold:
            print(f'hold area: FAIL: no cell is named {args.prefix}*, though hold repair added cells')
            return 1
    if share >= LIMIT_PCT:
        print('hold area: FAIL')
        return 1
    print('hold area: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
