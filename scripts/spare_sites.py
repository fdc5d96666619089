#!/usr/bin/env python3
# ============================================================================
# spare_sites.py
# Sites of the spare groups and revision tie pairs
# ============================================================================

"""Choose the sites of the spare cell groups and the revision tie pairs in a
routed layout, on sites that decaps and fillers hold, with no signal wire of
another net on M1 to M3 over any pin. Writes the places as Tcl for the spares
stage and a report."""

import argparse
import json
import math
import re
import sys
from collections import defaultdict

import numpy as np

# ----------------------------------------------------------------------------
# Group layout
# ----------------------------------------------------------------------------

LIB = '_ASAP7_75t_L'

# Cells of a group, placed in this order, each on the free site nearest the
# group's flop within a small window
CELLS = {
    'flop': 'SDFHx1', 'xor2': 'XOR2x1', 'aoi22': 'AOI22x1', 'oai22': 'OAI22x1', 'buf': 'BUFx4',
    'nand2_0': 'NAND2x1', 'nand2_1': 'NAND2x1', 'nor2_0': 'NOR2x1', 'nor2_1': 'NOR2x1',
    'inv_0': 'INVx2', 'inv_1': 'INVx2', 'tie': 'TIELOx1',
}
WINDOW_ROWS = 3
WINDOW_WEST = 4.0
WINDOW_EAST = 5.5

PAIR_MASTERS = ('TIEHIx1', 'TIELOx1')
WIRE_LAYERS = ('M1', 'M2', 'M3')
BUCKET = 1000


def fail(message):
    print(f'spare sites: FAIL: {message}')
    sys.exit(1)


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lefs(paths):
    masters = {}
    site = None
    pitch = {}
    for path in paths:
        master = None
        pin = None
        layer = None
        in_layer_def = None
        with open(path) as stream:
            for raw in stream:
                words = raw.split()
                if not words:
                    continue
                key = words[0]
                if key == 'LAYER' and master is None and len(words) >= 2 and words[-1] != ';':
                    in_layer_def = words[1]
                elif in_layer_def and key == 'PITCH':
                    pitch[in_layer_def] = float(words[1])
                elif in_layer_def and key == 'END' and len(words) > 1 and words[1] == in_layer_def:
                    in_layer_def = None
                elif key == 'SITE' and master is None and len(words) == 2:
                    site = words[1]
                elif key == 'MACRO':
                    master = {'name': words[1], 'pins': {}, 'size': None}
                    masters[words[1]] = master
                elif master is not None and key == 'SIZE':
                    master['size'] = (float(words[1]), float(words[3]))
                elif master is not None and key == 'OBS':
                    master['obs'] = []
                    pin = None
                    layer = None
                elif master is not None and 'obs' in master and pin is None and key == 'LAYER':
                    layer = words[1]
                elif master is not None and 'obs' in master and pin is None and key == 'RECT':
                    master['obs'].append((layer, *map(float, words[1:5])))
                elif master is not None and key == 'PIN':
                    pin = {'name': words[1], 'direction': None, 'rects': [], 'use': 'SIGNAL'}
                elif pin is not None and key == 'DIRECTION':
                    pin['direction'] = words[1]
                elif pin is not None and key == 'USE':
                    pin['use'] = words[1]
                elif pin is not None and key == 'LAYER':
                    layer = words[1]
                elif pin is not None and key == 'RECT':
                    pin['rects'].append((layer, *map(float, words[1:5])))
                elif pin is not None and key == 'END' and len(words) > 1 and words[1] == pin['name']:
                    master['pins'][pin['name']] = pin
                    pin = None
                elif master is not None and key == 'END' and len(words) > 1 and words[1] == master['name']:
                    master = None
    return masters, pitch


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

POINT = re.compile(r'\(\s*(\S+)\s+(\S+)\s*(\S*)\s*\)')


# Clock nets' M3 shapes, entered a second time under a layer name of their own
CLOCK_M3 = 'M3 of clock nets'


