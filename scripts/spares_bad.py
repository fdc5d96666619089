#!/usr/bin/env python3
# ============================================================================
# spares_bad.py
# Faulty copies of a spare-cell layout for its checks
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

import numpy

from check_spares import (CHANGE_LIMIT_PCT, REACH_LIMIT_UM, REVISION_BITS, REVISION_CELL, REVISION_TIES,
                          SPARE_KINDS, box, group_distances, read_def, spare_groups)
from layout_cells import LayoutError, classify, read_masters

PHYSICAL = re.compile(r'^(FILLER|DECAP|TAPCELL|fakeram)')
MOST_GROUPS_REMOVED = 8


class Layout:
    """The DEF as text, with edits to its components and nets."""

    def __init__(self, path):
        self.text = open(path).read()
        self.raw = {}
        for part in ('COMPONENTS', 'NETS'):
            for name in re.findall(r'^\s*-\s+(\S+)\s', self.section(part), re.M):
                self.raw[name.replace('\\', '')] = name

    def section(self, name):
        match = re.search(r'^%s\s+\d+\s*;.*?^END %s' % (name, name), self.text, re.M | re.S)
        if not match:
            raise LayoutError(f'no {name} section')
        return match.group(0)

    def replace_section(self, name, body, change=0):
        old = self.section(name)
        count = int(re.match(r'%s\s+(\d+)' % name, old).group(1)) + change
        self.text = self.text.replace(old, re.sub(r'^%s\s+\d+' % name, f'{name} {count}', body, count=1), 1)

    def pin_pattern(self, cell, pin):
        return re.compile(r' \( %s %s \)' % (re.escape(self.raw[cell]), re.escape(pin)))

    def remove_pin(self, cell, pin):
        nets = self.section('NETS')
        edited, count = self.pin_pattern(cell, pin).subn('', nets)
        if not count:
            raise LayoutError(f'{cell}/{pin} is on no net')
        self.replace_section('NETS', edited)

    def add_pin(self, net, cell, pin):
        nets = self.section('NETS')
        edited, count = re.subn(r'^(\s*-\s+%s)(\s)' % re.escape(self.raw[net]),
                                lambda match: f'{match.group(1)} ( {self.raw[cell]} {pin} ){match.group(2)}',
                                nets, count=1, flags=re.M)
        if not count:
            raise LayoutError(f'no net {net}')
        self.replace_section('NETS', edited)

    def remove_cells(self, cells):
        raw = {self.raw[cell] for cell in cells}
        components = self.section('COMPONENTS')
        kept = [line for line in components.split('\n')
                if not (line.lstrip().startswith('- ') and line.split()[1] in raw)]
        self.replace_section('COMPONENTS', '\n'.join(kept), -len(raw))
        nets = re.sub(r' \( (\S+) \S+ \)', lambda match: '' if match.group(1) in raw else match.group(0),
                      self.section('NETS'))
        self.replace_section('NETS', nets)

    def rename_cells(self, names):
        renamed = {self.raw[cell]: new for cell, new in names.items()}
        components = re.sub(r'^(\s*-\s+)(\S+)', lambda match: match.group(1) + renamed.get(match.group(2), match.group(2)),
                            self.section('COMPONENTS'), flags=re.M)
        self.replace_section('COMPONENTS', components)
        nets = re.sub(r' \( (\S+) (\S+) \)',
                      lambda match: f' ( {renamed.get(match.group(1), match.group(1))} {match.group(2)} )',
                      self.section('NETS'))
        self.replace_section('NETS', nets)

    def write(self, path):
        Path(path).write_text(self.text)


# ----------------------------------------------------------------------------
# Choices
# ----------------------------------------------------------------------------

