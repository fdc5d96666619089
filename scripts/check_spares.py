#!/usr/bin/env python3
# ============================================================================
# check_spares.py
# Spare groups, revision ties and ECO size of a layout
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

import numpy

from layout_cells import LayoutError, classify, read_masters

SPARE_KINDS = {
    'nand2_0': 'NAND2x1', 'nand2_1': 'NAND2x1', 'nor2_0': 'NOR2x1', 'nor2_1': 'NOR2x1',
    'aoi22': 'AOI22x1', 'oai22': 'OAI22x1', 'xor2': 'XOR2x1', 'inv_0': 'INVx2', 'inv_1': 'INVx2',
    'buf': 'BUFx4', 'flop': 'SDFHx1', 'tie': 'TIELOx1',
}
SPARE_FLAVOUR = '_ASAP7_75t_L'
SPARE_NAME = re.compile(r'^spare_g(\d+)_(\w+)$')
TIE_NET = 'spare_g{group}_tie_lo'
TIE_PIN = 'L'

REVISION_CELL = re.compile(r'^u_ring_node\.u_revision\.u_tie_(hi|lo)_(\d+)$')
REVISION_TIES = {'hi': ('TIEHIx1_ASAP7_75t_L', 'H'), 'lo': ('TIELOx1_ASAP7_75t_L', 'L')}
REVISION_BITS = 8
REPLY_LOGIC = re.compile(r'^u_ring_node\.')

REACH_LIMIT_UM = 30.0
REACH_BINS_UM = (10.0, 15.0, 20.0, 25.0, 30.0)
PAIR_GAP_UM = 0.27
CHANGE_LIMIT_PCT = 1.0


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def plain(name):
    return name.replace('\\', '')


def section(text, name):
    match = re.search(r'^%s\s+(\d+)\s*;(.*?)^END %s' % (name, name), text, re.M | re.S)
    if not match:
        raise LayoutError(f'no {name} section')
    return int(match.group(1)), match.group(2)


def read_def(path, with_nets=True):
    """Components with their placement and, if asked, the nets' pins."""
    text = open(path).read()
    units = re.search(r'^UNITS DISTANCE MICRONS (\d+)', text, re.M)
    if not units:
        raise LayoutError(f'{path} gives no UNITS')
    scale = float(units.group(1))

    declared, body = section(text, 'COMPONENTS')
    components = {}
    for match in re.finditer(r'^\s*-\s+(\S+)\s+(\S+)([^;]*);', body, re.M):
        name, master, rest = match.groups()
        place = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', rest)
        components[plain(name)] = {
            'master': master,
            'x': int(place.group(1)) / scale if place else None,
            'y': int(place.group(2)) / scale if place else None,
            'orient': place.group(3) if place else None,
        }
    if len(components) != declared:
        raise LayoutError(f'{path} declares {declared} components and lists {len(components)}')

    nets = {}
    if with_nets:
        declared, body = section(text, 'NETS')
        for match in re.finditer(r'^\s*-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)', body, re.M):
            pins = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', match.group(2))
            nets[plain(match.group(1))] = [(plain(cell), pin) for cell, pin in pins]
        if len(nets) != declared:
            raise LayoutError(f'{path} declares {declared} nets and lists {len(nets)}')
    return components, nets


def read_pin_directions(lef_paths):
    """Direction of every pin of every LEF macro."""
    directions = defaultdict(dict)
    for path in lef_paths:
        macro = pin = None
        for line in open(path):
            words = line.replace(';', ' ').split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = words[1]
            elif macro and words[0] == 'PIN':
                pin = words[1]
            elif macro and pin and words[0] == 'DIRECTION':
                directions[macro][pin] = words[1]
            elif words[0] == 'END' and len(words) > 1 and words[1] in (pin, macro):
                if words[1] == pin:
                    pin = None
                else:
                    macro = None
    return directions


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

class Checks:
    def __init__(self):
        self.passed = []
        self.failed = []

    def expect(self, name, ok, detail):
        print('%s %s: %s' % ('PASS' if ok else 'FAIL', name, detail))
        (self.passed if ok else self.failed).append(name)


def box(cell, masters):
    size = masters[cell['master']]
    width, height = size['width'], size['height']
    if cell['orient'] in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    return cell['x'], cell['y'], cell['x'] + width, cell['y'] + height


