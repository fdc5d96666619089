#!/usr/bin/env python3
# ============================================================================
# spares_faults.py
# Faulty copies of the compact spare layout for its checks
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / 'scripts'))

from check_spares import REVISION_CELL, TIE_NET, placed_boxes, read_def, spare_groups  # noqa: E402
from layout_cells import LayoutError, read_masters  # noqa: E402
from metal_bad import SITE_DBU, Design  # noqa: E402
from spare_sites import read_lefs  # noqa: E402
from spares_bad import Layout, groups_to_remove  # noqa: E402

AWAY_DBU = 20000
OUTSIDE_DBU = 3000
APART_DBU = 5000
STUB_DBU = 60


class Faulty(Design):
    """A DEF with edits to its components and to the wires of its nets."""

    def add_wire(self, net, text):
        statement = self.statement(net)
        if not re.search(r'\+\s+ROUTED\s', statement):
            raise LayoutError(f'{net} has no wires to add to')
        self.set_statement(net, statement.rstrip() + f'\n      NEW {text} ')

    def set_master(self, cell, master):
        raw = self.raw(cell)
        components = self.section('COMPONENTS')
        edited, count = re.subn(r'^(\s*-\s+%s\s+)\S+' % re.escape(raw), lambda match: match.group(1) + master,
                                components, count=1, flags=re.M)
        if not count:
            raise LayoutError(f'no component {cell}')
        self.text = self.text.replace(components, edited, 1)
        self.locate_nets()


def pin_centre(components, geometry, cell, pin, scale):
    """Centre of the first shape of a placed cell's pin, in database units."""
    component = components[cell]
    for name, box in placed_boxes(geometry[component['master']], int(round(component['x'] * scale)),
                                  int(round(component['y'] * scale)), component['orient'], scale):
        if name == pin:
            return (box[0] + box[2]) // 2, (box[1] + box[3]) // 2
    raise LayoutError(f'{cell} has no pin {pin}')


