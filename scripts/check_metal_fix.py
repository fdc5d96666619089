#!/usr/bin/env python3
# ============================================================================
# check_metal_fix.py
# Spare-gate fix of a metal-only release against its start
# ============================================================================

import argparse
import gzip
import itertools
import json
import re
import sys
from collections import defaultdict

import numpy

from check_spares import (REACH_LIMIT_UM, SPARE_KINDS, TIE_NET, Checks, box, check_revision, group_distances,
                          group_tie_faults, listed, read_def, read_pin_directions, spare_groups, spare_reach)
from def_layer_changes import DefError, Wiring, read_def_vias, read_tech
from layout_cells import LayoutError, classify, read_masters

# Each fix is a tree of spare gates from the flop's D pin back to the old D
# net ('data') and the synchronized ring reset, active low ('reset')
FIXES = {
    2: {'flop': 'u_ring_node.weight[2]$_DFFE_PP_', 'reset_value': 0,
        'tree': ('inv', 'INVx2', [('nand', 'NAND2x1', ['data', 'reset'])]),
        'function': lambda data, reset: data and reset, 'text': 'old D AND not in reset'},
    4: {'flop': 'u_ring_node.weight[4]$_DFFE_PP_', 'reset_value': 1,
        'tree': ('nand', 'NAND2x1', ['reset', ('inv', 'INVx2', ['data'])]),
        'function': lambda data, reset: data or not reset, 'text': 'old D OR in reset'},
}
RECORD_CELLS = ('bit2_nand', 'bit2_inv', 'bit4_inv', 'bit4_nand')
FLOP_DATA_PIN = 'D'
RESET_PORT = 'ring_rst_n'
RESET_SYNC_FLOP = re.compile(r'^u_ring_reset_sync\.stage2\b')
SCAN_MODE_PORT = 'scan_mode'
UPPER_CUTS_FROM = 'V4'
SPARE_GROUP = re.compile(r'^spare_g(\d+)_')
REVISION_NET = re.compile(r'u_revision_revision_\d+_$')


class FixError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_record(path):
    record = json.load(open(path))
    for key in ('group', 'reset_net', 'cells', 'changed_nets', 'new_nets'):
        if key not in record:
            raise FixError(f'{path} has no "{key}"')
    missing = [key for key in RECORD_CELLS if key not in record['cells']]
    if missing:
        raise FixError(f'{path} names no cell for {", ".join(missing)}')
    match = re.fullmatch(r'g(\d+)', str(record['group']))
    if not match:
        raise FixError(f'{path} gives group "{record["group"]}"')
    record['group_number'] = match.group(1)
    return record


def read_functions(paths, masters):
    """Output functions of the given Liberty cells, by cell and pin, and the
    cells that hold state."""
    functions = defaultdict(dict)
    sequential = set()
    token = re.compile(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)|\bpin\s*\(\s*"?([^")\s]+)"?\s*\)'
                       r'|\b(ff|latch)\s*\(|(?<![\w_])function\s*:\s*"([^"]*)"')
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as stream:
            text = stream.read()
        cell = pin = None
        for match in token.finditer(text):
            if match.group(1):
                cell, pin = match.group(1), None
            elif match.group(2):
                pin = match.group(2)
            elif match.group(3) and cell in masters:
                sequential.add(cell)
            elif match.group(4) is not None and cell in masters and pin:
                functions[cell][pin] = match.group(4)
    return functions, sequential


def python_expression(function):
    text = function.replace('!', ' not ').replace('*', ' and ').replace('+', ' or ')
    if not re.fullmatch(r'[\w\s()]*', text):
        raise FixError(f'cannot read the Liberty function "{function}"')
    try:
        return compile(text.strip(), function, 'eval')
    except SyntaxError:
        raise FixError(f'cannot read the Liberty function "{function}"') from None


def port_directions(path):
    text = open(path).read()
    match = re.search(r'^PINS\s+\d+\s*;(.*?)^END PINS', text, re.M | re.S)
    if not match:
        raise LayoutError(f'{path} has no PINS section')
    return {name.replace('\\', ''): direction
            for name, direction in re.findall(r'^\s*-\s+(\S+)[^;]*?\+ DIRECTION (\w+)', match.group(1), re.M)}, text