def listed(items, limit=4):
    items = sorted(items)
    text = ', '.join(str(item) for item in items[:limit])
    return text + (', ...' if len(items) > limit else '')


def group_distances(centres, groups):
    """For every centre and group, the Manhattan distance to the farthest
    corner of the group's farthest cell."""
    boxes = numpy.array(list(groups.values()))
    result = numpy.empty((len(centres), len(groups)))
    for start in range(0, len(centres), 2048):
        x = centres[start:start + 2048, 0, None, None]
        y = centres[start:start + 2048, 1, None, None]
        reach_x = numpy.maximum(abs(x - boxes[None, :, :, 0]), abs(x - boxes[None, :, :, 2]))
        reach_y = numpy.maximum(abs(y - boxes[None, :, :, 1]), abs(y - boxes[None, :, :, 3]))
        result[start:start + 2048] = (reach_x + reach_y).max(axis=2)
    return result


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def spare_groups(components):
    """Spare cells by group and kind, and names that fit no group."""
    groups = defaultdict(dict)
    unknown = []
    for name in components:
        if not name.startswith('spare_'):
            continue
        match = SPARE_NAME.match(name)
        if not match or match.group(2) not in SPARE_KINDS:
            unknown.append(name)
            continue
        groups[match.group(1)][match.group(2)] = name
    return groups, unknown


def check_groups(checks, components, groups, unknown, masters=None, span=None):
    whole = {}
    broken = []
    for group, kinds in sorted(groups.items()):
        faults = ['no ' + kind for kind in SPARE_KINDS if kind not in kinds]
        for kind, name in kinds.items():
            cell = components[name]
            if cell['master'] != SPARE_KINDS[kind] + SPARE_FLAVOUR:
                faults.append(f'{kind} is a {cell["master"]}')
            if cell['x'] is None:
                faults.append(f'{kind} not placed')
        if span is not None and not faults:
            boxes = [box(components[name], masters) for name in kinds.values()]
            width = max(b[2] for b in boxes) - min(b[0] for b in boxes)
            height = max(b[3] for b in boxes) - min(b[1] for b in boxes)
            if width > span + 1e-6 or height > span + 1e-6:
                faults.append(f'cells spread over {width:.2f} x {height:.2f} um, more than {span:.1f} um')
        if faults:
            broken.append(f'g{group}: ' + ', '.join(faults))
        else:
            whole[group] = kinds

    masters = Counter(components[name]['master'] for kinds in groups.values() for name in kinds.values())
    for master, count in sorted(masters.items()):
        print(f'  {master:24s} {count:5d}')
    numbers = sorted(int(group) for group in groups)
    gaps = sorted(set(range(numbers[-1] + 1)) - set(numbers)) if numbers else []
    print(f'  {sum(masters.values())} spare cells in {len(groups)} groups'
          + (f', numbers {listed(gaps)} unused' if gaps else ''))
    problems = broken + [f'{name} fits no group' for name in sorted(unknown)]
    checks.expect('spare groups', bool(groups) and not problems,
                  f'{len(whole)} whole groups of {len(SPARE_KINDS)} cells'
                  + (f', each within {span:.1f} um' if span is not None else '') if not problems
                  else f'{len(problems)} faults: ' + '; '.join(problems[:6]))
    return whole


def spare_reach(components, masters, kinds, whole):
    """Distance of every logic cell to the farthest corner of its nearest
    whole group, with the spread printed, or the reason there is none."""
    logic = [name for name in components if kinds[name] == 'logic' and not name.startswith('spare_')]
    unplaced = [name for name in logic if components[name]['x'] is None]
    if not whole or not logic or unplaced:
        return logic, None, f'{len(whole)} whole groups, {len(logic)} logic cells, {len(unplaced)} not placed'
    centres = []
    for name in logic:
        x0, y0, x1, y1 = box(components[name], masters)
        centres.append(((x0 + x1) / 2, (y0 + y1) / 2))
    centres = numpy.array(centres)
    labels = sorted(whole)
    groups = {group: [box(components[name], masters) for name in whole[group].values()] for group in labels}
    distances = group_distances(centres, groups)
    nearest = distances.argmin(axis=1)
    reach = distances[numpy.arange(len(logic)), nearest]

    edges = (0.0,) + REACH_BINS_UM + (numpy.inf,)
    counts, _ = numpy.histogram(reach, bins=edges)
    for lower, upper, count in zip(edges, edges[1:], counts):
        label = f'{lower:4.0f} to {upper:2.0f} um' if upper < numpy.inf else f'{lower:4.0f} um and more'
        print(f'  {label:16s} {count:6d} cells {100.0 * count / len(logic):6.2f}%')
    served = Counter(labels[index] for index in nearest)
    print(f'  each group is the nearest of {min(served.get(g, 0) for g in labels)} to '
          f'{max(served.values())} cells, mean {len(logic) / len(labels):.0f}')
    print('  farthest cells:')
    for index in numpy.argsort(-reach, kind='stable')[:8]:
        name = logic[index]
        print(f'    {reach[index]:6.2f} um  g{labels[nearest[index]]}  ({centres[index][0]:.2f}, '
              f'{centres[index][1]:.2f})  {name} {components[name]["master"]}')
    return logic, reach, None


