#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Holds a placed layout to its floorplan and scan targets
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

SPARE_PATTERN = r'^spare_g\d+_'

# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_settings(path):
    """The `set NAME VALUE` lines of a Tcl settings file, braces kept whole."""
    text = open(path).read()
    settings = {}
    position = 0
    pattern = re.compile(r'^set\s+(\w+)\s+', re.M)
    while True:
        match = pattern.search(text, position)
        if not match:
            return settings
        start = match.end()
        if text[start] == '{':
            depth = 0
            for end in range(start, len(text)):
                if text[end] == '{':
                    depth += 1
                elif text[end] == '}':
                    depth -= 1
                    if depth == 0:
                        break
            settings[match.group(1)] = text[start + 1:end]
            position = end + 1
        else:
            end = text.index('\n', start)
            settings[match.group(1)] = text[start:end].split('#')[0].strip()
            position = end


def tcl_list(value):
    return [braced or bare for braced, bare in re.findall(r'\{([^{}]*)\}|(\S+)', value)]


def read_lefs(paths):
    """Size, class and output pins of each macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                name = words[1]
                masters[name] = {'size': (0.0, 0.0), 'class': '', 'outputs': set()}
            elif name and words[0] == 'CLASS' and pin is None:
                masters[name]['class'] = ' '.join(words[1:]).rstrip(' ;')
            elif name and words[0] == 'SIZE':
                masters[name]['size'] = (float(words[1]), float(words[3]))
            elif name and words[0] == 'PIN':
                pin = words[1]
            elif name and pin and words[0] == 'DIRECTION' and words[1] == 'OUTPUT':
                masters[name]['outputs'].add(pin)
            elif name and pin and words[:2] == ['END', pin]:
                pin = None
            elif name and words[:2] == ['END', name]:
                name = None
    return masters


def section(text, name):
    match = re.search(r'^%s\s.*?^END %s' % (name, name), text, re.M | re.S)
    return match.group(0) if match else ''


def read_def(path):
    text = open(path).read()
    layout = {}
    scale = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [int(v) / scale for v in re.search(
        r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups()]
    layout['die'] = die

    rows = []
    for match in re.finditer(r'^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)', text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        rows.append((x / scale, y / scale, (x + count_x * step_x) / scale, y / scale))
    layout['rows'] = rows

    components = {}
    for match in re.finditer(r'^\s*- (\S+) (\S+)([^;]*);', section(text, 'COMPONENTS'), re.M):
        name, master, rest = match.groups()
        place = re.search(r'\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)', rest)
        x, y, orient = place.groups() if place else (0, 0, '')
        components[name] = {'master': master, 'x': int(x) / scale, 'y': int(y) / scale, 'orient': orient,
                            'placed': bool(place)}
    layout['components'] = components

    pins = {}
    for block in re.split(r'\n\s*- ', section(text, 'PINS'))[1:]:
        name = block.split()[0]
        layer = re.search(r'\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', block)
        place = re.search(r'\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)', block)
        if not layer or not place or '+ SPECIAL' in block:
            continue
        pins[name] = {'layer': layer.group(1), 'x': int(place.group(1)) / scale, 'y': int(place.group(2)) / scale}
    layout['pins'] = pins

    layout['blockages'] = [
        tuple(int(v) / scale for v in match.groups())
        for match in re.finditer(r'- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)',
                                 section(text, 'BLOCKAGES'))]

    nets = {}
    for block in re.split(r'\n\s*- ', section(text, 'NETS'))[1:]:
        name = block.split()[0]
        nets[name] = re.findall(r'\( (\S+) (\S+) \)', block)
    layout['nets'] = nets

    special = []
    for match in re.finditer(r'(?:ROUTED|NEW) (\w+) (\d+)(?: \+ SHAPE (\w+))? \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)',
                             section(text, 'SPECIALNETS')):
        layer, width, shape, x0, y0, x1, y1 = match.groups()
        x1 = x0 if x1 == '*' else x1
        y1 = y0 if y1 == '*' else y1
        length = (abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))) / scale
        special.append((layer, shape or '', length))
    layout['special'] = special
    return layout


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, name, ok, detail):
        print('%s %s: %s' % ('PASS' if ok else 'FAIL', name, detail))
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def core_box(layout):
    rows = layout['rows']
    heights = sorted({r[1] for r in rows})
    height = min(b - a for a, b in zip(heights, heights[1:]))
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[3] for r in rows) + height)


def box(component, masters):
    width, height = masters[component['master']]['size']
    if component['orient'] in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    return (component['x'], component['y'], component['x'] + width, component['y'] + height)


def check_utilization(checks, layout, masters, settings):
    x0, y0, x1, y1 = core_box(layout)
    area = 0.0
    for component in layout['components'].values():
        width, height = masters[component['master']]['size']
        area += width * height
    utilization = area / ((x1 - x0) * (y1 - y0))
    target = float(settings['target_util'])
    checks.expect('utilization', abs(utilization - target) <= 0.01,
                  '%.2f%% of the core at the start of placement, target %.0f%%' % (100 * utilization, 100 * target))

    aspect = (x1 - x0) / (y1 - y0)
    checks.expect('outline', abs(aspect - float(settings['core_aspect'])) <= 0.01,
                  'core %.3f x %.3f um, width over height %.3f' % (x1 - x0, y1 - y0, aspect))


def macro_roles(layout, settings):
    window = {}
    current = {}
    others = []
    window_patterns = tcl_list(settings['window_patterns'])
    cur_patterns = tcl_list(settings['cur_patterns'])
    for name, component in layout['components'].items():
        if component['master'] != settings['sram_master']:
            continue
        found = [re.search(p, name) for p in window_patterns]
        found = [m for m in found if m]
        if found:
            window[tuple(int(g) for g in found[0].groups())] = name
            continue
        found = [m for m in (re.search(p, name) for p in cur_patterns) if m]
        if found:
            current[int(found[0].group(1))] = name
            continue
        others.append(name)
    return window, current, others


def pin_edge(component, box_):
    """x of the macro edge that holds the pins: west in R0, east when mirrored."""
    return box_[2] if component['orient'] in ('FN', 'S') else box_[0]


def check_macros(checks, layout, masters, settings):
    window, current, others = macro_roles(layout, settings)
    checks.expect('macro count', len(window) == 16 and len(current) == 2 and not others,
                  '%d window, %d current-block, %d unknown' % (len(window), len(current), len(others)))
    if len(window) != 16 or len(current) != 2:
        return

    x0, y0, x1, y1 = core_box(layout)
    width = masters[settings['sram_master']]['size'][0]
    channel = float(settings['channel_width'])
    columns = {
        (0, 0): (x0, 'FN'),
        (0, 1): (x0 + width + channel, 'N'),
        (1, 1): (x1 - 2 * width - channel, 'FN'),
        (1, 0): (x1 - width, 'N'),
    }
    misplaced = []
    for (ref, set_, bank, half), name in sorted(window.items()):
        component = layout['components'][name]
        x, orient = columns[(half, ref)]
        if abs(component['x'] - x) > 0.5 or component['orient'] != orient:
            misplaced.append('%s at x %.2f %s' % (name, component['x'], component['orient']))
    checks.expect('macro columns', not misplaced,
                  'outer and inner column each side, pins across a %.0f um channel' % channel
                  if not misplaced else '; '.join(misplaced))

    facing = []
    for half in (0, 1):
        for bank in (0, 1):
            edges = set()
            for ref in (0, 1):
                for set_ in (0, 1):
                    component = layout['components'][window[(ref, set_, bank, half)]]
                    edges.add((ref, round(pin_edge(component, box(component, masters)), 2)))
            outer = [e for r, e in edges if r == 0]
            inner = [e for r, e in edges if r == 1]
            gap = abs(outer[0] - inner[0]) if len(set(outer)) == 1 and len(set(inner)) == 1 else -1
            if abs(gap - channel) > 0.5:
                facing.append('half %d bank %d pin edges %s' % (half, bank, sorted(edges)))
    checks.expect('pins face channels', not facing,
                  'each group of four has its pin edges one channel apart' if not facing else '; '.join(facing))

    banks = []
    for half in (0, 1):
        for ref in (0, 1):
            upper = min(layout['components'][window[(ref, s, 0, half)]]['y'] for s in (0, 1))
            lower = max(box(layout['components'][window[(ref, s, 1, half)]], masters)[3] for s in (0, 1))
            if upper < lower:
                banks.append('half %d ref %d' % (half, ref))
    checks.expect('bank rows', not banks, 'bank 0 above bank 1 in every column' if not banks else ', '.join(banks))

    middle = (y0 + y1) / 2
    cur_boxes = [box(layout['components'][current[i]], masters) for i in (0, 1)]
    west_inner = columns[(0, 1)][0] + width
    centred = abs((min(b[1] for b in cur_boxes) + max(b[3] for b in cur_boxes)) / 2 - middle) < 2.0
    orients = {layout['components'][current[i]]['orient'] for i in (0, 1)}
    checks.expect('current-block macros', centred and orients == {'FN'} and min(b[0] for b in cur_boxes) >= west_inner,
                  'mid-height in the west of the centre region, pins east (%s)' % ','.join(sorted(orients)))


def covered(gap, blockages):
    gx0, gy0, gx1, gy1 = gap
    return any(b[0] <= gx0 + 0.01 and b[1] <= gy0 + 0.01 and b[2] >= gx1 - 0.01 and b[3] >= gy1 - 0.01
               for b in blockages)


def check_keepouts(checks, layout, masters, settings):
    limit = float(settings['short_row_limit'])
    boxes = [box(c, masters) for c in layout['components'].values()
             if masters[c['master']]['class'].startswith('BLOCK')]
    gaps = []
    for a in boxes:
        for b in boxes:
            overlap_x = (max(a[0], b[0]), min(a[2], b[2]))
            overlap_y = (max(a[1], b[1]), min(a[3], b[3]))
            if overlap_x[1] > overlap_x[0] and 0 < b[1] - a[3] < limit:
                gaps.append((overlap_x[0], a[3], overlap_x[1], b[1]))
            if overlap_y[1] > overlap_y[0] and 0 < b[0] - a[2] < limit:
                gaps.append((a[2], overlap_y[0], b[0], overlap_y[1]))
    # Strips between a macro and the core's top or bottom edge narrower than
    # the edge limit are kept out too
    edge_limit = float(settings.get('stack_edge_limit', 0.54))
    core = core_box(layout)
    for b in boxes:
        if 0 < b[1] - core[1] < edge_limit:
            gaps.append((b[0], core[1], b[2], b[1]))
        if 0 < core[3] - b[3] < edge_limit:
            gaps.append((b[0], b[3], b[2], core[3]))
    open_gaps = [g for g in gaps if not covered(g, layout['blockages'])]
    checks.expect('keep-outs in macro gaps', gaps and not open_gaps,
                  '%d gaps under %.0f um, %d without a placement blockage%s' % (
                      len(gaps), limit, len(open_gaps),
                      ''.join(' (%.2f %.2f %.2f %.2f)' % g for g in open_gaps[:3])))


def check_pins(checks, layout, masters, settings):
    die = layout['die']
    north = settings['pin_layer_ns']
    west = settings['pin_layer_we']
    sides = [
        (r'^(fill|seed)_', 'north', north),
        (r'^cur_', 'west', west),
        (r'^res_', 'east', west),
        (r'^(ring_|scan_|rst_n$|clk$)', 'south', north),
    ]
    wrong = []
    counted = 0
    for name, pin in layout['pins'].items():
        for pattern, side, layer in sides:
            if not re.search(pattern, name):
                continue
            counted += 1
            at = {'north': abs(pin['y'] - die[3]) < 0.2, 'south': abs(pin['y'] - die[1]) < 0.2,
                  'west': abs(pin['x'] - die[0]) < 0.2, 'east': abs(pin['x'] - die[2]) < 0.2}[side]
            if not at or pin['layer'] != layer:
                wrong.append('%s %s at (%.2f, %.2f)' % (name, pin['layer'], pin['x'], pin['y']))
            break
        else:
            wrong.append('%s has no side' % name)
    checks.expect('pin sides', counted and not wrong,
                  '%d ports on their interface edge and layer' % counted if not wrong else '; '.join(wrong[:5]))

    window, _, _ = macro_roles(layout, settings)
    west = max(box(layout['components'][n], masters)[2] for k, n in window.items() if k[3] == 0)
    east = min(box(layout['components'][n], masters)[0] for k, n in window.items() if k[3] == 1)
    outside = [n for n, p in layout['pins'].items()
               if re.search(r'^(fill|seed)_', n) and not west <= p['x'] <= east]
    checks.expect('north pins over the centre', not outside,
                  'seed and fill ports between x %.2f and %.2f' % (west, east) if not outside
                  else '%d outside, such as %s' % (len(outside), outside[0]))

    clk = layout['pins'].get('clk')
    middle = (die[0] + die[2]) / 2
    checks.expect('clock pin', clk is not None and abs(clk['x'] - middle) < 1.0,
                  'clk at x %.3f, centre %.3f' % (clk['x'] if clk else -1, middle))

    def bits(prefix):
        found = []
        for name, pin in layout['pins'].items():
            match = re.match(r'^%s\[(\d+)\]$' % prefix, name)
            if match:
                found.append((int(match.group(1)), pin))
        return [pin for _, pin in sorted(found)]

    order = []
    for prefix, key, rising in (('fill_data', 'x', True), ('seed_data', 'x', True), ('cur_data', 'y', False),
                                ('res_data', 'y', False), ('scan_in', 'x', True), ('ring_in_data', 'x', True)):
        places = [pin[key] for pin in bits(prefix)]
        steps = [b - a for a, b in zip(places, places[1:])]
        if not places or any((s <= 0) if rising else (s >= 0) for s in steps):
            order.append(prefix)
    checks.expect('bus order', not order, 'buses spread in bit order' if not order else 'out of order: ' + ', '.join(order))


def check_chains(checks, layout, masters, settings):
    components = layout['components']
    sinks = defaultdict(list)
    for net, connections in layout['nets'].items():
        for instance, pin in connections:
            sinks[net].append((instance, pin))
    net_of = {}
    for net, connections in layout['nets'].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net

    def next_flop(net, end):
        """The scan flop, or the chain's output port, that this net reaches
        through buffers and inverters alone; a chain net reaches exactly one."""
        found = set()
        todo = [net]
        seen = {net}
        while todo:
            for instance, pin in sinks.get(todo.pop(), []):
                master = components.get(instance, {}).get('master', '')
                if instance == 'PIN' and pin == end:
                    found.add(('PIN', pin))
                elif pin == 'SI' and master.startswith('SDF'):
                    found.add((instance, None))
                elif pin == 'A' and re.search(r'(BUF|INV|HB)', master):
                    following = net_of.get((instance, 'Y'))
                    if following and following not in seen:
                        seen.add(following)
                        todo.append(following)
        return found.pop() if len(found) == 1 else None

    first_stage = settings.get('sync_first_stage', '')
    limit = int(settings['scan_max_flops'])
    count = int(settings['scan_chains'])
    ports = [('scan_in[%d]' % i, 'scan_out[%d]' % i) for i in range(count)] + [('scan_ring_in', 'scan_ring_out')]
    stitched = set()
    problems = []
    lengths = []
    for start, end in ports:
        net = net_of.get(('PIN', start))
        chain = []
        while net is not None:
            found = next_flop(net, end)
            if found is None:
                problems.append('%s breaks after %d flops' % (start, len(chain)))
                break
            instance, port = found
            if instance == 'PIN':
                break
            if instance in stitched:
                problems.append('%s meets %s twice' % (start, instance))
                break
            stitched.add(instance)
            chain.append(instance)
            net = net_of.get((instance, 'QN'))
        lengths.append(len(chain))
        if len(chain) > limit:
            problems.append('%s holds %d flops' % (start, len(chain)))
        if chain and first_stage and re.search(first_stage, chain[-1]):
            problems.append('%s ends on synchronizer first stage %s' % (start, chain[-1]))
    # Spare flops are tied off and join no chain until a fix uses them
    scan_flops = {name for name, c in components.items() if c['master'].startswith('SDF')}
    spares = {name for name in scan_flops - stitched if re.match(SPARE_PATTERN, name)}
    missing = scan_flops - stitched - spares
    if missing:
        problems.append('%d scan flops in no chain, such as %s' % (len(missing), sorted(missing)[0]))
    detail = '%d chains of %d to %d flops, %d scan flops' % (
        len(ports), min(lengths), max(lengths), len(scan_flops - spares))
    if spares:
        detail += ', and %d spare flops (%s) in no chain' % (len(spares), SPARE_PATTERN)
    checks.expect('scan chains', not problems, detail if not problems else '; '.join(problems[:5]))


def check_layers(checks, layout, settings):
    low, high = settings['signal_layers'].split('-')
    power = tcl_list(settings['power_layers'])
    checks.expect('signal layers', high == 'M7' and int(low[1:]) >= 1,
                  'signals on %s to %s' % (low, high))
    straps = [(layer, shape, length) for layer, shape, length in layout['special']
              if layer not in power and length > 2.0 and shape != 'DRCFILL']
    used = sorted({layer for layer, shape, length in layout['special'] if layer in power and length > 2.0})
    checks.expect('power layers', not straps and 'M9' in used,
                  'supply wires on %s, none on other layers' % ' '.join(used) if not straps
                  else '%d supply wires off the power layers, first on %s' % (len(straps), straps[0][0]))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file', help='placed DEF')
    parser.add_argument('--settings', action='append', required=True,
                        help="the flow's settings.tcl, then a derivative's, whose settings override")
    parser.add_argument('--lef', action='append', required=True, help='LEF with cell and macro sizes')
    parser.add_argument('--start', help='DEF at the start of placement, for utilization')
    args = parser.parse_args()

    checks = Checks()
    try:
        settings = {}
        for path in args.settings:
            settings.update(read_settings(path))
        masters = read_lefs(args.lef)
        layout = read_def(args.def_file)
        start = read_def(args.start) if args.start else layout
        check_utilization(checks, start, masters, settings)
        check_macros(checks, layout, masters, settings)
        check_keepouts(checks, layout, masters, settings)
        check_pins(checks, layout, masters, settings)
        check_chains(checks, layout, masters, settings)
        check_layers(checks, layout, settings)
    except (OSError, KeyError, ValueError, AttributeError, IndexError) as error:
        checks.expect('inputs', False, 'cannot run: %s: %s' % (type(error).__name__, error))
    print('%d passed, %d failed' % (checks.passed, checks.failed))
    return 1 if checks.failed or not checks.passed else 0


if __name__ == '__main__':
    sys.exit(main())