def net_statement(text, net):
    """The DEF statement of one regular net."""
    body = re.search(r'^NETS\s+\d+\s*;(.*?)^END NETS', text, re.M | re.S)
    escaped = re.sub(r'([\[\]])', r'\\\1', net)
    match = re.search(r'^\s*-\s+(?:%s|%s)\s[^;]*;' % (re.escape(net), re.escape(escaped)),
                      body.group(1) if body else '', re.M)
    return match.group(0).strip().rstrip(';') if match else None


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Netlist:
    """Pins, drivers and loads of a layout's nets."""

    def __init__(self, components, nets, directions, ports, masters):
        self.components = components
        self.masters = masters
        self.nets = nets
        self.directions = directions
        self.ports = ports
        self.nets_of = defaultdict(list)
        for net, pins in nets.items():
            for pin in pins:
                self.nets_of[pin].append(net)

    def direction(self, cell, pin):
        if cell == 'PIN':
            return {'INPUT': 'OUTPUT', 'OUTPUT': 'INPUT'}.get(self.ports.get(pin))
        return self.directions.get(self.components.get(cell, {}).get('master'), {}).get(pin)

    def net_of(self, cell, pin):
        nets = self.nets_of.get((cell, pin), [])
        return nets[0] if len(nets) == 1 else None

    def drivers(self, net):
        return [(cell, pin) for cell, pin in self.nets.get(net, []) if self.direction(cell, pin) == 'OUTPUT']

    def loads(self, net):
        return [(cell, pin) for cell, pin in self.nets.get(net, []) if self.direction(cell, pin) != 'OUTPUT']

    def inputs(self, cell):
        pins = self.directions.get(self.components[cell]['master'], {})
        return sorted(pin for pin, direction in pins.items() if direction == 'INPUT')

    def outputs(self, cell):
        pins = self.directions.get(self.components[cell]['master'], {})
        return sorted(pin for pin, direction in pins.items() if direction == 'OUTPUT')


def pin_name(pin):
    return '/'.join(pin)


class Evaluator:
    """Values of nets from the Liberty functions of their drivers."""

    def __init__(self, netlist, functions, sequential):
        self.netlist = netlist
        self.functions = functions
        self.sequential = sequential
        self.compiled = {}

    def value(self, net, sources, depth=0):
        if net in sources:
            return sources[net]
        drivers = self.netlist.drivers(net)
        if len(drivers) != 1:
            raise FixError(f'{net} has {len(drivers)} drivers')
        cell, pin = drivers[0]
        if depth > 24:
            raise FixError(f'no source within 24 cells of {net}')
        master = self.netlist.components.get(cell, {}).get('master')
        if cell == 'PIN' or master in self.sequential:
            state = sources.get(('state', cell))
            if state is None:
                raise FixError(f'{net} depends on {pin_name(drivers[0])}, which is no source of the check')
            return state if pin.startswith('Q') and not pin.startswith('QN') else not state
        function = self.functions.get(master, {}).get(pin)
        if function is None:
            raise FixError(f'no Liberty function for {master} pin {pin}')
        key = (master, pin)
        if key not in self.compiled:
            self.compiled[key] = python_expression(function)
        values = {}
        for name in re.findall(r'[A-Za-z_]\w*', function):
            if name not in ('not', 'and', 'or'):
                input_net = self.netlist.net_of(cell, name)
                if input_net is None:
                    raise FixError(f'{cell}/{name} is on no net or on several')
                values[name] = self.value(input_net, sources, depth + 1)
        return bool(eval(self.compiled[key], {}, values))


# ----------------------------------------------------------------------------
# Fix gates
# ----------------------------------------------------------------------------

