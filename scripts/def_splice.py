#!/usr/bin/env python3
# ============================================================================
# def_splice.py
# Routed nets of one DEF spliced into another
# ============================================================================

"""Replace the NETS entries of the listed nets in the base DEF with their
entries in the routed DEF, leaving every other line of the base as it is."""

import argparse
import sys


def entries(path):
    """NETS entries by name, each as its list of lines."""
    found = {}
    inside = False
    name = None
    with open(path) as stream:
        for line in stream:
            if line.startswith('NETS '):
                inside = True
                continue
            if line.startswith('END NETS'):
                break
            if not inside:
                continue
            if line.startswith('    - '):
                name = line.split()[1].replace('\\', '')
                found[name] = [line]
            elif name is not None:
                found[name].append(line)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--base', required=True)
    parser.add_argument('--routed', required=True)
    parser.add_argument('--nets', required=True, help='file with one net name a line')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    with open(args.nets) as stream:
        wanted = {line.strip().replace('\\', '') for line in stream if line.strip()}
    routed = entries(args.routed)
    missing = sorted(name for name in wanted if name not in routed)
    if missing:
        print(f'def splice: FAIL: {len(missing)} nets not in {args.routed}, such as {missing[0]}')
        return 1
    unrouted = sorted(name for name in wanted if not any('ROUTED' in line for line in routed[name]))
    if unrouted:
        print(f'def splice: FAIL: {len(unrouted)} nets without wires in {args.routed}, such as {unrouted[0]}')
        return 1

    replaced = 0
    inside = False
    skipping = False
    with open(args.base) as source, open(args.out, 'w') as out:
        for line in source:
            if line.startswith('NETS '):
                inside = True
            elif line.startswith('END NETS'):
                inside = False
                skipping = False
            elif inside and line.startswith('    - '):
                name = line.split()[1].replace('\\', '')
                skipping = name in wanted
                if skipping:
                    out.writelines(routed[name])
                    replaced += 1
                    continue
            elif skipping:
                continue
            out.write(line)
    if replaced != len(wanted):
        print(f'def splice: FAIL: {replaced} of {len(wanted)} nets found in {args.base}')
        return 1
    print(f'def splice: {replaced} nets taken from {args.routed}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