def check_reach(checks, components, masters, kinds, whole):
    logic, reach, fault = spare_reach(components, masters, kinds, whole)
    if fault:
        checks.expect('spare reach', False, fault)
        return
    over = int((reach > REACH_LIMIT_UM).sum())
    checks.expect('spare reach', over == 0,
                  f'{len(logic)} logic cells within {reach.max():.2f} um of a whole group\'s farthest corner, '
                  f'mean {reach.mean():.2f} um, {over} beyond {REACH_LIMIT_UM:.0f} um')


def group_tie_faults(group, kinds, components, nets, net_of, directions):
    """Faults of one group's tie wiring, with the count of its inputs."""
    tie_net = TIE_NET.format(group=group)
    problems = []
    inputs = 0
    expected = set()
    for kind, name in kinds.items():
        pins = directions.get(components[name]['master'], {})
        for pin, direction in pins.items():
            connected = net_of.get((name, pin))
            if direction == 'INPUT':
                inputs += 1
                expected.add((name, pin))
                if connected is None:
                    problems.append(f'{name}/{pin} open')
                elif connected != tie_net:
                    problems.append(f'{name}/{pin} on {connected}')
            elif direction == 'OUTPUT' and kind == 'tie':
                expected.add((name, pin))
                if connected != tie_net or pin != TIE_PIN:
                    problems.append(f'{name}/{pin} on {connected or "no net"}')
            elif direction == 'OUTPUT' and connected is not None:
                problems.append(f'{name}/{pin} drives {connected}')
    if tie_net not in nets:
        problems.append(f'no net {tie_net}')
    else:
        others = [f'{cell}/{pin}' for cell, pin in nets[tie_net] if (cell, pin) not in expected]
        if others:
            problems.append(f'{tie_net} also reaches {listed(others, 3)}')
    return problems, inputs


def check_tie_nets(checks, components, nets, directions, groups):
    net_of = {}
    for net, pins in nets.items():
        for cell, pin in pins:
            net_of[(cell, pin)] = net
    problems = []
    inputs = 0
    for group, kinds in sorted(groups.items()):
        faults, count = group_tie_faults(group, kinds, components, nets, net_of, directions)
        problems += faults
        inputs += count
    checks.expect('spare ties', bool(groups) and not problems,
                  f'{inputs} spare inputs on the tie net of their group, each net driven by the group\'s '
                  f'own tie cell alone, no spare output connected' if not problems
                  else f'{len(problems)} faults: ' + '; '.join(problems[:6]))