def match_tree(netlist, net, tree, load, known, found, problems, bit):
    """Follow the fix from a net towards its sources, filling found with the
    gates by role and problems with every departure."""
    if tree in ('data', 'reset'):
        if net != known[tree]:
            problems.append(f'bit {bit}: {pin_name(load)} on {net}, expected the {tree} net {known[tree]}')
        return
    role, kind, inputs = tree
    drivers = netlist.drivers(net)
    if len(drivers) != 1:
        problems.append(f'bit {bit}: {net} has {len(drivers)} drivers')
        return
    cell, pin = drivers[0]
    master = netlist.components.get(cell, {}).get('master', '')
    if not cell.startswith('spare_') or not master.startswith(kind + '_'):
        problems.append(f'bit {bit}: {net} is driven by {pin_name(drivers[0])} ({master or "a port"}), '
                        f'expected a spare {kind}')
        return
    found[f'bit{bit}_{role}'] = cell
    if set(netlist.nets[net]) != {drivers[0], load}:
        problems.append(f'bit {bit}: {net} joins {listed(pin_name(item) for item in netlist.nets[net])}, '
                        f'expected {pin_name(drivers[0])} and {pin_name(load)} alone')
    pins = netlist.inputs(cell)
    if len(pins) != len(inputs):
        problems.append(f'bit {bit}: {cell} has inputs {" ".join(pins)}')
        return
    nets = [netlist.net_of(cell, item) for item in pins]

    # Inputs of a NAND2 are interchangeable, so take the order that fits
    def departures(order):
        count = 0
        for input_net, branch in zip(nets, order):
            wanted = known.get(branch) if isinstance(branch, str) else None
            if wanted is not None and input_net != wanted:
                count += 1
            if not isinstance(branch, str) and (input_net is None or input_net in known.values()):
                count += 1
        return count

    order = min(itertools.permutations(inputs), key=departures)
    for pin_used, input_net, branch in zip(pins, nets, order):
        if input_net is None:
            problems.append(f'bit {bit}: {cell}/{pin_used} is on no net or on several')
            continue
        match_tree(netlist, input_net, branch, (cell, pin_used), known, found, problems, bit)


def check_fix_gates(checks, before, after, record, evaluator):
    """The gates of both bits, from one spare group, with their function."""
    problems = []
    found = {}
    fix_nets = set()
    for bit, fix in FIXES.items():
        flop = fix['flop']
        if flop not in after.components:
            problems.append(f'no cell {flop}')
            continue
        old_net = before.net_of(flop, FLOP_DATA_PIN)
        new_nets = after.nets_of.get((flop, FLOP_DATA_PIN), [])
        fix_nets |= {old_net, record['reset_net'], *new_nets} - {None}
        if old_net is None or len(new_nets) != 1:
            problems.append(f'bit {bit}: {flop}/{FLOP_DATA_PIN} on {len(new_nets)} nets, {old_net} before')
            continue
        new_net = new_nets[0]
        known = {'data': old_net, 'reset': record['reset_net']}
        if new_net == old_net:
            problems.append(f'bit {bit}: {flop}/{FLOP_DATA_PIN} is still on its old net {old_net}')
            continue
        old_drivers = before.drivers(old_net)
        if after.drivers(old_net) != old_drivers:
            problems.append(f'bit {bit}: the old D net {old_net} is driven by '
                            f'{listed(pin_name(item) for item in after.drivers(old_net)) or "nothing"}, '
                            f'{listed(pin_name(item) for item in old_drivers)} before')
        own = []
        match_tree(after, new_net, fix['tree'], (flop, FLOP_DATA_PIN), known, found, own, bit)
        problems += own
        for role in ('nand', 'inv'):
            cell = found.get(f'bit{bit}_{role}')
            if cell:
                fix_nets |= {net for pin in after.outputs(cell) for net in after.nets_of.get((cell, pin), [])}
        if own:
            continue
        lost = set(before.nets[old_net]) - set(after.nets[old_net])
        gained = set(after.nets[old_net]) - set(before.nets[old_net])
        if lost != {(flop, FLOP_DATA_PIN)} or len(gained) != 1 or next(iter(gained))[0] not in found.values():
            problems.append(f'bit {bit}: the old D net {old_net} lost '
                            f'{listed(pin_name(pin) for pin in lost) or "nothing"} and gained '
                            f'{listed(pin_name(pin) for pin in gained) or "nothing"}')

        # Truth table of the new D against the old D and the reset
        wrong = []
        values = {}
        try:
            for data, reset in itertools.product((False, True), repeat=2):
                values[(data, reset)] = evaluator.value(new_net, {old_net: data, record['reset_net']: reset})
                if values[(data, reset)] != fix['function'](data, reset):
                    wrong.append(f'D={int(data)} reset_n={int(reset)} gives {int(values[(data, reset)])}')
        except FixError as error:
            problems.append(f'bit {bit}: cannot evaluate the new D: {error}')
            continue
        if wrong:
            problems.append(f'bit {bit}: the new D is not {fix["text"]} ({"; ".join(wrong)})')
        in_reset = values[(True, False)] if values[(True, False)] == values[(False, False)] else None
        chain = ' <- '.join(found[f'bit{bit}_{role}'] for role in
                            (('inv', 'nand') if fix['tree'][0] == 'inv' else ('nand', 'inv')))
        print(f'  bit {bit}: {flop}/{FLOP_DATA_PIN} on {new_net} <- {chain}, old D {old_net} '
              f'({listed(pin_name(item) for item in old_drivers)}), reset {record["reset_net"]}: '
              f'{fix["text"]}, {"D" if in_reset is None else int(in_reset)} in reset')
        if in_reset is None or int(in_reset) != fix['reset_value']:
            problems.append(f'bit {bit}: takes {"D" if in_reset is None else int(in_reset)} in reset, '
                            f'expected {fix["reset_value"]}')

    # One group, the nearest to the registers, as recorded
    groups = {SPARE_GROUP.match(cell).group(1) for cell in found.values() if SPARE_GROUP.match(cell)}
    if len(found) == len(RECORD_CELLS) and len(set(found.values())) != len(RECORD_CELLS):
        problems.append(f'a spare serves twice: {listed(f"{role} {cell}" for role, cell in found.items())}')
    if len(groups) > 1:
        problems.append(f'gates from groups g{", g".join(sorted(groups))}')
    if groups and groups != {record['group_number']}:
        problems.append(f'gates from g{listed(groups)}, the record gives {record["group"]}')
    differing = [f'{role}: record {record["cells"][role]}, layout {found[role]}'
                 for role in RECORD_CELLS if role in found and found[role] != record['cells'][role]]
    if differing:
        problems.append('record cells differ: ' + '; '.join(differing))
    nearest, distances = nearest_group(before)
    if nearest is not None:
        print(f'  nearest whole group of the start to both registers: g{nearest} at {distances[nearest]:.2f} um, '
              f'next g{sorted(distances, key=distances.get)[1]} at {sorted(distances.values())[1]:.2f} um; '
              f'the record gives {record["group"]} at {record.get("group_distance_um")} um')
        if groups == {record['group_number']} and nearest != record['group_number']:
            problems.append(f'{record["group"]} used, but g{nearest} is nearer to the weight registers '
                            f'({distances[nearest]:.2f} um against {distances[record["group_number"]]:.2f} um)')
    checks.expect('fix gates', len(found) == len(RECORD_CELLS) and not problems,
                  f'bits {" and ".join(str(bit) for bit in FIXES)} through {listed(found.values())} of '
                  f'{record["group"]}, each old D net on its gate alone' if not problems and len(found) == 4
                  else f'{len(problems)} faults: ' + '; '.join(problems[:5]))
    return found, fix_nets


