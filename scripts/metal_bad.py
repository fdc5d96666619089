#!/usr/bin/env python3
# ============================================================================
# metal_bad.py
# Faulty copies of a metal-only fix for its checks
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

from check_metal_fix import FIXES, FLOP_DATA_PIN, RESET_PORT, SPARE_GROUP
from check_spares import TIE_NET, read_def
from layout_cells import LayoutError

SITE_DBU = 54
REVISION_BIT = 0


class Design:
    """A DEF as text, with its nets as statements that can be edited."""

    def __init__(self, path):
        self.text = open(path).read()
        match = self.locate_nets()
        if not match:
            raise LayoutError(f'{path} has no NETS section')
        self.statements = [part for part in match.group(2).split(';') if part.strip()]
        if len(self.statements) != int(match.group(1)):
            raise LayoutError(f'{path} declares {match.group(1)} nets and holds {len(self.statements)}')
        self.index = {}
        for number, statement in enumerate(self.statements):
            self.index[statement.split()[1].replace('\\', '')] = number
        self.cells = {}
        for name in re.findall(r'^\s*-\s+(\S+)\s', self.section('COMPONENTS'), re.M):
            self.cells[name.replace('\\', '')] = name

    def locate_nets(self):
        match = re.search(r'^NETS\s+(\d+)\s*;\n(.*?)^END NETS', self.text, re.M | re.S)
        if match:
            self.span = (match.start(), match.end(2))
        return match

    def section(self, name):
        match = re.search(r'^%s\s+\d+\s*;.*?^END %s' % (name, name), self.text, re.M | re.S)
        if not match:
            raise LayoutError(f'no {name} section')
        return match.group(0)

    def raw(self, cell):
        return 'PIN' if cell == 'PIN' else self.cells[cell]

    def statement(self, net):
        if net not in self.index:
            raise LayoutError(f'no net {net}')
        return self.statements[self.index[net]]

    def set_statement(self, net, text):
        self.statements[self.index[net]] = text

    def remove_pin(self, net, cell, pin):
        edited, count = re.subn(r' \( %s %s \)' % (re.escape(self.raw(cell)), re.escape(pin)), '',
                                self.statement(net), count=1)
        if not count:
            raise LayoutError(f'{cell}/{pin} is not on {net}')
        self.set_statement(net, edited)

    def add_pin(self, net, cell, pin):
        edited = re.sub(r'^(\s*-\s+\S+)', lambda match: f'{match.group(1)} ( {self.raw(cell)} {pin} )',
                        self.statement(net), count=1)
        self.set_statement(net, edited)

    def move_pin(self, old, new, cell, pin):
        self.remove_pin(old, cell, pin)
        self.add_pin(new, cell, pin)

    def add_net(self, net, pins):
        if net in self.index:
            raise LayoutError(f'net {net} exists')
        self.index[net] = len(self.statements)
        self.statements.append(f'\n    - {net}' + ''.join(f' ( {self.raw(cell)} {pin} )' for cell, pin in pins)
                               + ' + USE SIGNAL ')

    def unroute(self, net):
        self.set_statement(net, re.sub(r'\s*\+ (ROUTED|FIXED|COVER|NOSHIELD)\s.*', ' ', self.statement(net),
                                       flags=re.S))

    def move_cell(self, cell, dx):
        raw = self.raw(cell)
        components = self.section('COMPONENTS')
        edited, count = re.subn(r'^(\s*-\s+%s\s[^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+)' % re.escape(raw),
                                lambda match: match.group(1) + str(int(match.group(2)) + dx), components,
                                count=1, flags=re.M)
        if not count:
            raise LayoutError(f'{cell} is not placed')
        self.text = self.text.replace(components, edited, 1)
        self.locate_nets()

    def write(self, path):
        nets = f'NETS {len(self.statements)} ;\n' + ';'.join(self.statements) + ';\n'
        Path(path).write_text(self.text[:self.span[0]] + nets + self.text[self.span[1]:])


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Faulty copies of a layout with a metal-only spare fix')
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--start', required=True, help='final DEF of the release the fix starts from')
    parser.add_argument('--record', required=True, help='connect.json of the fix')
    parser.add_argument('--sinks', required=True, help='sink arrivals of the layout')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        record = json.load(open(args.record))
        components, nets = read_def(args.def_file)
        _, start_nets = read_def(args.start)
        net_of = {pin: net for net, pins in nets.items() for pin in pins}
        start_net_of = {pin: net for net, pins in start_nets.items() for pin in pins}
        reset = record['reset_net']
        nand = record['cells']['bit2_nand']
        reset_pin = next(pin for cell, pin in nets[reset] if cell == nand)
        flop2 = FIXES[2]['flop']
        flop4 = FIXES[4]['flop']

        design = Design(args.def_file)
        design.remove_pin(reset, nand, reset_pin)
        design.write(out / 'gate_floating.def')
        print(f'metal bad: gate_floating.def leaves {nand}/{reset_pin} on no net')

        design = Design(args.def_file)
        design.add_pin(start_net_of[(flop2, FLOP_DATA_PIN)], flop2, FLOP_DATA_PIN)
        design.write(out / 'two_drivers.def')
        print(f'metal bad: two_drivers.def keeps {flop2}/{FLOP_DATA_PIN} on {start_net_of[(flop2, FLOP_DATA_PIN)]} too')

        design = Design(args.def_file)
        design.move_pin(net_of[(flop4, FLOP_DATA_PIN)], start_net_of[(flop4, FLOP_DATA_PIN)], flop4, FLOP_DATA_PIN)
        design.write(out / 'output_unloaded.def')
        print(f'metal bad: output_unloaded.def puts {flop4}/{FLOP_DATA_PIN} back on '
              f'{start_net_of[(flop4, FLOP_DATA_PIN)]}, so {net_of[(flop4, FLOP_DATA_PIN)]} has no load')

        high = f'u_ring_node.u_revision.u_tie_hi_{REVISION_BIT}'
        low = f'u_ring_node.u_revision.u_tie_lo_{REVISION_BIT}'
        read_net = net_of[(high, 'H')]
        design = Design(args.def_file)
        design.remove_pin(read_net, high, 'H')
        design.add_pin(read_net, low, 'L')
        design.write(out / 'revision_low.def')
        print(f'metal bad: revision_low.def reads bit {REVISION_BIT} from {low} again')

        group = SPARE_GROUP.match(nand).group(1)
        other = next(match.group(1) for name in sorted(components)
                     for match in [SPARE_GROUP.match(name)] if match and match.group(1) != group)
        neighbour = next(match.group(1) for name in sorted(components)
                         for match in [SPARE_GROUP.match(name)] if match and match.group(1) not in (group, other))
        spare = f'spare_g{other}_nor2_0'
        design = Design(args.def_file)
        design.move_pin(TIE_NET.format(group=other), TIE_NET.format(group=neighbour), spare, 'A')
        design.write(out / 'other_spare.def')
        print(f'metal bad: other_spare.def moves {spare}/A to {TIE_NET.format(group=neighbour)}')

        port_net = net_of[('PIN', RESET_PORT)]
        design = Design(args.def_file)
        design.move_pin(reset, port_net, nand, reset_pin)
        design.write(out / 'reset_port.def')
        print(f'metal bad: reset_port.def puts {nand}/{reset_pin} on the {RESET_PORT} port net {port_net}')

        # The other branch of the reset tree has the opposite sense
        driver = next(cell for cell, pin in nets[reset] if cell != 'PIN' and pin == 'Y')
        inverted = net_of[(driver, 'A')]
        design = Design(args.def_file)
        for cell in (nand, record['cells']['bit4_nand']):
            pin = next(pin for name, pin in nets[reset] if name == cell)
            design.move_pin(reset, inverted, cell, pin)
        design.write(out / 'reset_inverted.def')
        wrong = dict(record, reset_net=inverted,
                     changed_nets=sorted(set(record['changed_nets']) - {reset} | {inverted}))
        (out / 'reset_inverted.json').write_text(json.dumps(wrong, indent=2) + '\n')
        print(f'metal bad: reset_inverted.def and its record take the reset from {inverted}, the input of {driver}')

        filler = next(name for name, cell in sorted(components.items()) if cell['master'].startswith('FILLER'))
        design = Design(args.def_file)
        design.move_cell(filler, SITE_DBU)
        design.write(out / 'cell_moved.def')
        print(f'metal bad: cell_moved.def moves {filler} by one site')

        lines = open(args.sinks).read().splitlines(keepends=True)
        lost = next(index for index, line in enumerate(lines) if line.startswith('clk flop '))
        (out / 'sink_missing.txt').write_text(''.join(lines[:lost] + lines[lost + 1:]))
        print(f'metal bad: sink_missing.txt lacks {lines[lost].split()[2]}')
    except (OSError, LayoutError, KeyError, StopIteration, AttributeError, json.JSONDecodeError) as error:
        print(f'metal bad: FAIL: cannot make the faulty copies: {type(error).__name__}: {error}')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
