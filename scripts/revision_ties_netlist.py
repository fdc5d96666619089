#!/usr/bin/env python3
# ============================================================================
# revision_ties_netlist.py
# Placed netlist with the revision tie cells put back
# ============================================================================
"""The floorplan takes the revision tie cells out for the spare stage, which
puts them back on the routed layout. A placed netlist therefore leaves the
revision nets undriven. This writes a copy with each loaded tie cell back on
its recorded net, so that the placed netlist can be compared with the RTL."""

import argparse
import re
import sys


def verilog_name(name):
    name = name.strip('{}').replace('\\', '')
    return name if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_$]*', name) else '\\' + name + ' '


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('netlist')
    parser.add_argument('--ties', required=True, help='the floorplan\'s list of the tie cells taken out')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    cells = []
    for number, line in enumerate(open(args.ties), 1):
        if line.startswith('#') or not line.strip():
            continue
        words = line.split()
        if len(words) != 5 or not words[4].isdigit():
            print(f'revision ties: FAIL: {args.ties}:{number}: cannot read "{line.strip()}"')
            return 1
        cell, master, pin, net, loads = words
        if int(loads):
            cells.append(f'  {master} {verilog_name(cell)} ( .{pin}({verilog_name(net)}) );')
    if not cells:
        print(f'revision ties: FAIL: {args.ties} lists no loaded tie cell')
        return 1

    text = open(args.netlist).read()
    if text.count('endmodule') != 1:
        print(f'revision ties: FAIL: {args.netlist} does not hold exactly one module')
        return 1
    open(args.out, 'w').write(text.replace('endmodule', '\n'.join(cells) + '\nendmodule'))
    print(f'revision ties: {len(cells)} tie cells put back in {args.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