def nearest_group(before):
    """The whole group of the start nearest to the fixed registers, by the
    farthest corner of its farthest cell from either register's centre."""
    groups, _ = spare_groups(before.components)
    whole = {group: kinds for group, kinds in groups.items() if set(kinds) == set(SPARE_KINDS)}
    masters = before.masters
    centres = []
    for fix in FIXES.values():
        x0, y0, x1, y1 = box(before.components[fix['flop']], masters)
        centres.append(((x0 + x1) / 2, (y0 + y1) / 2))
    labels = sorted(whole)
    if len(labels) < 2:
        return None, {}
    boxes = {group: [box(before.components[name], masters) for name in whole[group].values()] for group in labels}
    reach = group_distances(numpy.array(centres), boxes).max(axis=0)
    distances = dict(zip(labels, reach))
    return min(distances, key=distances.get), distances


def check_drivers(checks, after, changed):
    """Every changed net with one driver, and no pin on two nets."""
    problems = []
    for net in sorted(changed):
        if net not in after.nets:
            continue
        shared = [(pin, after.nets_of[pin]) for pin in after.nets[net] if len(after.nets_of[pin]) > 1]
        for pin, nets in shared:
            joined = sorted({driver for other in nets for driver in after.drivers(other)})
            problems.append(f'{pin_name(pin)} is on {" and ".join(sorted(nets))}, so '
                            f'{listed(pin_name(item) for item in joined)} drive it')
        drivers = after.drivers(net)
        if len(drivers) != 1 and after.nets[net]:
            problems.append(f'{net} has {len(drivers)} drivers'
                            + (f': {listed(pin_name(item) for item in drivers)}' if drivers else ''))
    problems = list(dict.fromkeys(problems))
    checks.expect('fix drivers', not problems,
                  f'{len(changed)} changed nets, each with one driver, no pin on two nets' if not problems
                  else f'{len(problems)} faults: ' + '; '.join(problems[:4]))


