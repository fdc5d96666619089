#!/usr/bin/env python3
# ============================================================================
# centre_tracks.py
# Vertical tracks the centre region needs and has
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

from check_floorplan import read_settings
from check_spares import read_pin_directions
from def_layer_changes import DefError, read_tech
from layout_cells import LayoutError, read_masters

LAYERS = ('M5', 'M7')
CLASSES = ('fill', 'seed', 'clock', 'other')
FILL_SOURCE = re.compile(r'^(fill_data\[\d+\]|u_fill_ctrl\.window_write_data\[\d+\])')
SEED_SOURCE = re.compile(r'^(seed_(data|valid)\b|u_seed_conv\.)')
CUR_MACRO = re.compile(r'^u_cur_store\.')
SRAM_MASTER = 'fakeram7_64x256'
BAND_WIRES = 256
TRACE_LIMIT = 64
TOKEN = re.compile(r'[()]|[^\s()]+')
WIRING = ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD')
SKIPPED = ('SOURCE', 'WEIGHT', 'ORIGINAL', 'PATTERN', 'ESTCAP', 'FIXEDBUMP', 'FREQUENCY', 'XTALK',
           'SHIELDNET', 'PROPERTY', 'VOLTAGE')
ORIENTS = ('N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW')


# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------

def read_layer_rules(path, names):
    """Direction, pitch, width and spacing of the named routing layers, in um."""
    rules = {name: {} for name in names}
    layer = None
    quoted = False
    for line in open(path):
        opens_quoted = quoted
        if line.count('"') % 2:
            quoted = not quoted
        if opens_quoted or '"' in line:
            continue
        words = line.replace(';', ' ').split()
        if not words:
            continue
        if words[0] == 'LAYER' and len(words) == 2 and layer is None:
            layer = words[1] if words[1] in names else None
        elif layer and words == ['END', layer]:
            layer = None
        elif layer and words[0] in ('DIRECTION', 'PITCH', 'WIDTH', 'SPACING') and len(words) == 2:
            rules[layer].setdefault(words[0].lower(), words[1])
    for name, rule in rules.items():
        missing = {'direction', 'pitch', 'width', 'spacing'} - set(rule)
        if missing:
            raise DefError(f'{path}: layer {name} gives no {" or ".join(sorted(missing))}')
        for key in ('pitch', 'width', 'spacing'):
            rule[key] = float(rule[key])
    return rules


def read_lef_via_shapes(path):
    """Metal rectangles of every LEF via, in um, by via and layer."""
    shapes = defaultdict(dict)
    via = layer = None
    for line in open(path):
        words = line.replace(';', ' ').split()
        if not words:
            continue
        if words[0] == 'VIA' and len(words) >= 2:
            via, layer = words[1], None
        elif via and words[0] == 'LAYER':
            layer = words[1]
        elif via and layer and words[0] == 'RECT':
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            shapes[via][layer] = merge(shapes[via].get(layer), (x0, y0, x1, y1))
        elif via and words == ['END', via]:
            via = layer = None
    return shapes


def merge(box, other):
    if box is None:
        return other
    return min(box[0], other[0]), min(box[1], other[1]), max(box[2], other[2]), max(box[3], other[3])


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def statements(text, name, path, required=True):
    match = re.search(r'^%s\s+(\d+)\s*;(.*?)^END %s\b' % (name, name), text, re.M | re.S)
    if not match:
        if required:
            raise DefError(f'{path} has no {name} section')
        return []
    found = [part.strip() for part in match.group(2).split(';') if part.strip()]
    if len(found) != int(match.group(1)):
        raise DefError(f'{path}: {name} declares {match.group(1)} items and holds {len(found)}')
    return found