def check_revision(checks, components, nets, directions, masters, start, value, start_nets=None):
    pairs = defaultdict(dict)
    for name in components:
        match = REVISION_CELL.match(name)
        if match:
            pairs[int(match.group(2))][match.group(1)] = name
    drivers = defaultdict(list)
    for net, pins in nets.items():
        for cell, pin in pins:
            drivers[(cell, pin)].append(net)

    problems = []
    read_nets = {}
    for bit in range(REVISION_BITS):
        pair = pairs.get(bit, {})
        if set(pair) != {'hi', 'lo'}:
            problems.append(f'bit {bit} has {sorted(pair) or "no cells"}')
            continue
        wanted = 'hi' if value >> bit & 1 else 'lo'
        cells = {side: components[pair[side]] for side in pair}
        for side, (master, _) in REVISION_TIES.items():
            if cells[side]['master'] != master:
                problems.append(f'{pair[side]} is a {cells[side]["master"]}')
        if any(cell['x'] is None for cell in cells.values()):
            problems.append(f'bit {bit} not placed')
            continue
        hi_box, lo_box = box(cells['hi'], masters), box(cells['lo'], masters)
        gap = max(hi_box[0] - lo_box[2], lo_box[0] - hi_box[2])
        if abs(hi_box[1] - lo_box[1]) > 1e-3 or not -1e-3 <= gap <= PAIR_GAP_UM + 1e-3:
            problems.append(f'bit {bit} pair not side by side (gap {gap:.3f} um, '
                            f'rows {hi_box[1]:.3f} and {lo_box[1]:.3f})')

        # A pin on the net that is no cell input counts as a load too, so a
        # port or a second driver on the read path fails below.
        connected = {}
        for side, (_, pin) in REVISION_TIES.items():
            for net in drivers.get((pair[side], pin), []):
                loads = [(cell, load_pin) for cell, load_pin in nets[net]
                         if (cell, load_pin) != (pair[side], pin) and cell not in pair.values()]
                if loads:
                    connected[side] = (net, loads)
        if set(connected) != {wanted}:
            problems.append(f'bit {bit} read from {" and ".join(sorted(connected)) or "neither cell"}, '
                            f'expected {wanted} for 0x{value:02x}')
        nets_read = {net for net, _ in connected.values()}
        if len(nets_read) < len(connected):
            problems.append(f'bit {bit} has both cells on {nets_read.pop()}')
        for net, loads in {net: loads for net, loads in connected.values()}.items():
            if net in read_nets:
                problems.append(f'bit {bit} shares {net} with bit {read_nets[net]}')
            read_nets[net] = bit
            wrong = []
            for cell, pin in loads:
                master = components.get(cell, {}).get('master')
                direction = directions.get(master, {}).get(pin)
                # Where the start layout kept the read path without its tie
                # cells, the loads are those it lists on the net
                if start_nets is not None:
                    outside = (cell, pin) not in start_nets.get(net, ())
                else:
                    outside = not (REPLY_LOGIC.match(cell) or cell not in start)
                if cell == 'PIN' or direction != 'INPUT' or cell.startswith('spare_') or outside:
                    wrong.append(f'{cell}/{pin}')
            if wrong:
                problems.append(f'bit {bit} net {net} reaches {listed(wrong, 3)}, outside the reply logic')
            if start_nets is not None and set(start_nets.get(net, ())) - set(loads):
                problems.append(f'bit {bit} net {net} lost loads of the start layout')
            drivers_on = [f'{cell}/{pin}' for cell, pin in nets[net] if cell in pair.values()]
            print(f'  bit {bit}: {" ".join(drivers_on)} on {net} to {len(loads)} load(s): '
                  + ', '.join(f'{cell}/{pin}' for cell, pin in loads))
    extra = sorted(bit for bit in pairs if bit >= REVISION_BITS)
    if extra:
        problems.append(f'unexpected revision bits {extra}')
    checks.expect('revision ties', not problems,
                  f'{REVISION_BITS} pairs side by side, read path on the cells of 0x{value:02x}' if not problems
                  else f'{len(problems)} faults: ' + '; '.join(problems[:6]))


# ----------------------------------------------------------------------------
# Wires at spare pins and tie wires
# ----------------------------------------------------------------------------

CLEARANCE_LAYERS = ('M1', 'M2', 'M3')
VIA_NAME = re.compile(r'^VIA(\d)(\d)$')


def placed_boxes(master, x, y, orient, dbu):
    """Signal pin shapes and M2 obstructions of a placed cell, by pin name
    (None for the obstructions), in database units."""
    width, height = master['size']
    rects = [(None, rect) for rect in master.get('obs', []) if rect[0] == 'M2']
    for pin in master['pins'].values():
        if pin['use'] not in ('POWER', 'GROUND'):
            rects += [(pin['name'], rect) for rect in pin['rects']]
    boxes = []
    for pin, (_, x0, y0, x1, y1) in rects:
        if orient in ('FN', 'S'):
            x0, x1 = width - x1, width - x0
        if orient in ('FS', 'S'):
            y0, y1 = height - y1, height - y0
        if orient not in ('N', 'FN', 'S', 'FS'):
            raise LayoutError(f'orientation {orient} is not handled')
        boxes.append((pin, (int(round(x + x0 * dbu)), int(round(y + y0 * dbu)),
                            int(round(x + x1 * dbu)), int(round(y + y1 * dbu)))))
    return boxes