# ----------------------------------------------------------------------------
# Spares, reset net and changed nets
# ----------------------------------------------------------------------------

def spare_pins(netlist, cell):
    pins = netlist.directions.get(netlist.components[cell]['master'], {})
    return {pin: tuple(sorted(netlist.nets_of.get((cell, pin), [])))
            for pin, direction in pins.items() if direction in ('INPUT', 'OUTPUT')}


def check_spares_used(checks, before, after, found, fix_nets, record):
    cells = set(found.values()) if len(found) == len(RECORD_CELLS) else set(record['cells'].values())
    fix_nets = fix_nets | {net for cell in cells if cell in after.components
                           for pin in after.outputs(cell) for net in after.nets_of.get((cell, pin), [])}
    spares = sorted(name for name in after.components if name.startswith('spare_'))
    changed = sorted(name for name in spares
                     if name not in before.components or spare_pins(before, name) != spare_pins(after, name))
    problems = []
    if set(changed) != cells:
        unexpected = sorted(set(changed) - cells)
        untouched = sorted(cells - set(changed))
        problems.append('changed spares differ from the fix'
                        + (f', also {listed(unexpected)}' if unexpected else '')
                        + (f', unchanged {listed(untouched)}' if untouched else ''))
    for cell in sorted(cells & set(after.components)):
        group = SPARE_GROUP.match(cell)
        tie_net = TIE_NET.format(group=group.group(1)) if group else None
        for pin, nets in spare_pins(after, cell).items():
            direction = after.direction(cell, pin)
            if direction == 'INPUT':
                if not nets:
                    problems.append(f'{cell}/{pin} open')
                elif len(nets) > 1 or (nets[0] != tie_net and nets[0] not in fix_nets):
                    problems.append(f'{cell}/{pin} on {" and ".join(nets)}, neither a fix net nor {tie_net}')
            elif not nets:
                problems.append(f'{cell}/{pin} drives no net')
            elif not after.loads(nets[0]) or set(after.loads(nets[0])) <= {(cell, pin)}:
                problems.append(f'{cell}/{pin} drives {nets[0]}, which has no load')
    for group in sorted({SPARE_GROUP.match(cell).group(1) for cell in cells if SPARE_GROUP.match(cell)}):
        tie_net = TIE_NET.format(group=group)
        lost = set(before.nets.get(tie_net, [])) - set(after.nets.get(tie_net, []))
        gained = set(after.nets.get(tie_net, [])) - set(before.nets.get(tie_net, []))
        wrong = sorted(pin_name(pin) for pin in lost if pin[0] not in cells)
        used = sorted(pin_name(pin) for pin in lost if pin[0] in cells)
        print(f'  {tie_net}: {len(lost)} pins left it' + (f' ({listed(used, 6)})' if used else '')
              + f', {len(gained)} joined')
        if wrong or gained:
            problems.append(f'{tie_net} lost {listed(wrong) or "no other pin"} and gained '
                            f'{listed(pin_name(pin) for pin in gained) or "nothing"}')
    checks.expect('spares used', not problems,
                  f'{len(cells)} spares changed, exactly the fix gates, every input on a fix net or its tie net, '
                  f'every output loaded, the other {len(spares) - len(cells)} spares as in the start'
                  if not problems else f'{len(problems)} faults: ' + '; '.join(problems[:5]))


def check_whole_groups(checks, after, record):
    groups, _ = spare_groups(after.components)
    net_of = {pin: nets[0] for pin, nets in after.nets_of.items()}
    whole = {}
    used = []
    for group, kinds in sorted(groups.items()):
        faults, _ = group_tie_faults(group, kinds, after.components, after.nets, net_of, after.directions)
        if set(kinds) == set(SPARE_KINDS) and not faults:
            whole[group] = kinds
        else:
            used.append(f'g{group}')
    expected = [record['group']]
    checks.expect('whole groups', used == expected,
                  f'{len(whole)} of {len(groups)} groups keep only their tie connections, {", ".join(used) or "none"} '
                  f'used' + ('' if used == expected else f', expected {record["group"]} alone'))
    return whole