def read_def(path, via_rects=None):
    layout = {'rows': [], 'components': {}, 'pins': {}, 'shapes': defaultdict(list), 'clock_nets': set()}
    section = None
    net = None
    last_layer = None
    last_point = None
    component = ''
    with open(path) as stream:
        for raw in stream:
            line = raw.strip()
            if not line:
                continue
            if section is None:
                if line.startswith('UNITS DISTANCE MICRONS'):
                    layout['dbu'] = int(line.split()[3])
                elif line.startswith('DIEAREA'):
                    numbers = [int(value) for value in re.findall(r'-?\d+', line)]
                    layout['die'] = numbers
                elif line.startswith('ROW '):
                    words = line.split()
                    layout['rows'].append({'name': words[1], 'x': int(words[3]), 'y': int(words[4]),
                                           'orient': words[5], 'count': int(words[7]), 'step': int(words[11])})
                elif line.startswith('COMPONENTS '):
                    section = 'components'
                elif line.startswith('PINS '):
                    section = 'pins'
                elif line.startswith('NETS '):
                    section = 'nets'
                continue
            if line.startswith('END '):
                if section == 'components' and component:
                    add_component(layout, component)
                section = None
                continue
            if section == 'components':
                if line.startswith('- '):
                    if component:
                        add_component(layout, component)
                    component = line
                else:
                    component += ' ' + line
                if component.endswith(';'):
                    add_component(layout, component)
                    component = ''
            elif section == 'pins':
                if line.startswith('- '):
                    net = {'name': line.split()[1], 'rect': None, 'at': None}
                    layout['pins'][net['name']] = net
                match = re.search(r'\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', line)
                if match:
                    net['rect'] = tuple(int(value) for value in match.groups()[1:])
                match = re.search(r'\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)', line)
                if match:
                    net['at'] = (int(match.group(2)), int(match.group(3)))
            elif section == 'nets':
                if line.startswith('- '):
                    net = line.split()[1]
                    if '+ USE CLOCK' in line:
                        layout['clock_nets'].add(net)
                    continue
                if '+ USE CLOCK' in line:
                    layout['clock_nets'].add(net)
                read_route(layout['shapes'], net, line, via_rects)
    return layout


def add_component(layout, text):
    words = text.split()
    match = re.search(r'\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)', text)
    if not match:
        fail(f'component without a place: {text[:100]}')
    layout['components'][words[1]] = {'name': words[1], 'master': words[2], 'x': int(match.group(2)),
                                      'y': int(match.group(3)), 'orient': match.group(4)}


def read_route(shapes, net, line, via_rects=None):
    words = line.replace('+ ROUTED', 'NEW').replace('+ FIXED', 'NEW').split()
    if not words or words[0] != 'NEW':
        return
    layer = words[1]
    if not re.match(r'M\d+$', layer):
        return
    points = POINT.findall(line)
    coordinates = []
    for x, y, _ in points:
        previous = coordinates[-1] if coordinates else (None, None)
        coordinates.append((previous[0] if x == '*' else int(x), previous[1] if y == '*' else int(y)))
    level = int(layer[1:])
    if 'RECT' in words:
        match = re.search(r'RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)', line)
        x, y = coordinates[0]
        box = (x + int(match.group(1)), y + int(match.group(2)), x + int(match.group(3)), y + int(match.group(4)))
        add_shape(shapes, layer, box, net)
        return
    tail = line.rsplit(')', 1)[-1].split()
    if len(coordinates) >= 2:
        (x0, y0), (x1, y1) = coordinates[0], coordinates[1]
        half = 9
        box = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
        add_shape(shapes, layer, box, net)
        coordinates = coordinates[1:]
    if tail and tail[0] not in (';',) and re.match(r'\S*VIA\S*|\S*via\S*', tail[0]):
        x, y = coordinates[-1]
        # A via of the technology LEF takes its own pads where they are given
        if via_rects is not None and tail[0] in via_rects:
            for via_layer, (x0, y0, x1, y1) in via_rects[tail[0]]:
                add_shape(shapes, via_layer, (x + x0, y + y0, x + x1, y + y1), net)
            return
        box = (x - 20, y - 20, x + 20, y + 20)
        add_shape(shapes, layer, box, net)
        add_shape(shapes, f'M{level + 1}', box, net)