def read_site_layers(path):
    """Groups that the site report places clear of M1 and M2 alone."""
    lower = set()
    for line in open(path):
        match = re.match(r'^group g(\d+) +\S+ +clear of (M\d)-(M\d)', line)
        if match and match.group(3) != CLEARANCE_LAYERS[-1]:
            lower.add(match.group(1))
    return lower


def read_via_rects(lef_paths, dbu):
    """Metal pads of every via that the LEF files define, in database units."""
    vias = {}
    for path in lef_paths:
        via = layer = None
        for line in open(path):
            words = line.replace(';', ' ').split()
            if not words:
                continue
            if words[0] == 'VIA' and len(words) > 1:
                via, layer = words[1], None
                vias[via] = []
            elif via and words[0] == 'LAYER':
                layer = words[1]
            elif via and layer and words[0] == 'RECT' and re.match(r'M\d+$', layer):
                vias[via].append((layer, tuple(int(round(float(value) * dbu)) for value in words[1:5])))
            elif via and words[0] == 'END' and len(words) > 1 and words[1] == via:
                via = None
    return vias


def pin_wires(def_path, lef_paths, nets, groups, margin, lower=frozenset()):
    """Wires of other nets on M1 to M3 over or within margin (nm) of a
    spare's signal pin or M2 obstruction, or of the pin of a revision tie cell
    off the read path, as (cell, pin, net, layer). A spare's own tie net is
    not another net. Groups in lower are held clear of M1 and M2 alone, as
    their sites were chosen. Returns the pins looked at, the count of unused
    tie cells and the wires found."""
    from spare_sites import read_def as read_wires, read_lefs, shapes_over
    geometry, _ = read_lefs(lef_paths)
    with open(def_path) as stream:
        units = next(re.finditer(r'^UNITS DISTANCE MICRONS (\d+)', stream.read(100000), re.M), None)
    if units is None:
        raise LayoutError(f'{def_path} gives no UNITS')
    layout = read_wires(def_path, read_via_rects(lef_paths, int(units.group(1))))
    dbu = layout['dbu']
    reach = int(round(margin * dbu / 1000))
    net_of = {(cell, pin): net for net, pins in nets.items() for cell, pin in pins}

    cells = {}
    for group, kinds in groups.items():
        for name in kinds.values():
            cells[name] = ({TIE_NET.format(group=group)}, CLEARANCE_LAYERS[:2] if group in lower else CLEARANCE_LAYERS)
    unused = 0
    for name in layout['components']:
        match = REVISION_CELL.match(plain(name))
        if match:
            net = net_of.get((plain(name), REVISION_TIES[match.group(1)][1]))
            if net is None or len(nets[net]) < 2:
                cells[plain(name)] = (set(), CLEARANCE_LAYERS)
                unused += 1
    placed = {plain(name): component for name, component in layout['components'].items()}

    checked = set()
    found = []
    for name, (allowed, held) in sorted(cells.items()):
        component = placed[name]
        for pin, shape in placed_boxes(geometry[component['master']], component['x'], component['y'],
                                       component['orient'], dbu):
            own = allowed | ({net_of[(name, pin)]} if (name, pin) in net_of else set())
            checked.add((name, pin))
            near = (shape[0] - reach, shape[1] - reach, shape[2] + reach, shape[3] + reach)
            for layer, _, net in sorted(shapes_over(layout['shapes'], near, held)):
                if plain(net) not in own:
                    found.append((name, pin, plain(net), layer))
    return checked, unused, found