def main():
    parser = argparse.ArgumentParser(description='Faulty copies of the compact layout with spares')
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--open-nets', required=True, help='nets that the spare stage routed')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        masters = read_masters(args.lef)
        geometry, _ = read_lefs(args.lef)
        components, nets = read_def(args.def_file)
        scale = int(re.search(r'^UNITS DISTANCE MICRONS (\d+)', open(args.def_file).read(), re.M).group(1))
        routed = {line.strip().replace('\\', '') for line in open(args.open_nets) if line.strip()}
        net_of = {pin: net for net, pins in nets.items() for pin in pins}
        base = Faulty(args.def_file)
        groups, _ = spare_groups(components)
        group = sorted(groups)[len(groups) // 2]
        cells = groups[group]
        tie_net = TIE_NET.format(group=group)

        # Spare groups
        design = Faulty(args.def_file)
        design.move_cell(cells['nand2_0'], AWAY_DBU)
        design.write(out / 'cell_away.def')
        print(f'spares faults: cell_away.def moves {cells["nand2_0"]} {AWAY_DBU / scale:.0f} um from its group')

        removed, reach = groups_to_remove(components, masters, groups)
        layout = Layout(args.def_file)
        layout.remove_cells([name for lost in removed for name in groups[lost].values()])
        layout.write(out / 'group_removed.def')
        print(f'spares faults: group_removed.def lacks group(s) g{", g".join(removed)}, '
              f'leaving a cell {reach:.2f} um from its nearest group')

        design = Faulty(args.def_file)
        design.remove_pin(tie_net, cells['nand2_0'], 'A')
        design.write(out / 'input_open.def')
        print(f'spares faults: input_open.def leaves {cells["nand2_0"]}/A open')

        # Tie wires
        x, y = pin_centre(components, geometry, cells['tie'], 'L', scale)
        design = Faulty(args.def_file)
        design.add_wire(tie_net, f'M2 ( {x} {y} ) ( {x + OUTSIDE_DBU} * )')
        design.write(out / 'tie_wire_out.def')
        print(f'spares faults: tie_wire_out.def runs {tie_net} {OUTSIDE_DBU / scale:.0f} um east on M2')

        design = Faulty(args.def_file)
        design.add_wire(tie_net, f'M4 ( {x} {y} ) VIA45')
        design.write(out / 'tie_wire_high.def')
        print(f'spares faults: tie_wire_high.def takes {tie_net} up to M5')

        # Revision pairs
        pairs = {}
        for name in components:
            match = REVISION_CELL.match(name)
            if match:
                pairs[(int(match.group(2)), match.group(1))] = name
        # Bit 0 reads whichever cell of its pair drives a net with loads
        high, low = pairs[(0, 'hi')], pairs[(0, 'lo')]
        high_net, low_net = net_of.get((high, 'H')), net_of.get((low, 'L'))
        if high_net and len(nets[high_net]) > 1:
            read, read_pin, unused, unused_pin, read_net, idle_net = high, 'H', low, 'L', high_net, low_net
        elif low_net and len(nets[low_net]) > 1:
            read, read_pin, unused, unused_pin, read_net, idle_net = low, 'L', high, 'H', low_net, high_net
        else:
            raise LayoutError('no cell of revision pair 0 drives the read path')
        design = Faulty(args.def_file)
        design.remove_pin(read_net, read, read_pin)
        design.add_pin(read_net, unused, unused_pin)
        if idle_net:
            design.remove_pin(idle_net, unused, unused_pin)
            design.add_pin(idle_net, read, read_pin)
        design.write(out / 'revision_bit0.def')
        print(f'spares faults: revision_bit0.def reads bit 0 from {unused}')

        design = Faulty(args.def_file)
        design.move_cell(low, APART_DBU)
        design.write(out / 'pair_apart.def')
        print(f'spares faults: pair_apart.def moves {low} {APART_DBU / scale:.0f} um from {high}')

        # Wires at pins
        victim = next(net for net, pins in sorted(nets.items())
                      if net not in routed and len(pins) > 2 and not net.startswith('spare_')
                      and 'PIN' not in dict(pins) and re.search(r'\+\s+ROUTED\s', base.statement(net)))
        x, y = pin_centre(components, geometry, cells['xor2'], 'A', scale)
        design = Faulty(args.def_file)
        design.add_wire(victim, f'M2 ( {x - STUB_DBU} {y} ) ( {x + STUB_DBU} * )')
        design.write(out / 'wire_over_spare.def')
        print(f'spares faults: wire_over_spare.def puts an M2 wire of {victim} over {cells["xor2"]}/A')

        x, y = pin_centre(components, geometry, unused, unused_pin, scale)
        design = Faulty(args.def_file)
        design.add_wire(read_net, f'M2 ( {x - STUB_DBU} {y} ) ( {x + STUB_DBU} * )')
        design.write(out / 'wire_over_unused.def')
        print(f'spares faults: wire_over_unused.def puts an M2 wire of {read_net} over the unused '
              f'{unused}/{unused_pin}')

        # Cells and wires of the routed layout
        logic = next(name for name, cell in sorted(components.items())
                     if cell['master'].endswith('_ASAP7_75t_R') and not cell['master'].startswith(('DECAP', 'FILLER', 'TAP'))
                     and not name.startswith('spare_'))
        design = Faulty(args.def_file)
        design.move_cell(logic, SITE_DBU)
        design.write(out / 'cell_moved.def')
        print(f'spares faults: cell_moved.def moves {logic} by one site')

        other = components[logic]['master'].replace('_ASAP7_75t_R', '_ASAP7_75t_SL')
        if other not in masters:
            raise LayoutError(f'no LEF for {other}')
        design = Faulty(args.def_file)
        design.set_master(logic, other)
        design.write(out / 'cell_resized.def')
        print(f'spares faults: cell_resized.def makes {logic} a {other}')

        fill = next(name for name, cell in sorted(components.items()) if cell['master'].startswith('DECAP'))
        layout = Layout(args.def_file)
        layout.remove_cells([fill])
        layout.write(out / 'fill_lost.def')
        print(f'spares faults: fill_lost.def lacks {fill}')

        text = open(args.def_file).read()
        clock = re.search(r'^\s*-\s+(\S+)[^;]*\+ USE CLOCK[^;]*\+ ROUTED (M\d+) \( (-?\d+) (-?\d+)', text, re.M)
        if not clock:
            raise LayoutError('no routed clock net')
        net, layer, x, y = clock.group(1).replace('\\', ''), clock.group(2), int(clock.group(3)), int(clock.group(4))
        design = Faulty(args.def_file)
        design.add_wire(net, f'{layer} ( {x} {y} ) ( {x + STUB_DBU} * )')
        design.write(out / 'clock_rerouted.def')
        print(f'spares faults: clock_rerouted.def adds a stub to the clock net {net}')

        statement = base.statement(victim)
        layer, x, y = re.search(r'\+ ROUTED (M\d+) \( (-?\d+) (-?\d+)', statement).groups()
        design = Faulty(args.def_file)
        design.add_wire(victim, f'{layer} ( {x} {y} ) ( {int(x) + STUB_DBU} * )')
        design.write(out / 'net_rerouted.def')
        print(f'spares faults: net_rerouted.def adds a stub to {victim}, which the stage does not route')
    except (OSError, LayoutError, KeyError, StopIteration, AttributeError) as error:
        print(f'spares faults: FAIL: cannot make the faulty copies: {type(error).__name__}: {error}')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