def add_shape(shapes, layer, box, net):
    if layer not in WIRE_LAYERS:
        return
    for bx in range(box[0] // BUCKET, box[2] // BUCKET + 1):
        for by in range(box[1] // BUCKET, box[3] // BUCKET + 1):
            shapes[(bx, by)].append((layer, box, net))


def shapes_over(shapes, box, layers=WIRE_LAYERS):
    found = set()
    for bx in range(box[0] // BUCKET, box[2] // BUCKET + 1):
        for by in range(box[1] // BUCKET, box[3] // BUCKET + 1):
            for layer, other, net in shapes.get((bx, by), ()):
                if layer in layers and other[0] < box[2] and other[2] > box[0] \
                        and other[1] < box[3] and other[3] > box[1]:
                    found.add((layer, other, net))
    return found


# ----------------------------------------------------------------------------
# Sites
# ----------------------------------------------------------------------------

def is_fill(master):
    return master.startswith(('DECAP', 'FILLER'))


def is_physical(master):
    return master.startswith(('DECAP', 'FILLER', 'TAPCELL'))


class Sites:
    """Free sites (held by fill) of every row, and the fill on them."""

    def __init__(self, layout, masters):
        self.dbu = layout['dbu']
        # Rows are split around the macros: one entry a height, over the
        # span of all its pieces
        merged = {}
        for row in layout['rows']:
            if row['y'] in merged:
                known = merged[row['y']]
                if known['orient'] != row['orient']:
                    fail(f'rows at {row["y"]} differ in orientation')
                end = max(known['x'] + known['count'] * known['step'], row['x'] + row['count'] * row['step'])
                known['x'] = min(known['x'], row['x'])
                known['count'] = (end - known['x']) // known['step']
            else:
                merged[row['y']] = dict(row)
        rows = sorted(merged.values(), key=lambda row: row['y'])
        self.rows = rows
        self.row_of = {row['y']: index for index, row in enumerate(rows)}
        self.step = rows[0]['step']
        self.height = int(round(masters['TIELOx1' + LIB]['size'][1] * self.dbu))
        self.x0 = min(row['x'] for row in rows)
        count = max((row['x'] - self.x0) // self.step + row['count'] for row in rows)
        self.free = np.zeros((len(rows), count), dtype=bool)
        self.fill = defaultdict(list)
        blocked = []
        for component in layout['components'].values():
            master = masters.get(component['master'])
            if master is None:
                fail(f'no LEF for {component["master"]}')
            width = int(round(master['size'][0] * self.dbu))
            height = int(round(master['size'][1] * self.dbu))
            if is_fill(component['master']):
                row = self.row_of.get(component['y'])
                if row is None:
                    fail(f'fill {component["name"]} is off the rows')
                first = (component['x'] - self.x0) // self.step
                last = first + width // self.step
                self.free[row, first:last] = True
                self.fill[row].append((first, last, component['name']))
            else:
                blocked.append((component['x'], component['y'], component['x'] + width, component['y'] + height))
        # Fill never overlaps a cell, so the free map is exact; macros' halos
        # hold no rows with fill, and are not looked at again.

    def run_free(self, row, first, length):
        if row < 0 or row >= len(self.rows) or first < 0 or first + length > self.free.shape[1]:
            return False
        return bool(self.free[row, first:first + length].all())

    def take(self, row, first, length):
        self.free[row, first:first + length] = False

    def fill_under(self, row, first, length):
        return [name for start, end, name in self.fill[row] if start < first + length and end > first]


# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------

def sites_of(masters, name, dbu, step):
    width = masters[name]['size'][0]
    return int(round(width * dbu)) // step


def pin_boxes(master, x, y, orient, dbu, height, pins=None):
    """Signal pin shapes and the M2 obstructions of a placed cell."""
    rects = [rect for rect in master.get('obs', []) if rect[0] == 'M2']
    for pin in master['pins'].values():
        if pin['use'] in ('POWER', 'GROUND') or (pins is not None and pin['name'] not in pins):
            continue
        rects += pin['rects']
    boxes = []
    for layer, rx0, ry0, rx1, ry1 in rects:
        if orient in ('N', 'FN'):
            bottom, top = ry0, ry1
        else:
            bottom, top = master['size'][1] - ry1, master['size'][1] - ry0
        boxes.append((int(round(x + rx0 * dbu)), int(round(y + bottom * dbu)),
                      int(round(x + rx1 * dbu)), int(round(y + top * dbu))))
    return boxes


# Other nets' wires keep this far from a pin, in database units, for the
# corner and end-of-line spacing on M2 beside the scan flop's M2 pins
PIN_CLEARANCE = 45


def clean(master, x, y, orient, sites, shapes, layers=WIRE_LAYERS):
    """No other net's shape on layers over or beside any signal pin of the cell."""
    margin = PIN_CLEARANCE
    for box in pin_boxes(master, x, y, orient, sites.dbu, sites.height):
        if shapes_over(shapes, (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin), layers):
            return False
    return True


def slots(sites, width, row_low, row_high, first_low, first_high, centre):
    """Free runs of width sites within the window, nearest centre first."""
    found = []
    row_low = max(0, row_low)
    row_high = min(len(sites.rows) - 1, row_high)
    first_low = max(0, first_low)
    first_high = min(sites.free.shape[1] - width, first_high)
    if first_high < first_low:
        return found
    for row in range(row_low, row_high + 1):
        window = sites.free[row, first_low:first_high + width]
        cumulative = np.concatenate(([0], np.cumsum(window)))
        count = first_high - first_low + 1
        starts = np.nonzero((cumulative[width:width + count] - cumulative[:count]) == width)[0]
        y = sites.rows[row]['y'] + sites.height // 2
        for start in starts:
            first = first_low + int(start)
            x = sites.x0 + first * sites.step + width * sites.step // 2
            found.append((abs(x - centre[0]) + abs(y - centre[1]), row, first))
    found.sort()
    return found


def build_group(target, radius, sites, masters, shapes, allowed, layers, tries=200, skip_blocked=False):
    """A whole group near target, or None. Its flop goes on the nearest clean
    free run, and every other cell on the nearest clean free run to the flop
    within a window of a few rows."""
    dbu = sites.dbu
    reach_dbu = int(radius * dbu)
    width_of = {kind: sites_of(masters, name + LIB, dbu, sites.step) for kind, name in CELLS.items()}
    row_low = int((target[1] - reach_dbu - sites.rows[0]['y']) // sites.height)
    row_high = int((target[1] + reach_dbu - sites.rows[0]['y']) // sites.height)
    first_low = (target[0] - reach_dbu - sites.x0) // sites.step
    first_high = (target[0] + reach_dbu - sites.x0) // sites.step
    anchors = slots(sites, width_of['flop'], row_low, row_high, first_low, first_high, target)
    west = int(WINDOW_WEST * dbu) // sites.step
    east = int(WINDOW_EAST * dbu) // sites.step
    attempts = 0
    for distance, row, first in anchors:
        if distance > reach_dbu:
            break
        info = sites.rows[row]
        x = sites.x0 + first * sites.step
        # Near a macro corner the nearest anchors can all lie in a keep-out
        # and use up every try, so with skip_blocked they are passed over
        if skip_blocked and not allowed((x, info['y'], x + width_of['flop'] * sites.step, info['y'] + sites.height)):
            continue
        master = masters['SDFHx1' + LIB]
        if not clean(master, x, info['y'], info['orient'], sites, shapes, layers):
            continue
        attempts += 1
        if attempts > tries:
            break
        taken = [(row, first, width_of['flop'])]
        sites.take(row, first, width_of['flop'])
        placed = [('flop', 'SDFHx1' + LIB, x, info['y'], info['orient'], width_of['flop'])]
        centre = (x + width_of['flop'] * sites.step // 2, info['y'] + sites.height // 2)
        whole = True
        for kind, name in CELLS.items():
            if kind == 'flop':
                continue
            width = width_of[kind]
            spot = None
            for _, cell_row, cell_first in slots(sites, width, row - WINDOW_ROWS, row + WINDOW_ROWS,
                                                  first - west, first + east, centre):
                cell_info = sites.rows[cell_row]
                cell_x = sites.x0 + cell_first * sites.step
                if clean(masters[name + LIB], cell_x, cell_info['y'], cell_info['orient'], sites, shapes, layers):
                    spot = (cell_row, cell_first, cell_x, cell_info)
                    break
            if spot is None:
                whole = False
                break
            cell_row, cell_first, cell_x, cell_info = spot
            sites.take(cell_row, cell_first, width)
            taken.append((cell_row, cell_first, width))
            placed.append((kind, name + LIB, cell_x, cell_info['y'], cell_info['orient'], width))
        footprint = (min(p[2] for p in placed), min(p[3] for p in placed),
                     max(p[2] + p[5] * sites.step for p in placed), max(p[3] + sites.height for p in placed))
        if whole and allowed(footprint):
            fill = []
            for taken_row, taken_first, width in taken:
                fill += sites.fill_under(taken_row, taken_first, width)
            crowding = len(shapes_over(shapes, footprint, ('M1', 'M2')))
            return placed, footprint, crowding, fill
        for taken_row, taken_first, width in taken:
            sites.free[taken_row, taken_first:taken_first + width] = True
    return None


# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

def macros_of(layout, masters):
    boxes = []
    for component in layout['components'].values():
        master = masters[component['master']]
        if component['master'].startswith('fakeram'):
            width = int(round(master['size'][0] * layout['dbu']))
            height = int(round(master['size'][1] * layout['dbu']))
            if component['orient'] in ('E', 'W', 'FE', 'FW'):
                width, height = height, width
            boxes.append((component['name'], component['x'], component['y'],
                          component['x'] + width, component['y'] + height, component['orient']))
    return boxes


def columns_of(macros):
    columns = {}
    for name, x0, y0, x1, y1, orient in macros:
        if x0 in columns:
            column = columns[x0]
            columns[x0] = (x0, min(column[1], y0), x1, max(column[3], y1))
        else:
            columns[x0] = (x0, y0, x1, y1)
    return sorted(columns.values())


def channels_of(columns, narrowest, widest):
    channels = []
    for west, east in zip(columns, columns[1:]):
        gap = east[0] - west[2]
        if narrowest <= gap <= widest:
            low, high = max(west[1], east[1]), min(west[3], east[3])
            if high > low:
                channels.append((west[2], low, east[0], high))
    return channels


def pin_span(layout, prefix):
    low, high = math.inf, -math.inf
    for name, pin in layout['pins'].items():
        if name.startswith(prefix) and pin['rect'] and pin['at']:
            low = min(low, pin['at'][1] + pin['rect'][1])
            high = max(high, pin['at'][1] + pin['rect'][3])
    if low == math.inf:
        fail(f'no pins {prefix}*')
    return low, high


def crossing_bands(layout, macros, core, m6_pitch, band_use):
    """The M6 crossing bands, as the floorplan draws them."""
    dbu = layout['dbu']
    middle = (core[0] + core[2]) / 2
    cur = [box for box in macros if 'u_cur_store' in box[0]]
    cur_x1 = max(box[3] for box in cur)
    cur_y0 = min(box[2] for box in cur)
    cur_y1 = max(box[4] for box in cur)
    inner_west = inner_east = None
    for name, x0, y0, x1, y1, _ in macros:
        if 'u_cur_store' in name:
            continue
        if x0 > core[0] + dbu and x1 < middle:
            inner_west = (x0, x1)
        elif x1 < core[2] - dbu and x0 > middle:
            inner_east = (x0, x1)
    read_band = int(256 * m6_pitch * dbu / band_use)
    cur_low, cur_high = pin_span(layout, 'cur_')
    res_low, res_high = pin_span(layout, 'res_')
    bands = [(core[0], cur_low, cur_x1, cur_high), (inner_east[0], res_low, core[2], res_high)]
    for x0, x1 in (inner_west, inner_east):
        bands.append((x0, cur_y1, x1, cur_y1 + read_band))
        bands.append((x0, cur_y0 - read_band, x1, cur_y0))
    return bands


def overlaps(box, other):
    return box[0] < other[2] and box[2] > other[0] and box[1] < other[3] and box[3] > other[1]


# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------

def reach(points, groups):
    """Manhattan distance from each point to the farthest cell corner of its
    nearest group, in database units, and the index of that group."""
    worst = np.full((len(points), len(groups)), 0, dtype=np.int64)
    for index, group in enumerate(groups):
        far = np.zeros(len(points), dtype=np.int64)
        for _, _, x, y, _, width_sites in group['cells']:
            x1 = x + width_sites * group['step']
            y1 = y + group['height']
            dx = np.maximum(np.abs(points[:, 0] - x), np.abs(points[:, 0] - x1))
            dy = np.maximum(np.abs(points[:, 1] - y), np.abs(points[:, 1] - y1))
            far = np.maximum(far, dx + dy)
        worst[:, index] = far
    nearest = worst.argmin(axis=1)
    return worst[np.arange(len(points)), nearest], nearest


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--row-pitch', type=float, default=20.0)
    parser.add_argument('--group-pitch', type=float, default=40.0)
    parser.add_argument('--reach', type=float, default=30.0)
    parser.add_argument('--reach-margin', type=float, default=2.0)
    parser.add_argument('--channel-min', type=float, default=10.0)
    parser.add_argument('--channel-max', type=float, default=30.0)
    parser.add_argument('--channel-pitch', type=float, default=36.0)
    parser.add_argument('--pin-face', type=float, default=3.0,
                        help='clearance from a macro edge inside a channel, um')
    parser.add_argument('--band-use', type=float, default=0.5)
    parser.add_argument('--pairs', type=int, default=8)
    parser.add_argument('--pair-edge', type=float, default=4.0, help='clearance of the pairs from the core edge, um')
    parser.add_argument('--pair-prefix', default='u_ring_node.u_revision.u_tie_')
    parser.add_argument('--ring', default='u_ring_node.')
    parser.add_argument('--max-groups', type=int, default=90)
    parser.add_argument('--channel-bands', action='store_true',
                        help='give every channel a group inside each M6 band that crosses it')
    parser.add_argument('--channel-counts', action='store_true',
                        help='report the groups between the macro columns of each channel, mouths included, '
                             'and the mean reach')
    parser.add_argument('--skip-blocked', action='store_true',
                        help='pass over flop sites inside a keep-out or band without counting them as tries')
    parser.add_argument('--channel-radii', default='6,12,18',
                        help='search radii of a channel group, um, tried in turn on each choice of layers')
    parser.add_argument('--cell-pin-clearance', type=int, default=0,
                        help='keep every spare pin this far, in nm, from the signal pins of placed cells on M1 and '
                             'M2, so that the router can reach those pins beside the blocked spare pins (0: off)')
    parser.add_argument('--clock-m3-clear', action='store_true',
                        help='keep a group placed clear of M1 and M2 alone clear of clock nets on M3 too, '
                             'since no clock net may be routed again')
    args = parser.parse_args()

    masters, pitch = read_lefs(args.lef)
    for kind, name in CELLS.items():
        if name + LIB not in masters:
            fail(f'no LEF for {name + LIB}')
    layout = read_def(args.def_file)
    dbu = layout['dbu']
    sites = Sites(layout, masters)
    shapes = layout['shapes']
    if args.cell_pin_clearance:
        grow = int(round(args.cell_pin_clearance * dbu / 1000)) - PIN_CLEARANCE
        for component in layout['components'].values():
            if is_physical(component['master']) or component['master'] not in masters \
                    or component['master'].startswith('fakeram'):
                continue
            master = masters[component['master']]
            for box in pin_boxes(master, component['x'], component['y'], component['orient'], dbu, sites.height):
                add_shape(shapes, 'M1', (box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow),
                          component['name'])
    lower_layers = ('M1', 'M2')
    if args.clock_m3_clear:
        for entries in shapes.values():
            entries.extend([(CLOCK_M3, box, net) for layer, box, net in entries
                            if layer == 'M3' and net in layout['clock_nets']])
        lower_layers = ('M1', 'M2', CLOCK_M3)
    rows = sites.rows
    core = (sites.x0, rows[0]['y'], sites.x0 + rows[0]['count'] * sites.step, rows[-1]['y'] + sites.height)
    macros = macros_of(layout, masters)
    columns = columns_of(macros)
    channels = channels_of(columns, int(args.channel_min * dbu), int(args.channel_max * dbu))
    bands = crossing_bands(layout, macros, core, pitch['M6'], args.band_use)
    face = int(args.pin_face * dbu)
    keep_out = [(x0 - face, y0 - face, x1 + face, y1 + face) for _, x0, y0, x1, y1, _ in macros]

    def allowed(box):
        return not any(overlaps(box, other) for other in keep_out + bands)

    def clear_of_macros(box):
        return not any(overlaps(box, other) for other in keep_out)

    logic = []
    for component in layout['components'].values():
        master = masters[component['master']]
        if is_physical(component['master']) or component['master'].startswith('fakeram'):
            continue
        width = master['size'][0] * dbu
        height = master['size'][1] * dbu
        logic.append((component['x'] + width / 2, component['y'] + height / 2))
    points = np.array(logic, dtype=np.int64)

    groups = []
    log = []

    # Where no place is clear of M3 over the pins, M3 wires may lie over them,
    # since a pin is reached on M1 and M2. Where no place is clear of the M6
    # crossing bands, a group may stand in one. The report names such groups.
    def in_band(box):
        return any(overlaps(box, band) for band in bands)

    def inside_band(box):
        return in_band(box) and clear_of_macros(box)

    def place_group(target, radius_steps, origin, band_allowed=False, band_only=False):
        choices = [(WIRE_LAYERS, allowed), (lower_layers, allowed)]
        if band_allowed:
            choices += [(WIRE_LAYERS, clear_of_macros), (lower_layers, clear_of_macros)]
        if band_only:
            choices = [(WIRE_LAYERS, inside_band), (lower_layers, inside_band)]
        for layers, where in choices:
            for radius in radius_steps:
                found = build_group(target, radius, sites, masters, shapes, where, layers,
                                    skip_blocked=args.skip_blocked)
                if found is None:
                    continue
                placed, footprint, crowding, fill = found
                groups.append({'name': f'g{len(groups):02d}', 'cells': placed, 'footprint': footprint,
                               'crowding': crowding, 'origin': origin, 'target': target, 'fill': fill,
                               'step': sites.step, 'height': sites.height, 'layers': layers,
                               'in_band': in_band(footprint)})
                return True
        log.append(f'no site within {radius_steps[-1]} um of ({target[0] / dbu:.1f}, {target[1] / dbu:.1f}) '
                   f'for a {origin} group')
        return False

    # Staggered grid over the standard-cell area
    row_pitch = int(args.row_pitch * dbu)
    group_pitch = int(args.group_pitch * dbu)
    y = core[1] + row_pitch // 2
    line = 0
    while y < core[3]:
        x = core[0] + group_pitch // 2 + (group_pitch // 2 if line % 2 else 0)
        while x < core[2]:
            target = (x, y)
            inside = any(x0 - face <= x <= x1 + face and y0 <= y <= y1 for _, x0, y0, x1, y1, _ in macros)
            in_channel = any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in channels)
            near = np.abs(points[:, 0] - x) + np.abs(points[:, 1] - y)
            if not inside and not in_channel and near.min() < args.reach * dbu:
                place_group(target, (4, 8, 12, 16), 'grid')
            x += group_pitch
        y += row_pitch
        line += 1

    # Channels: a group at each mouth and at even steps between
    channel_radii = tuple(int(value) if float(value).is_integer() else float(value)
                          for value in args.channel_radii.split(','))
    for x0, y0, x1, y1 in channels:
        middle = (x0 + x1) // 2
        span = y1 - y0
        count = max(2, math.ceil(span / (args.channel_pitch * dbu)) + 1)
        for index in range(count):
            target = (middle, y0 + int(span * index / (count - 1)))
            if any(band[0] <= target[0] <= band[2] and band[1] <= target[1] <= band[3] for band in bands):
                continue
            place_group(target, channel_radii, 'channel')
        # Groups inside each M6 band across the channel
        if args.channel_bands:
            for band in bands:
                low, high = max(band[1], y0), min(band[3], y1)
                if band[0] <= middle <= band[2] and high > low:
                    place_group((middle, (low + high) // 2), channel_radii, 'channel', band_only=True)

    # Groups added where a logic cell is still out of reach
    limit = (args.reach - args.reach_margin) * dbu
    while len(groups) < args.max_groups:
        distance, nearest = reach(points, groups)
        worst = int(distance.argmax())
        if distance[worst] <= limit:
            break
        target = (int(points[worst, 0]), int(points[worst, 1]))
        if not place_group(target, (4, 8, 12, 16, 20, 24), 'reach', band_allowed=True):
            break
    distance, nearest = reach(points, groups)

    # Revision pairs beside the ring node, south of its centre
    ring = [component for component in layout['components'].values()
            if component['name'].replace('\\', '').startswith(args.ring)
            and not is_physical(component['master'])]
    if not ring:
        fail(f'no cells {args.ring}*')
    ring_x = sum(component['x'] for component in ring) // len(ring)
    ring_y = sum(component['y'] for component in ring) // len(ring)
    edge = int(args.pair_edge * dbu)
    pairs = []
    anchor = (ring_x, ring_y)
    pair_width = sum(sites_of(masters, name + LIB, dbu, sites.step) for name in PAIR_MASTERS)
    for bit in range(args.pairs):
        spot = None
        for _, row, first in slots(sites, pair_width, 0, len(sites.rows) - 1,
                                   (anchor[0] - 20 * dbu - sites.x0) // sites.step,
                                   (anchor[0] + 20 * dbu - sites.x0) // sites.step, anchor):
            info = sites.rows[row]
            x = sites.x0 + first * sites.step
            cells = []
            for kind, name in zip(('hi', 'lo'), PAIR_MASTERS):
                width = sites_of(masters, name + LIB, dbu, sites.step)
                cells.append((kind, name + LIB, x, info['y'], info['orient'], width))
                x += width * sites.step
            box = (cells[0][2], info['y'], x, info['y'] + sites.height)
            away = min(box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3]) >= edge
            if away and allowed(box) and all(clean(masters[c[1]], c[2], c[3], c[4], sites, shapes) for c in cells):
                spot = (row, first, cells)
                break
        if spot is None:
            fail(f'no site for revision pair {bit} within 20 um of the ring node')
        row, first, cells = spot
        sites.take(row, first, pair_width)
        pairs.append({'bit': bit, 'cells': cells, 'fill': sites.fill_under(row, first, pair_width)})

    # Records
    with open(args.tcl, 'w') as stream:
        stream.write('# Generated by scripts/spare_sites.py from ' + args.def_file + '\n')
        stream.write('set spare_groups {\n')
        for group in groups:
            stream.write(f'    {{{group["name"]}\n')
            for kind, master, x, y, orient, _ in group['cells']:
                stream.write(f'        {{{kind} {master} {x} {y} {orient}}}\n')
            stream.write('    }\n')
        stream.write('}\n')
        stream.write('set revision_pairs {\n')
        for pair in pairs:
            cells = ' '.join(f'{{{kind} {master} {x} {y} {orient}}}'
                             for kind, master, x, y, orient, _ in pair['cells'])
            stream.write(f'    {{{pair["bit"]} {cells}}}\n')
        stream.write('}\n')

    with open(args.report, 'w') as stream:
        stream.write(f'spare sites: {len(groups)} groups, {len(pairs)} revision pairs\n')
        for group in groups:
            x0, y0, x1, y1 = group['footprint']
            layers = [layer for layer in group['layers'] if layer != CLOCK_M3]
            clock = ' and clock M3' if CLOCK_M3 in group['layers'] else ''
            stream.write(f'group {group["name"]} {group["origin"]:8s} clear of {"-".join(layers[::len(layers) - 1])}{clock} '
                         f'{"in a band " if group["in_band"] else ""}'
                         f'({x0 / dbu:8.3f} {y0 / dbu:8.3f}) ({x1 / dbu:8.3f} {y1 / dbu:8.3f}) '
                         f'M1/M2 shapes over {group["crowding"]:3d}, fill {len(group["fill"])}\n')
        for pair in pairs:
            kind, master, x, y, orient, _ = pair['cells'][0]
            stream.write(f'pair {pair["bit"]} ({x / dbu:8.3f} {y / dbu:8.3f}) {orient}\n')
        order = np.argsort(-distance)[:10]
        for index in order:
            stream.write(f'reach {distance[index] / dbu:6.2f} um from ({points[index, 0] / dbu:8.3f} '
                         f'{points[index, 1] / dbu:8.3f}) to group {groups[nearest[index]]["name"]}\n')
        for line_text in log:
            stream.write(line_text + '\n')
        if args.channel_counts:
            for index, (x0, y0, x1, y1) in enumerate(channels):
                inside = [group for group in groups if x0 <= group['footprint'][0] and group['footprint'][2] <= x1]
                stream.write(f'channel {index} ({x0 / dbu:8.3f} {y0 / dbu:8.3f}) ({x1 / dbu:8.3f} {y1 / dbu:8.3f}) '
                             f'{len(inside)} groups, {sum(group["in_band"] for group in inside)} in a band: '
                             f'{" ".join(group["name"] for group in inside)}\n')
            stream.write(f'spare sites: mean reach {distance.mean() / dbu:.2f} um\n')
        stream.write(f'spare sites: largest reach {distance.max() / dbu:.2f} um over {len(points)} logic cells\n')
    print(open(args.report).read().splitlines()[0])
    print(f'spare sites: largest reach {distance.max() / dbu:.2f} um over {len(points)} logic cells')
    for line_text in log:
        print('spare sites: ' + line_text)
    if distance.max() > args.reach * dbu:
        fail(f'a logic cell lies {distance.max() / dbu:.2f} um from its nearest group')


if __name__ == '__main__':
    main()