def check_pin_clearance(checks, def_path, lef_paths, nets, groups, margin, lower=frozenset()):
    """No wire of another net near a spare pin or an unused tie pin, as
    pin_wires finds them."""
    checked, unused, found = pin_wires(def_path, lef_paths, nets, groups, margin, lower)
    problems = {}
    layers = Counter()
    for name, pin, net, layer in found:
        if (name, pin) not in problems:
            problems[(name, pin)] = f'{name}/{pin or "M2 obstruction"}: {net} on {layer}'
            layers[layer] += 1
    if problems:
        print('  pins with another net\'s wire near: ' + ', '.join(f'{count} on {layer}'
                                                               for layer, count in sorted(layers.items())))
    checks.expect('pin clearance', bool(checked) and unused and not problems,
                  f'{len(checked)} pins of {len(groups)} groups and {unused} unused tie cells, no other net\'s wire '
                  f'within {margin} nm on M1 to M3 ({len(lower)} groups on M1 and M2, as placed)' if not problems
                  else f'{len(problems)} faults: ' + '; '.join(sorted(problems.values())[:6]))


def net_statements(path, names):
    """Text of the NETS statement of each named net."""
    text = open(path).read()
    match = re.search(r'^NETS\s+\d+\s*;(.*?)^END NETS', text, re.M | re.S)
    if not match:
        raise LayoutError(f'{path} has no NETS section')
    found = {}
    for statement in match.group(1).split(';'):
        words = statement.split(None, 2)
        if len(words) >= 2 and words[0] == '-' and plain(words[1]) in names:
            found[plain(words[1])] = statement
    return found, int(re.search(r'^UNITS DISTANCE MICRONS (\d+)', text, re.M).group(1))


def route_extent(statement):
    """Highest metal level and every point of a net's wires, or None for a
    net without wires."""
    routed = re.search(r'\+\s+(?:ROUTED|FIXED|COVER)\s', statement)
    if not routed:
        return None
    top = 0
    points = []
    for part in re.split(r'\+\s+(?:ROUTED|FIXED|COVER)\s+|\bNEW\s+', statement[routed.start():])[1:]:
        words = part.split()
        if not words or not re.match(r'M\d+$', words[0]):
            raise LayoutError(f'cannot read wire {part.strip()[:60]!r}')
        top = max(top, int(words[0][1:]))
        previous = None
        for item in re.finditer(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+'
                                r'(-?\d+)\s+(-?\d+)\s*\)|(\b[A-Za-z]\w*)', part[len(words[0]):]):
            if item.group(1) is not None:
                x = previous[0] if item.group(1) == '*' else int(item.group(1))
                y = previous[1] if item.group(2) == '*' else int(item.group(2))
                previous = (x, y)
                points.append(previous)
            elif item.group(3) is not None:
                x0, y0, x1, y1 = (int(item.group(index)) for index in range(3, 7))
                points += [(previous[0] + x0, previous[1] + y0), (previous[0] + x1, previous[1] + y1)]
            else:
                via = VIA_NAME.match(item.group(7))
                if not via:
                    raise LayoutError(f'cannot read {item.group(7)} in wire {part.strip()[:60]!r}')
                top = max(top, int(via.group(1)), int(via.group(2)))
    return top, points


def check_tie_wires(checks, def_path, components, masters, groups, top_layer):
    """Every tie net's wires lie inside its group's outline and on top_layer
    or below."""
    names = {TIE_NET.format(group=group): group for group in groups}
    statements, scale = net_statements(def_path, set(names))
    top_level = int(top_layer[1:])
    problems = []
    levels = Counter()
    for net, group in sorted(names.items()):
        if net not in statements:
            problems.append(f'no net {net}')
            continue
        extent = route_extent(statements[net])
        if extent is None:
            problems.append(f'{net} has no wires')
            continue
        top, points = extent
        levels[top] += 1
        boxes = [box(components[name], masters) for name in groups[group].values()]
        x0, y0 = min(b[0] for b in boxes) - 1e-3, min(b[1] for b in boxes) - 1e-3
        x1, y1 = max(b[2] for b in boxes) + 1e-3, max(b[3] for b in boxes) + 1e-3
        outside = [(x / scale, y / scale) for x, y in points
                   if not (x0 <= x / scale <= x1 and y0 <= y / scale <= y1)]
        if outside:
            problems.append(f'{net} leaves its group at ({outside[0][0]:.3f}, {outside[0][1]:.3f})')
        if top > top_level:
            problems.append(f'{net} reaches M{top}')
    print('  tie nets by highest layer: ' + ', '.join(f'M{level} {count}' for level, count in sorted(levels.items())))
    checks.expect('tie wires', bool(names) and not problems,
                  f'{len(names)} tie nets inside their groups on M1 to {top_layer}' if not problems
                  else f'{len(problems)} faults: ' + '; '.join(problems[:6]))