def check_reset_net(checks, before, after, found, record, evaluator, start_text, tech):
    net = record['reset_net']
    problems = []
    port_net = before.net_of('PIN', RESET_PORT)
    nands = [found.get(role, record['cells'][role]) for role in ('bit2_nand', 'bit4_nand')]
    if net not in before.nets:
        checks.expect('reset net', False, f'{net} is no net of the start layout')
        return
    if net == port_net or ('PIN', RESET_PORT) in before.nets[net]:
        problems.append(f'{net} is the {RESET_PORT} port net')
    if before.drivers(net) != after.drivers(net) or len(before.drivers(net)) != 1:
        problems.append(f'{net} driven by {listed(pin_name(item) for item in after.drivers(net)) or "nothing"}, '
                        f'by {listed(pin_name(item) for item in before.drivers(net)) or "nothing"} before')
    lost = set(before.nets[net]) - set(after.nets.get(net, []))
    gained = set(after.nets.get(net, [])) - set(before.nets[net])
    if lost:
        problems.append(f'{net} lost {listed(pin_name(pin) for pin in lost)}')
    if len(gained) != 2 or {cell for cell, _ in gained} != set(nands) or len(nands) != 2:
        problems.append(f'{net} gained {listed(pin_name(pin) for pin in gained) or "nothing"}, '
                        f'expected one input of each fix NAND2')

    # The net must be the synchronizer's output, scan bypass included
    flops = [name for name in before.components if RESET_SYNC_FLOP.match(name)]
    if len(flops) != 1:
        problems.append(f'{len(flops)} cells match {RESET_SYNC_FLOP.pattern}')
    else:
        wrong = []
        for scan_mode, port, state in itertools.product((False, True), repeat=3):
            sources = {before.net_of('PIN', SCAN_MODE_PORT): scan_mode, port_net: port, ('state', flops[0]): state}
            try:
                value = evaluator.value(net, sources)
            except FixError as error:
                wrong = [str(error)]
                break
            if value != (port if scan_mode else state):
                wrong.append(f'scan_mode={int(scan_mode)} {RESET_PORT}={int(port)} stage2={int(state)} '
                             f'gives {int(value)}')
        if wrong:
            problems.append(f'{net} is not the synchronized ring reset: {"; ".join(wrong[:3])}')

    # A leaf of the tree on M1 to M4, so that its wires from V4 up survive
    statement = net_statement(start_text, net)
    layers = set()
    if statement is None:
        problems.append(f'no wiring of {net} in the start layout')
    else:
        vias = dict(tech[2])
        vias.update(read_def_vias(start_text, 'start layout'))
        wiring = Wiring(statement, False, 'start layout', tech[1], vias)
        layers = {layer for _, layer, _ in wiring.items}
        upper = sorted(layer for layer in layers if tech[0].index(layer) >= tech[0].index(UPPER_CUTS_FROM))
        if upper:
            problems.append(f'{net} has wiring on {", ".join(upper)} in the start layout')
    print(f'  {net}: driven by {listed(pin_name(item) for item in after.drivers(net))}, {len(before.nets[net])} pins '
          f'in the start, {len(after.nets.get(net, []))} now, wiring on {", ".join(sorted(layers, key=tech[0].index))}')
    checks.expect('reset net', not problems,
                  f'{net}, the synchronized ring reset (active low) on M1 to M4, gains exactly '
                  f'{" and ".join(sorted(pin_name(pin) for pin in gained))} and loses nothing'
                  if not problems else f'{len(problems)} faults: ' + '; '.join(problems[:4]))


def check_changed_nets(checks, before, after, record):
    names = set(before.nets) | set(after.nets)
    changed = {net for net in names if set(before.nets.get(net, ())) != set(after.nets.get(net, ()))}
    new = set(after.nets) - set(before.nets)
    gone = set(before.nets) - set(after.nets)
    listed_nets = set(record['changed_nets'])
    problems = []
    if changed != listed_nets:
        problems.append(f'changed but not recorded: {listed(changed - listed_nets) or "none"}; '
                        f'recorded but unchanged: {listed(listed_nets - changed) or "none"}')
    if new != set(record['new_nets']):
        problems.append(f'new nets {listed(new) or "none"}, the record gives {listed(record["new_nets"]) or "none"}')
    if gone:
        problems.append(f'nets removed: {listed(gone)}')
    for net in sorted(changed):
        lost = set(before.nets.get(net, ())) - set(after.nets.get(net, ()))
        gained = set(after.nets.get(net, ())) - set(before.nets.get(net, ()))
        shown = [f'+{pin_name(pin)}' for pin in sorted(gained)][:3] + [f'-{pin_name(pin)}' for pin in sorted(lost)][:3]
        print(f'  {net:44s} {"new" if net in new else "":3s} +{len(gained)} -{len(lost)}  ' + ' '.join(shown)
              + (' ...' if len(gained) > 3 or len(lost) > 3 else ''))
    checks.expect('changed nets', not problems,
                  f'{len(changed)} nets with other pins, {len(new)} of them new, as recorded' if not problems
                  else f'{len(problems)} faults: ' + '; '.join(problems))
    return changed