def groups_to_remove(components, masters, groups):
    """The groups whose loss takes some logic cell out of reach, the worst
    first, up to a few of them."""
    kinds = {name: kind for name, _, _, kind in
             classify([(name, cell['master']) for name, cell in components.items()], masters)}
    logic = [name for name, cell in components.items() if kinds[name] == 'logic' and not name.startswith('spare_')]
    centres = []
    for name in logic:
        x0, y0, x1, y1 = box(components[name], masters)
        centres.append(((x0 + x1) / 2, (y0 + y1) / 2))
    centres = numpy.array(centres)
    remaining = dict(groups)
    removed = []
    while len(removed) < MOST_GROUPS_REMOVED and len(remaining) > 1:
        labels = sorted(remaining)
        boxes = {group: [box(components[name], masters) for name in remaining[group].values()] for group in labels}
        distances = group_distances(centres, boxes)
        order = numpy.argsort(distances, axis=1)[:, :2]
        rows = numpy.arange(len(logic))
        second = distances[rows, order[:, 1]]
        worst = {}
        for index, group_index in enumerate(order[:, 0]):
            worst[group_index] = max(worst.get(group_index, 0.0), second[index])
        choice = max(worst, key=worst.get)
        removed.append(labels[choice])
        del remaining[labels[choice]]
        if worst[choice] > REACH_LIMIT_UM:
            return removed, worst[choice]
    raise LayoutError(f'no loss of up to {MOST_GROUPS_REMOVED} groups takes a cell beyond {REACH_LIMIT_UM:.0f} um')


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Faulty copies of a layout with spare cells')
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--sinks', required=True, help='sink arrivals of the layout')
    parser.add_argument('--revision', required=True, type=lambda text: int(text, 0))
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        masters = read_masters(args.lef)
        components, nets = read_def(args.def_file)
        groups, _ = spare_groups(components)
        whole = {group: kinds for group, kinds in groups.items() if set(kinds) == set(SPARE_KINDS)}
        if not whole:
            raise LayoutError('the layout has no spare group')
        group = sorted(whole)[len(whole) // 2]
        cells = whole[group]

        layout = Layout(args.def_file)
        layout.remove_pin(cells['nand2_0'], 'A')
        layout.write(out / 'open_input.def')
        print(f'spares bad: open_input.def leaves {cells["nand2_0"]}/A open')

        victim = next(net for net, pins in sorted(nets.items())
                      if len(pins) > 2 and not net.startswith('spare_') and 'PIN' not in dict(pins))
        layout = Layout(args.def_file)
        layout.add_pin(victim, cells['buf'], 'Y')
        layout.write(out / 'output_loaded.def')
        print(f'spares bad: output_loaded.def puts {cells["buf"]}/Y on {victim}')

        layout = Layout(args.def_file)
        layout.remove_cells([cells['xor2']])
        layout.write(out / 'missing_cell.def')
        print(f'spares bad: missing_cell.def lacks {cells["xor2"]}')

        removed, reach = groups_to_remove(components, masters, whole)
        layout = Layout(args.def_file)
        layout.remove_cells([name for lost in removed for name in whole[lost].values()])
        layout.write(out / 'group_removed.def')
        print(f'spares bad: group_removed.def lacks group(s) g{", g".join(removed)}, '
              f'leaving a cell {reach:.2f} um from its nearest group')

        pairs = {}
        for name in components:
            match = REVISION_CELL.match(name)
            if match:
                pairs[(int(match.group(2)), match.group(1))] = name
        net_of = {(cell, pin): net for net, pins in nets.items() for cell, pin in pins}
        bit = next(bit for bit in range(REVISION_BITS) if args.revision >> bit & 1)
        read_side, idle_side = 'hi', 'lo'
        read_net = net_of[(pairs[(bit, read_side)], REVISION_TIES[read_side][1])]
        layout = Layout(args.def_file)
        layout.add_pin(read_net, pairs[(bit, idle_side)], REVISION_TIES[idle_side][1])
        layout.write(out / 'pair_both.def')
        print(f'spares bad: pair_both.def puts both cells of bit {bit} on {read_net}')

        layout = Layout(args.def_file)
        layout.remove_pin(pairs[(bit, read_side)], REVISION_TIES[read_side][1])
        layout.add_pin(read_net, pairs[(bit, idle_side)], REVISION_TIES[idle_side][1])
        layout.write(out / 'pair_wrong.def')
        print(f'spares bad: pair_wrong.def reads bit {bit} from {pairs[(bit, idle_side)]}')

        logic = [name for name, cell in components.items()
                 if not PHYSICAL.match(cell['master']) and not name.startswith('spare_')
                 and not REVISION_CELL.match(name)]
        count = int(len(logic) * CHANGE_LIMIT_PCT / 200) + 1
        layout = Layout(args.def_file)
        layout.rename_cells({name: layout.raw[name] + '_renamed' for name in logic[:count]})
        layout.write(out / 'change_over.def')
        print(f'spares bad: change_over.def renames {count} logic cells, so {2 * count} are added and removed')

        flop = cells['flop']
        unused = flop.replace('spare_', 'unused_')
        layout = Layout(args.def_file)
        layout.rename_cells({flop: unused})
        layout.write(out / 'spare_renamed.def')
        netlist, found = re.subn(r'(\s)%s(\s)' % re.escape(flop), r'\g<1>%s\g<2>' % unused, open(args.netlist).read())
        if found != 1:
            raise LayoutError(f'{flop} appears {found} times as a name in {args.netlist}')
        (out / 'spare_renamed.v').write_text(netlist)
        print(f'spares bad: spare_renamed.def and spare_renamed.v call {flop} {unused}')

        lines = open(args.sinks).read().splitlines(keepends=True)
        lost = next(index for index, line in enumerate(lines) if line.startswith('clk flop '))
        (out / 'sink_missing.txt').write_text(''.join(lines[:lost] + lines[lost + 1:]))
        print(f'spares bad: sink_missing.txt lacks {lines[lost].split()[2]}')
    except (OSError, LayoutError, KeyError, StopIteration) as error:
        print(f'spares bad: FAIL: cannot make the faulty copies: {type(error).__name__}: {error}')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