def def_via_shapes(statement, path):
    """Metal rectangles of one VIAS entry, generated or drawn, in DEF units."""
    words = statement.replace('(', ' ').replace(')', ' ').split()
    if words[0] != '-' or len(words) < 3:
        raise DefError(f'{path}: cannot read via "{statement[:80]}"')
    name = words[1]
    shapes = {}
    if '+ VIARULE' in statement:
        fields = {}
        for part in statement.split('+')[1:]:
            items = part.split()
            fields[items[0]] = items[1:]
        for key in ('CUTSIZE', 'LAYERS', 'CUTSPACING', 'ENCLOSURE'):
            if key not in fields:
                raise DefError(f'{path}: via {name} has no {key}')
        unknown = set(fields) - {'VIARULE', 'CUTSIZE', 'LAYERS', 'CUTSPACING', 'ENCLOSURE', 'ROWCOL', 'ORIGIN',
                                 'OFFSET'}
        if unknown:
            raise DefError(f'{path}: via {name} has {" ".join(sorted(unknown))}, which this script does not read')
        cut_x, cut_y = (int(value) for value in fields['CUTSIZE'])
        space_x, space_y = (int(value) for value in fields['CUTSPACING'])
        rows, columns = (int(value) for value in fields.get('ROWCOL', ['1', '1']))
        enclosure = [int(value) for value in fields['ENCLOSURE']]
        origin = [int(value) for value in fields.get('ORIGIN', ['0', '0'])]
        offset = [int(value) for value in fields.get('OFFSET', ['0', '0', '0', '0'])]
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        bottom, _, top = fields['LAYERS']
        for layer, (ex, ey), (ox, oy) in ((bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
            cx, cy = origin[0] + ox, origin[1] + oy
            shapes[layer] = (cx - half_x - ex, cy - half_y - ey, cx + half_x + ex, cy + half_y + ey)
        return name, shapes
    for match in re.finditer(r'\+ (RECT|POLYGON) (\S+)(?: \+ MASK \d+)?((?: \( -?\d+ -?\d+ \))+)', statement):
        values = [int(value) for value in re.findall(r'-?\d+', match.group(3))]
        xs, ys = values[0::2], values[1::2]
        shapes[match.group(2)] = merge(shapes.get(match.group(2)), (min(xs), min(ys), max(xs), max(ys)))
    if not shapes:
        raise DefError(f'{path}: via {name} has neither a rule nor shapes')
    return name, shapes


def oriented(box, orient):
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    turn = {'N': lambda x, y: (x, y), 'S': lambda x, y: (-x, -y), 'W': lambda x, y: (-y, x),
            'E': lambda x, y: (y, -x), 'FN': lambda x, y: (-x, y), 'FS': lambda x, y: (x, -y),
            'FW': lambda x, y: (-y, -x), 'FE': lambda x, y: (y, x)}[orient]
    points = [turn(x, y) for x, y in corners]
    xs, ys = [p[0] for p in points], [p[1] for p in points]
    return min(xs), min(ys), max(xs), max(ys)


class Statement:
    """Tokens of one net statement with a read position."""

    def __init__(self, text, path):
        self.tokens = TOKEN.findall(text)
        self.path = path
        if len(self.tokens) < 2 or self.tokens[0] != '-':
            raise DefError(f'{path}: cannot read net "{text[:80]}"')
        self.name = self.tokens[1].replace('\\', '')
        self.position = 2

    def fail(self, message):
        raise DefError(f'{self.path}: net {self.name}: {message}')

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        if token is None:
            self.fail('ends early')
        self.position += 1
        return token

    def point(self, previous):
        if self.take() != '(':
            self.fail('expected a point')
        words = []
        while self.peek() != ')':
            words.append(self.take())
        self.take()
        if len(words) not in (2, 3):
            self.fail(f'point ( {" ".join(words)} )')
        values = []
        for index, word in enumerate(words[:2]):
            if word == '*':
                if previous is None:
                    self.fail('a path starts with *')
                values.append(previous[index])
            else:
                try:
                    values.append(int(word))
                except ValueError:
                    self.fail(f'"{word}" where a coordinate belongs')
        return tuple(values)


def read_net(statement, special, via_metals, via_shapes, wanted, vertical_only):
    """Pins, use, rule and the shapes of one net on the wanted layers."""
    connections = []
    while statement.peek() == '(':
        statement.take()
        words = []
        while statement.peek() not in (')', None):
            words.append(statement.take())
        statement.take()
        if len(words) < 2:
            statement.fail('connection with fewer than two names')
        connections.append((words[0].replace('\\', ''), words[1].replace('\\', '')))
    net = {'name': statement.name, 'pins': connections, 'use': None, 'rule': None, 'shapes': []}

    def add_via(name, layer, at, orient):
        metals = via_metals.get(name)
        if not metals:
            statement.fail(f'via {name} is defined neither in the DEF nor in the LEF')
        if layer is not None and layer not in metals:
            statement.fail(f'via {name} does not touch {layer}')
        for metal in metals:
            if metal in wanted and not vertical_only:
                box = via_shapes.get(name, {}).get(metal)
                if box is None:
                    statement.fail(f'via {name} has no shape on {metal}')
                box = oriented(box, orient or 'N')
                net['shapes'].append((metal, at[0] + box[0], at[1] + box[1], at[0] + box[2], at[1] + box[3]))
        if layer is None:
            return None
        return metals[1] if layer == metals[0] else metals[0]

    def wiring():
        while True:
            layer = statement.take()
            width = 0
            if special:
                width = statement.take()
                if not width.isdigit():
                    statement.fail(f'width "{width}" on {layer}')
                width = int(width)
            while statement.peek() in ('TAPER', 'TAPERRULE', 'STYLE', '+'):
                word = statement.take()
                if word == '+':
                    attribute = statement.take()
                    if attribute not in ('SHAPE', 'STYLE', 'MASK'):
                        statement.fail(f'"+ {attribute}" inside the wiring')
                    statement.take()
                elif word != 'TAPER':
                    statement.take()
            previous = None
            while True:
                token = statement.peek()
                if token == '(':
                    at = statement.point(previous)
                    if previous is not None and layer in wanted:
                        add_path(layer, width, previous, at)
                    previous = at
                elif token == 'MASK':
                    statement.take()
                    statement.take()
                elif token == 'RECT':
                    statement.take()
                    if previous is None or statement.take() != '(':
                        statement.fail('RECT without a point')
                    deltas = [statement.take() for _ in range(4)]
                    if statement.take() != ')':
                        statement.fail('RECT with other than four numbers')
                    if layer in wanted and not vertical_only:
                        dx0, dy0, dx1, dy1 = (int(value) for value in deltas)
                        net['shapes'].append((layer, previous[0] + dx0, previous[1] + dy0,
                                              previous[0] + dx1, previous[1] + dy1))
                elif token == 'VIRTUAL':
                    statement.take()
                    previous = statement.point(previous)
                elif token is not None and token not in ('NEW', '+') and previous is not None:
                    name = statement.take()
                    orient = statement.take() if statement.peek() in ORIENTS else None
                    if statement.peek() == 'DO':
                        statement.fail(f'via array {name} is not read by this script')
                    layer = add_via(name, layer, previous, orient)
                else:
                    if previous is None:
                        statement.fail(f'wiring on {layer} without a point')
                    break
            if statement.peek() != 'NEW':
                return
            statement.take()

    def add_path(layer, width, start, end):
        (x0, y0), (x1, y1) = sorted((start, end))
        if vertical_only:
            if x0 == x1 and y0 != y1:
                net['shapes'].append((layer, x0, min(y0, y1), x0, max(y0, y1)))
            return
        half = width // 2
        if y0 == y1:
            net['shapes'].append((layer, x0, y0 - half, x1, y1 + half))
        else:
            net['shapes'].append((layer, x0 - half, min(y0, y1), x1 + half, max(y0, y1)))

    while statement.peek() is not None:
        if statement.take() != '+':
            statement.fail(f'unexpected "{statement.tokens[statement.position - 1]}"')
        keyword = statement.take()
        if keyword in WIRING or (special and keyword == 'SHIELD'):
            if keyword == 'SHIELD':
                statement.take()
            wiring()
        elif keyword == 'USE':
            net['use'] = statement.take()
        elif keyword == 'NONDEFAULTRULE':
            net['rule'] = statement.take()
        elif keyword in ('RECT', 'POLYGON') and special:
            layer = statement.take()
            if layer == 'MASK':
                statement.take()
                layer = statement.take()
            points = []
            while statement.peek() == '(':
                points.append(statement.point(points[-1] if points else None))
            if len(points) < 2:
                statement.fail(f'{keyword} on {layer} with {len(points)} points')
            if layer in wanted:
                xs, ys = [p[0] for p in points], [p[1] for p in points]
                net['shapes'].append((layer, min(xs), min(ys), max(xs), max(ys)))
        elif keyword == 'VIA' and special:
            name = statement.take()
            orient = statement.take() if statement.peek() in ORIENTS else None
            while statement.peek() == '(':
                add_via(name, None, statement.point(None), orient)
        elif keyword in SKIPPED:
            while statement.peek() not in ('+', None):
                statement.take()
        else:
            statement.fail(f'"+ {keyword}" is not read by this script')
    return net


def read_layout(path, tech, lef_via_shapes, masters, wanted, with_nets):
    text = open(path).read()
    units = re.search(r'^UNITS DISTANCE MICRONS (\d+)', text, re.M)
    if not units:
        raise DefError(f'{path} gives no UNITS')
    scale = int(units.group(1))
    layers, kinds, lef_vias = tech

    rows = re.findall(r'^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+', text, re.M)
    row_ys = sorted({int(y) for _, y, _, _ in rows})
    if len(row_ys) < 2:
        raise DefError(f'{path} has fewer than two row heights')
    row_height = row_ys[1] - row_ys[0]
    core = (min(int(x) for x, _, _, _ in rows), row_ys[0],
            max(int(x) + int(count) * int(step) for x, _, count, step in rows), row_ys[-1] + row_height)

    tracks = {}
    for axis, start, count, step, layer in re.findall(r'^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)',
                                                      text, re.M):
        if axis == 'X' and layer in wanted:
            tracks.setdefault(layer, (int(start), int(count), int(step)))
    for layer in wanted:
        if layer not in tracks:
            raise DefError(f'{path} has no vertical TRACKS on {layer}')

    via_metals = {name: sorted({layer for layer in lef_layers if kinds.get(layer) == 'ROUTING'},
                               key=layers.index) for name, lef_layers in lef_vias.items()}
    via_shapes = {name: {layer: tuple(value * scale for value in box) for layer, box in shapes.items()}
                  for name, shapes in lef_via_shapes.items()}
    for statement in statements(text, 'VIAS', path, required=False):
        name, shapes = def_via_shapes(statement, path)
        via_shapes[name] = shapes
        via_metals[name] = sorted((layer for layer in shapes if kinds.get(layer) == 'ROUTING'), key=layers.index)

    rules = {}
    for statement in statements(text, 'NONDEFAULTRULES', path, required=False):
        name = statement.split()[1]
        rules[name] = {layer: (int(width), int(spacing) if spacing else None)
                       for layer, width, spacing in re.findall(r'\+ LAYER (\S+) WIDTH (\d+)(?: SPACING (\d+))?',
                                                               statement)}

    macros = []
    instances = {}
    for statement in statements(text, 'COMPONENTS', path):
        match = re.match(r'-\s+(\S+)\s+(\S+)(.*)', statement, re.S)
        if not match:
            raise DefError(f'{path}: cannot read component "{statement[:80]}"')
        name, master, rest = match.groups()
        name = name.replace('\\', '')
        instances[name] = master
        if master == SRAM_MASTER:
            place = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', rest)
            if not place:
                raise DefError(f'{path}: macro {name} is not placed')
            if master not in masters:
                raise DefError(f'no LEF gives the size of {master}')
            width, height = masters[master]['width'] * scale, masters[master]['height'] * scale
            if place.group(3) in ('E', 'W', 'FE', 'FW'):
                width, height = height, width
            x, y = int(place.group(1)), int(place.group(2))
            macros.append({'name': name, 'box': (x, y, x + round(width), y + round(height))})
    if len(macros) < 5:
        raise DefError(f'{path} places {len(macros)} {SRAM_MASTER} macros')

    ports = {}
    for statement in statements(text, 'PINS', path):
        match = re.match(r'-\s+(\S+)', statement)
        direction = re.search(r'\+ DIRECTION (\S+)', statement)
        if not match or not direction:
            raise DefError(f'{path}: cannot read pin "{statement[:80]}"')
        ports[match.group(1).replace('\\', '')] = direction.group(1)

    supplies = []
    straps = set()
    for statement in statements(text, 'SPECIALNETS', path):
        net = read_net(Statement(statement, path), True, via_metals, via_shapes, set(wanted) | {'M9'}, False)
        for shape in net['shapes']:
            if shape[0] == 'M9':
                if shape[4] - shape[2] > 10 * scale and shape[3] - shape[1] < shape[4] - shape[2]:
                    straps.add((net['name'], (shape[1] + shape[3]) // 2))
            else:
                supplies.append(shape)

    nets = []
    if with_nets:
        for statement in statements(text, 'NETS', path):
            nets.append(read_net(Statement(statement, path), False, via_metals, via_shapes, set(wanted), True))

    return {'path': path, 'scale': scale, 'core': core, 'row_height': row_height, 'tracks': tracks,
            'rules': rules, 'macros': macros, 'instances': instances, 'ports': ports, 'supplies': supplies,
            'straps': straps, 'nets': nets}


# ----------------------------------------------------------------------------
# Centre region and cut lines
# ----------------------------------------------------------------------------

def centre_of(layout, band_use, m6_pitch):
    """Centre between the inner columns, its crossing bands and its cut lines."""
    scale = layout['scale']
    columns = defaultdict(list)
    for macro in layout['macros']:
        columns[macro['box'][0]].append(macro)
    window = sorted(x for x, found in columns.items() if not any(CUR_MACRO.match(m['name']) for m in found))
    if len(window) != 4:
        raise DefError(f'{layout["path"]}: {len(window)} window macro columns, not 4')
    current = [m['box'] for m in layout['macros'] if CUR_MACRO.match(m['name'])]
    if not current:
        raise DefError(f'{layout["path"]}: no current block macro')

    # Bands as the grid stage sizes them, from the current block macros
    band = BAND_WIRES * m6_pitch / band_use * scale
    low = min(box[1] for box in current)
    high = max(box[3] for box in current)
    bank0 = (high, high + band)
    bank1 = (low - band, low)

    core = layout['core']
    cuts = [
        ('north', 'above the bank 0 band', (bank0[1] + core[3]) // 2),
        ('bank 0', 'middle of the bank 0 band', (bank0[0] + bank0[1]) // 2),
        ('middle', 'middle of the core, between the bands', (core[1] + core[3]) // 2),
        ('bank 1', 'middle of the bank 1 band', (bank1[0] + bank1[1]) // 2),
        ('south', 'below the bank 1 band', (core[1] + bank1[0]) // 2),
    ]
    return {'west': max(m['box'][2] for m in columns[window[1]]),
            'east': min(m['box'][0] for m in columns[window[2]]),
            'bank0': bank0, 'bank1': bank1, 'cuts': cuts}


def track_range(layout, layer, centre):
    start, count, step = layout['tracks'][layer]
    first = max(0, -(-(centre['west'] - start) // step))
    last = min(count - 1, (centre['east'] - start - 1) // step)
    return start, step, first, last


def tracks_near(start, step, first, last, x0, x1, reach):
    """Track indices that a shape from x0 to x1 keeps a wire off."""
    low = max(first, int((x0 - reach - start) // step))
    high = min(last, int((x1 + reach - start) // step) + 1)
    return [index for index in range(low, high + 1) if x0 - reach < start + index * step < x1 + reach]


# ----------------------------------------------------------------------------
# Need: wires of the routed layout
# ----------------------------------------------------------------------------

def classify_nets(layout, directions):
    """What each net carries, by the first driver behind it that is no buffer."""
    instances = layout['instances']
    driver = {}
    pin_net = {}
    for net in layout['nets']:
        for cell, pin in net['pins']:
            if cell == 'PIN':
                if layout['ports'].get(pin) == 'INPUT':
                    driver[net['name']] = ('PIN', pin)
                continue
            master = instances.get(cell)
            if master is None:
                raise DefError(f'{layout["path"]}: net {net["name"]} names {cell}, which is no component')
            pin_net[(cell, pin)] = net['name']
            if directions.get(master, {}).get(pin) == 'OUTPUT':
                driver[net['name']] = (cell, pin)

    buffer_inputs = {}

    def buffer_input(master):
        if master not in buffer_inputs:
            pins = directions.get(master)
            if pins is None:
                raise DefError(f'no LEF gives the pins of {master}')
            inputs = [pin for pin, direction in pins.items() if direction == 'INPUT']
            outputs = [pin for pin, direction in pins.items() if direction == 'OUTPUT']
            buffer_inputs[master] = inputs[0] if len(inputs) == 1 and len(outputs) == 1 else None
        return buffer_inputs[master]

    classes = {}
    for net in layout['nets']:
        if net['use'] == 'CLOCK':
            classes[net['name']] = 'clock'
            continue
        name = net['name']
        source = ''
        for _ in range(TRACE_LIMIT):
            if name not in driver:
                break
            cell, pin = driver[name]
            source = pin if cell == 'PIN' else cell
            through = None if cell == 'PIN' else buffer_input(instances[cell])
            if through is None or (cell, through) not in pin_net:
                break
            name = pin_net[(cell, through)]
        if FILL_SOURCE.match(source):
            classes[net['name']] = 'fill'
        elif SEED_SOURCE.match(source):
            classes[net['name']] = 'seed'
        else:
            classes[net['name']] = 'other'
    return classes


def centre_wires(layout, centre, rules, classes, layer):
    """Vertical wires over the centre on one layer, with the reach of their rule."""
    width, spacing = rules[layer]
    wires = []
    for net in layout['nets']:
        rule = layout['rules'].get(net['rule'], {}).get(layer) if net['rule'] else None
        wire_width = rule[0] if rule else width
        wire_spacing = max(rule[1] or spacing, spacing) if rule else spacing
        reach = wire_width / 2 + wire_spacing + width / 2
        for shape_layer, x, low, _, high in net['shapes']:
            if shape_layer == layer and centre['west'] <= x < centre['east']:
                wires.append((x, low, high, reach, classes[net['name']]))
    return wires


def need_at(layout, centre, wires, layer, y):
    """Tracks taken at height y, by class."""
    start, step, first, last = track_range(layout, layer, centre)
    taken = {}
    for x, low, high, reach, kind in wires:
        if low <= y < high:
            for index in tracks_near(start, step, first, last, x, x, reach):
                taken.setdefault(index, kind)
    return Counter(taken.values())


# ----------------------------------------------------------------------------
# Have: tracks across the centre less those the supply stacks block
# ----------------------------------------------------------------------------

def have_at(layout, centre, rules, layer, y, window):
    start, step, first, last = track_range(layout, layer, centre)
    width, spacing = rules[layer]
    reach = width / 2 + spacing
    blocked = set()
    for shape_layer, x0, y0, x1, y1 in layout['supplies']:
        if shape_layer == layer and y0 <= y + window and y1 >= y - window:
            blocked.update(tracks_near(start, step, first, last, x0, x1, reach))
    return last - first + 1, len(blocked)


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(f'{str(text):{width}s}' for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append('  '.join(f'{str(text):{width}s}' for text, width in zip(row, widths)).rstrip())
    return lines + [rule]


def um(value, scale):
    return f'{value / scale:.2f}'


def share(part, whole):
    return f'{100.0 * part / whole:.0f}%' if whole else '-'


def report(args, routed, derivative, rules, classes, band_use, m6_pitch):
    scale = routed['scale']
    if derivative['scale'] != scale:
        raise DefError('the two DEFs use different units')
    rules = {layer: (rule['width'] * scale, rule['spacing'] * scale) for layer, rule in rules.items()}
    window = args.window * scale
    centres = {'1.3': centre_of(routed, band_use, m6_pitch), '1.4': centre_of(derivative, band_use, m6_pitch)}
    wires = {layer: centre_wires(routed, centres['1.3'], rules, classes, layer) for layer in LAYERS}
    if not any(wires.values()):
        raise DefError(f'{routed["path"]} has no vertical wire over the centre on {" or ".join(LAYERS)}')

    lines = [f'# Generated by scripts/centre_tracks.py from {args.routed} (need and release 1.3)',
             f'# and {args.derivative} (release 1.4); do not edit.', '']

    header = ('Release', 'Centre x (um)', 'Width (um)', 'Bank 0 band y (um)', 'Bank 1 band y (um)', 'M9 straps')
    rows = []
    for name, layout in (('1.3', routed), ('1.4', derivative)):
        centre = centres[name]
        straps = sum(1 for _, x in layout['straps'] if centre['west'] < x < centre['east'])
        rows.append((name, f'{um(centre["west"], scale)} to {um(centre["east"], scale)}',
                     um(centre['east'] - centre['west'], scale),
                     f'{um(centre["bank0"][0], scale)} to {um(centre["bank0"][1], scale)}',
                     f'{um(centre["bank1"][0], scale)} to {um(centre["bank1"][1], scale)}', straps))
    lines += table(header, rows) + ['']

    header = ('Cut', 'Layer', 'y 1.3', 'Fill', 'Seed', 'Clock', 'Other', 'Need', 'Free 1.3', 'Use',
              'y 1.4', 'Free 1.4', 'Use')
    rows = []
    for index, (cut, _, y13) in enumerate(centres['1.3']['cuts']):
        y14 = centres['1.4']['cuts'][index][2]
        totals = Counter()
        for layer in LAYERS:
            need = need_at(routed, centres['1.3'], wires[layer], layer, y13)
            tracks13, blocked13 = have_at(routed, centres['1.3'], rules, layer, y13, window)
            tracks14, blocked14 = have_at(derivative, centres['1.4'], rules, layer, y14, window)
            total = sum(need.values())
            free13, free14 = tracks13 - blocked13, tracks14 - blocked14
            totals.update(need)
            totals.update({'need': total, 'free13': free13, 'tracks13': tracks13, 'free14': free14,
                           'tracks14': tracks14})
            rows.append((cut, layer, um(y13, scale), *(need[kind] for kind in CLASSES), total,
                         f'{free13} of {tracks13}', share(total, free13), um(y14, scale),
                         f'{free14} of {tracks14}', share(total, free14)))
        rows.append((cut, 'both', '', *(totals[kind] for kind in CLASSES), totals['need'],
                     f'{totals["free13"]} of {totals["tracks13"]}', share(totals['need'], totals['free13']), '',
                     f'{totals["free14"]} of {totals["tracks14"]}', share(totals['need'], totals['free14'])))
    lines += table(header, rows) + ['']

    # Greatest need between the bands, a row at a time
    centre = centres['1.3']
    step = routed['row_height']
    peak = (0, None, Counter())
    y = centre['bank1'][1]
    while y < centre['bank0'][0]:
        found = Counter({layer: sum(need_at(routed, centre, wires[layer], layer, y).values()) for layer in LAYERS})
        if sum(found.values()) > peak[0]:
            peak = (sum(found.values()), y, found)
        y += step
    lines.append(f'Greatest need between the bands: {peak[0]} tracks at y = {um(peak[1], scale)} um (release 1.3), '
                 + ', '.join(f'{peak[2][layer]} on {layer}' for layer in LAYERS) + '.')
    lines += ['', 'Cuts:'] + [f'  {cut:8s}{text}' for cut, text, _ in centre['cuts']]
    lines += ['', 'Need: the tracks that vertical wires of release 1.3 take at its cut lines, by what the first',
              'driver behind each net that is no buffer sends (fill: fill_data ports and window write',
              'registers; seed: seed ports and seed conversion registers; clock: clock nets).',
              'Free: tracks across the centre less those that a supply shape on the layer within',
              f'{args.window:g} um of the cut line blocks.']
    return lines


def main():
    parser = argparse.ArgumentParser(description='Vertical tracks the centre region needs and has on M5 and M7')
    parser.add_argument('--routed', required=True, help='routed DEF of release 1.3')
    parser.add_argument('--derivative', required=True, help='DEF of the compact derivative, with its grid')
    parser.add_argument('--tech-lef', required=True, help='technology LEF')
    parser.add_argument('--lef', action='append', required=True, help='cell and macro LEF')
    parser.add_argument('--settings', action='append', required=True,
                        help='flow settings, read in order, for band_use')
    parser.add_argument('--window', type=float, default=2.0,
                        help='a supply shape this near the cut line, in um, blocks its track')
    parser.add_argument('--out', help='file for the tables')
    args = parser.parse_args()

    try:
        tech = read_tech([args.tech_lef])
        rules = read_layer_rules(args.tech_lef, LAYERS + ('M6',))
        m6_pitch = rules.pop('M6')['pitch']
        for layer in LAYERS:
            if rules[layer]['direction'] != 'VERTICAL':
                raise DefError(f'{args.tech_lef}: {layer} is not vertical')
        lef_vias = read_lef_via_shapes(args.tech_lef)
        masters = read_masters(args.lef)
        directions = read_pin_directions(args.lef)
        settings = {}
        for path in args.settings:
            settings.update(read_settings(path))
        if 'band_use' not in settings:
            raise DefError('no settings file sets band_use')
        band_use = float(settings['band_use'])

        routed = read_layout(args.routed, tech, lef_vias, masters, LAYERS, True)
        derivative = read_layout(args.derivative, tech, lef_vias, masters, LAYERS, False)
        for layout in (routed, derivative):
            if not layout['supplies']:
                raise DefError(f'{layout["path"]} has no supply shape on {" or ".join(LAYERS)}')
            if not layout['straps']:
                raise DefError(f'{layout["path"]} has no M9 strap')
        classes = classify_nets(routed, directions)
        lines = report(args, routed, derivative, rules, classes, band_use, m6_pitch)
    except (OSError, DefError, LayoutError, KeyError, ValueError, IndexError) as error:
        print(f'centre tracks: FAIL: cannot run: {type(error).__name__}: {error}')
        return 1

    print('\n'.join(lines))
    if args.out:
        with open(args.out, 'w') as out:
            out.write('\n'.join(lines) + '\n')
    return 0


if __name__ == '__main__':
    sys.exit(main())