def check_placement(checks, before, after):
    added = sorted(set(after.components) - set(before.components))
    removed = sorted(set(before.components) - set(after.components))
    kept = set(before.components) & set(after.components)
    resized = sorted(name for name in kept if before.components[name]['master'] != after.components[name]['master'])
    moved = sorted(name for name in kept
                   if (before.components[name]['x'], before.components[name]['y'])
                   != (after.components[name]['x'], after.components[name]['y']))
    turned = sorted(name for name in kept if before.components[name]['orient'] != after.components[name]['orient'])
    faults = [f'{len(names)} {label} ({listed(names, 3)})'
              for label, names in (('added', added), ('removed', removed), ('resized', resized),
                                   ('moved', moved), ('turned', turned)) if names]
    checks.expect('placement', not faults,
                  f'{len(after.components)} components, fill and decaps included, none added, removed, resized, '
                  f'moved or turned' if not faults else '; '.join(faults))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def load(path, masters, directions):
    components, nets = read_def(path)
    ports, text = port_directions(path)
    return Netlist(components, nets, directions, ports, masters), text


def main():
    parser = argparse.ArgumentParser(description='Metal-only spare fix of a layout against its start')
    parser.add_argument('def_file')
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--liberty', action='append', required=True, help='Liberty files with the cell functions')
    parser.add_argument('--start', required=True, help='final DEF of the release the fix starts from')
    parser.add_argument('--revision', required=True, type=lambda text: int(text, 0),
                        help='value the revision ties must read, such as 0x13')
    parser.add_argument('--record', required=True, help='connect.json of the connection stage')
    args = parser.parse_args()

    checks = Checks()
    try:
        record = read_record(args.record)
        masters = read_masters(args.lef)
        directions = read_pin_directions(args.lef)
        layers, kinds, vias = read_tech(args.lef)
        before, start_text = load(args.start, masters, directions)
        after, _ = load(args.def_file, masters, directions)
        functions, sequential = read_functions(args.liberty, {cell['master'] for cell in after.components.values()})
        evaluator = Evaluator(after, functions, sequential)
        kinds_after = {name: kind for name, _, _, kind in classify(
            [(name, cell['master']) for name, cell in after.components.items()], masters)}
        print(f'metal fix: {args.def_file} against {args.start}, record {args.record}')

        found, fix_nets = check_fix_gates(checks, before, after, record, evaluator)
        changed = check_changed_nets(checks, before, after, record)
        check_drivers(checks, after, changed)
        check_spares_used(checks, before, after, found, fix_nets, record)
        check_reset_net(checks, before, after, found, record, Evaluator(before, functions, sequential),
                        start_text, (layers, kinds, vias))
        check_placement(checks, before, after)

        # Cells that read the revision in the start stand for the reply logic
        readers = {cell for net, pins in before.nets.items() if REVISION_NET.search(net) for cell, _ in pins}
        start = {name: cell for name, cell in before.components.items() if name not in readers}
        check_revision(checks, after.components, after.nets, directions, masters, start, args.revision)

        whole = check_whole_groups(checks, after, record)
        logic, reach, fault = spare_reach(after.components, masters, kinds_after, whole)
        if fault:
            checks.expect('spare reach', False, fault)
        else:
            print(f'FIGURE spare reach: {len(logic)} logic cells within {reach.max():.2f} um of the farthest cell of '
                  f'their nearest whole group, mean {reach.mean():.2f} um, {int((reach > REACH_LIMIT_UM).sum())} '
                  f'beyond {REACH_LIMIT_UM:.0f} um')
    except (OSError, LayoutError, DefError, FixError, KeyError, ValueError, IndexError, json.JSONDecodeError) as error:
        checks.expect('inputs', False, f'cannot run: {type(error).__name__}: {error}')

    print(f'metal fix: {len(checks.passed)} passed, {len(checks.failed)} failed'
          + (f' ({", ".join(checks.failed)})' if checks.failed else ''))
    return 1 if checks.failed or not checks.passed else 0


if __name__ == '__main__':
    sys.exit(main())