def check_change(checks, components, kinds, start, start_kinds):
    def design(cells, cell_kinds):
        return {name: cell for name, cell in cells.items()
                if cell_kinds[name] != 'physical' and not name.startswith('spare_')}

    before = design(start, start_kinds)
    after = design(components, kinds)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    kept = set(before) & set(after)
    resized = sorted(name for name in kept if before[name]['master'] != after[name]['master'])
    moved = sorted(name for name in kept
                   if (before[name]['x'], before[name]['y'], before[name]['orient'])
                   != (after[name]['x'], after[name]['y'], after[name]['orient']))
    placed = sum(1 for name in before if start_kinds[name] == 'logic' and before[name]['x'] is not None)

    for label, names, cells in (('added', added, after), ('removed', removed, before)):
        counts = Counter(cells[name]['master'] for name in names)
        masters = ', '.join(f'{count} {master}' for master, count in sorted(counts.items(), key=lambda item: -item[1]))
        print(f'  {label:8s} {len(names):5d}' + (f'  {masters}' if names else ''))
    if resized:
        print(f'  resized  {len(resized):5d}  {listed(resized, 3)}')
    if moved:
        print(f'  moved    {len(moved):5d}  {listed(moved, 3)}')

    share = 100.0 * (len(added) + len(removed)) / placed if placed else float('inf')
    checks.expect('change size', bool(placed) and share <= CHANGE_LIMIT_PCT and not moved,
                  f'{len(added)} added and {len(removed)} removed of {placed} placed logic cells '
                  f'({share:.2f}%, limit {CHANGE_LIMIT_PCT:.0f}%), {len(resized)} resized, {len(moved)} moved')


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Spare cells, revision ties and change size of a layout')
    parser.add_argument('def_file')
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--start', required=True, help='final DEF of the release the ECO starts from')
    parser.add_argument('--revision', required=True, type=lambda text: int(text, 0),
                        help='value the revision ties must read, such as 0x12')
    parser.add_argument('--group-span', type=float, help='largest side of a group\'s outline, um')
    parser.add_argument('--pin-clearance', type=int,
                        help='distance of other nets\' M1 to M3 wires from spare and tie pins, nm')
    parser.add_argument('--tie-wires', help='highest layer of the tie wires, which stay inside their group')
    parser.add_argument('--sites', help='site report, whose groups placed clear of M1 and M2 alone keep that')
    parser.add_argument('--read-loads-from-start', action='store_true',
                        help='the read path reaches the loads that the start layout lists on its nets')
    args = parser.parse_args()

    checks = Checks()
    try:
        masters = read_masters(args.lef)
        directions = read_pin_directions(args.lef)
        components, nets = read_def(args.def_file)
        start, start_nets = read_def(args.start, with_nets=args.read_loads_from_start)
        kinds = {name: kind for name, _, _, kind in classify(
            [(name, cell['master']) for name, cell in components.items()], masters)}
        start_kinds = {name: kind for name, _, _, kind in classify(
            [(name, cell['master']) for name, cell in start.items()], masters)}

        groups, unknown = spare_groups(components)
        whole = check_groups(checks, components, groups, unknown, masters, args.group_span)
        check_reach(checks, components, masters, kinds, whole)
        check_tie_nets(checks, components, nets, directions, groups)
        if args.tie_wires:
            check_tie_wires(checks, args.def_file, components, masters, groups, args.tie_wires)
        check_revision(checks, components, nets, directions, masters, start, args.revision,
                       start_nets if args.read_loads_from_start else None)
        if args.pin_clearance is not None:
            check_pin_clearance(checks, args.def_file, args.lef, nets, groups, args.pin_clearance,
                                read_site_layers(args.sites) if args.sites else frozenset())
        check_change(checks, components, kinds, start, start_kinds)
    except (OSError, LayoutError, KeyError, ValueError, IndexError) as error:
        checks.expect('inputs', False, f'cannot run: {type(error).__name__}: {error}')

    print(f'spares: {len(checks.passed)} passed, {len(checks.failed)} failed'
          + (f' ({", ".join(checks.failed)})' if checks.failed else ''))
    return 1 if checks.failed or not checks.passed else 0


if __name__ == '__main__':
    sys.exit(main())
