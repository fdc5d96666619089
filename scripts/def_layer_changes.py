#!/usr/bin/env python3
# ============================================================================
# def_layer_changes.py
# Wires and vias added and removed between two DEFs
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

SECTIONS = (('SPECIALNETS', 'special'), ('NETS', 'signal'))
WIRING = ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD')
ATTRIBUTES = ('USE', 'SOURCE', 'WEIGHT', 'ORIGINAL', 'PATTERN', 'ESTCAP', 'FIXEDBUMP', 'FREQUENCY',
              'NONDEFAULTRULE', 'SHIELDNET', 'XTALK', 'PROPERTY', 'VOLTAGE')
NAMES_SHOWN = 6


class DefError(Exception):
    pass


# ----------------------------------------------------------------------------
# Layers and vias
# ----------------------------------------------------------------------------

def read_tech(lef_paths):
    """Routing and cut layers in stack order, and the layers of every LEF via."""
    layers = []
    kinds = {}
    vias = {}
    for path in lef_paths:
        layer = via = None
        for line in open(path):
            words = line.replace(';', ' ').split()
            if not words:
                continue
            if words[0] == 'LAYER' and via is None and len(words) > 1:
                layer = words[1]
            elif words[0] == 'TYPE' and layer:
                if words[1] in ('ROUTING', 'CUT') and layer not in kinds:
                    layers.append(layer)
                    kinds[layer] = words[1]
            elif words[0] == 'VIA' and len(words) > 1:
                via = words[1]
                vias[via] = []
                layer = None
            elif words[0] == 'LAYER' and via:
                vias[via].append(words[1])
            elif words[0] == 'END' and len(words) > 1 and words[1] in (layer, via):
                layer = via = None
    if not any(kind == 'CUT' for kind in kinds.values()):
        raise DefError('the LEF files define no cut layer')
    return layers, kinds, vias


def via_layers(name, vias, kinds):
    """Cut layer and the two routing layers of a via."""
    layers = vias.get(name)
    if not layers:
        raise DefError(f'via {name} is defined neither in the DEF nor in the LEF')
    cuts = sorted({layer for layer in layers if kinds.get(layer) == 'CUT'})
    metals = sorted({layer for layer in layers if kinds.get(layer) == 'ROUTING'})
    if len(cuts) != 1 or len(metals) != 2:
        raise DefError(f'via {name} has layers {" ".join(layers)}')
    return cuts[0], metals


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def section(text, name, path):
    match = re.search(r'^%s\s+(\d+)\s*;(.*?)^END %s\b' % (name, name), text, re.M | re.S)
    if not match:
        return None
    statements = [part.strip() for part in match.group(2).split(';') if part.strip()]
    if len(statements) != int(match.group(1)):
        raise DefError(f'{path}: {name} declares {match.group(1)} items and holds {len(statements)}')
    return statements


def read_def_vias(text, path):
    vias = {}
    for statement in section(text, 'VIAS', path) or []:
        words = statement.split()
        if words[0] != '-' or len(words) < 2:
            raise DefError(f'{path}: cannot read via "{statement[:80]}"')
        layers = re.search(r'\+ LAYERS (\S+) (\S+) (\S+)', statement)
        vias[words[1]] = list(layers.groups()) if layers else re.findall(r'\+ (?:RECT|POLYGON) (\S+)', statement)
    return vias


def number(word, previous, path, net):
    if word == '*':
        if previous is None:
            raise DefError(f'{path}: net {net} starts a path with *')
        return previous
    try:
        return int(word)
    except ValueError:
        raise DefError(f'{path}: net {net} has "{word}" where a coordinate belongs') from None


class Wiring:
    """Shapes of one net statement, as (kind, layer, key) items."""

    def __init__(self, statement, special, path, kinds, vias):
        self.path = path
        self.kinds = kinds
        self.vias = vias
        self.special = special
        self.items = Counter()
        self.clock = False
        tokens = statement.replace('(', ' ( ').replace(')', ' ) ').split()
        if len(tokens) < 2 or tokens[0] != '-':
            raise DefError(f'{path}: cannot read net "{statement[:80]}"')
        self.name = tokens[1].replace('\\', '')
        self.tokens = tokens
        self.position = 2
        self.parse()

    def fail(self, message):
        raise DefError(f'{self.path}: net {self.name}: {message}')

    def take(self):
        if self.position >= len(self.tokens):
            self.fail('ends early')
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def point(self, previous):
        if self.take() != '(':
            self.fail('expected a point')
        words = []
        while self.peek() != ')':
            words.append(self.take())
        self.take()
        if len(words) not in (2, 3):
            self.fail(f'point ( {" ".join(words)} )')
        x = number(words[0], previous and previous[0], self.path, self.name)
        y = number(words[1], previous and previous[1], self.path, self.name)
        extension = int(words[2]) if len(words) == 3 and words[2] != '*' else None
        return x, y, extension

    def parse(self):
        while self.peek() == '(':
            self.take()
            while self.peek() not in (')', None):
                self.take()
            self.take()
        while self.peek() is not None:
            if self.take() != '+':
                self.fail(f'unexpected "{self.tokens[self.position - 1]}"')
            keyword = self.take()
            if keyword in WIRING:
                self.wiring()
            elif keyword == 'USE':
                self.clock = self.take() == 'CLOCK'
            elif keyword in ('RECT', 'POLYGON') and self.special:
                self.shape(keyword)
            elif keyword == 'VIA' and self.special:
                name = self.take()
                while self.peek() == '(':
                    x, y, _ = self.point(None)
                    self.via(name, None, (x, y))
            elif keyword in ATTRIBUTES:
                while self.peek() not in ('+', None):
                    self.take()
            else:
                self.fail(f'"+ {keyword}" is not read by this script')

    def shape(self, keyword):
        layer = self.take()
        if layer == 'MASK':
            self.take()
            layer = self.take()
        points = []
        while self.peek() == '(':
            points.append(self.point(points[-1] if points else None)[:2])
        if len(points) < 2:
            self.fail(f'{keyword} on {layer} with {len(points)} points')
        self.add_wire(layer, (keyword,) + tuple(points))

    def add_wire(self, layer, key):
        if self.kinds.get(layer) != 'ROUTING':
            self.fail(f'wire on {layer}, which is no routing layer')
        self.items[('wire', layer, key)] += 1

    def via(self, name, layer, at):
        cut, metals = via_layers(name, self.vias, self.kinds)
        if layer is not None and layer not in metals:
            self.fail(f'via {name} at {at} does not touch {layer}')
        self.items[('via', cut, (name,) + tuple(at))] += 1
        return metals[1] if layer == metals[0] else metals[0]

    def wiring(self):
        while True:
            layer = self.take()
            width = None
            attributes = []
            if self.special:
                width = self.take()
                if not re.fullmatch(r'\d+', width):
                    self.fail(f'width "{width}" on {layer}')
            while self.peek() in ('TAPER', 'TAPERRULE', 'STYLE', '+'):
                word = self.take()
                if word == '+':
                    attribute = self.take()
                    if attribute not in ('SHAPE', 'STYLE'):
                        self.fail(f'"+ {attribute}" inside the wiring')
                    attributes.append((attribute, self.take()))
                elif word == 'TAPER':
                    attributes.append((word,))
                else:
                    attributes.append((word, self.take()))
            self.path_points(layer, width, tuple(attributes))
            if self.peek() != 'NEW':
                return
            self.take()

    def path_points(self, layer, width, attributes):
        previous = None
        mask = None
        started = False
        while True:
            token = self.peek()
            if token == '(':
                at = self.point(previous)
                if previous is not None and started:
                    ends = tuple(sorted((previous, at)))
                    self.add_wire(layer, ('path', ends, width, attributes, mask))
                previous = at
                started = True
                mask = None
            elif token == 'MASK':
                self.take()
                mask = self.take()
            elif token == 'RECT':
                self.take()
                if previous is None or self.take() != '(':
                    self.fail('RECT without a point')
                deltas = [self.take() for _ in range(4)]
                if self.take() != ')':
                    self.fail('RECT with other than four numbers')
                deltas = [int(value) for value in deltas]
                self.add_wire(layer, ('rect', previous[0] + deltas[0], previous[1] + deltas[1],
                                      previous[0] + deltas[2], previous[1] + deltas[3], mask))
                mask = None
            elif token == 'VIRTUAL':
                self.take()
                previous = self.point(previous)
            elif token is not None and token not in ('NEW', '+') and previous is not None:
                name = self.take()
                orient = None
                if self.peek() in ('N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW'):
                    orient = self.take()
                layer = self.via(name, layer, (previous[0], previous[1], orient, mask))
                mask = None
            else:
                if previous is None:
                    self.fail(f'wiring on {layer} without a point')
                return


def read_wiring(path, kinds, lef_vias):
    """Every net's shapes by (section kind, net name), with the clock nets."""
    text = open(path).read()
    if not re.search(r'^UNITS DISTANCE MICRONS \d+', text, re.M):
        raise DefError(f'{path} gives no UNITS')
    vias = dict(lef_vias)
    vias.update(read_def_vias(text, path))
    nets = {}
    clocks = set()
    for name, kind in SECTIONS:
        statements = section(text, name, path)
        if statements is None:
            if name == 'NETS':
                raise DefError(f'{path} has no NETS section')
            continue
        for statement in statements:
            wiring = Wiring(statement, kind == 'special', path, kinds, vias)
            if (kind, wiring.name) in nets:
                raise DefError(f'{path}: {name} lists {wiring.name} twice')
            nets[(kind, wiring.name)] = wiring.items
            if wiring.clock:
                clocks.add(wiring.name)
    return nets, clocks


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def rule(widths):
    return '  '.join('=' * width for width in widths)


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = [rule(widths), '  '.join(f'{str(text):{width}s}' for text, width in zip(header, widths)).rstrip(),
             rule(widths)]
    for row in rows:
        lines.append('  '.join(f'{str(text):{width}s}' for text, width in zip(row, widths)).rstrip())
    lines.append(rule(widths))
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser(description='Wires and vias added and removed per layer between two DEFs')
    parser.add_argument('--old', required=True, help='DEF before the change')
    parser.add_argument('--new', required=True, help='DEF after the change')
    parser.add_argument('--lef', action='append', required=True, help='technology LEF with layers and vias')
    args = parser.parse_args()

    try:
        layers, kinds, lef_vias = read_tech(args.lef)
        old, old_clocks = read_wiring(args.old, kinds, lef_vias)
        new, new_clocks = read_wiring(args.new, kinds, lef_vias)
    except (OSError, DefError, ValueError, IndexError) as error:
        print(f'layer changes: FAIL: cannot run: {type(error).__name__}: {error}')
        return 1

    # Shapes by net and layer
    changes = Counter()
    nets_on = defaultdict(set)
    for key in sorted(set(old) | set(new)):
        kind, net = key
        before = old.get(key, Counter())
        after = new.get(key, Counter())
        if before == after:
            continue
        for sign, items in (('added', after - before), ('removed', before - after)):
            for (shape, layer, _), count in items.items():
                changes[(layer, kind, shape, sign)] += count
                changes[(net, kind, layer, shape, sign)] += count
                nets_on[layer].add((kind, net))

    changed_nets = sorted({net for entries in nets_on.values() for net in entries})
    print(f'layer changes: {args.old} -> {args.new}')
    print(f'layer changes: {len(old)} and {len(new)} nets with wiring sections, '
          f'{len(changed_nets)} with shapes changed')
    print()

    # Wires on routing layers, vias on cut layers
    header = ('Layer', 'Shapes', 'Signal +', 'Signal -', 'Special +', 'Special -', 'Nets')
    clocks = old_clocks | new_clocks
    rows = []
    for layer in layers:
        shape = 'wire' if kinds[layer] == 'ROUTING' else 'via'
        counts = [changes[(layer, kind, shape, sign)] for kind in ('signal', 'special')
                  for sign in ('added', 'removed')]
        names = [net + (' (clock)' if net in clocks else '') + (' (special)' if kind == 'special' else '')
                 for kind, net in sorted(nets_on.get(layer, ()))]
        shown = ', '.join(names[:NAMES_SHOWN])
        if len(names) > NAMES_SHOWN:
            shown += f' and {len(names) - NAMES_SHOWN} more'
        rows.append((layer, shape + 's', *counts, f'{len(names)}: {shown}' if names else '0'))
    print(table(header, rows))
    print()

    by_net = []
    for kind, net in changed_nets:
        for layer in layers:
            shape = 'wire' if kinds[layer] == 'ROUTING' else 'via'
            added = changes[(net, kind, layer, shape, 'added')]
            removed = changes[(net, kind, layer, shape, 'removed')]
            if added or removed:
                label = net + (' (clock)' if net in clocks else '')
                by_net.append((label, kind, layer, shape + 's', f'+{added}', f'-{removed}'))
    if by_net:
        print(table(('Net', 'Kind', 'Layer', 'Shapes', 'Added', 'Removed'), by_net))
    else:
        print('layer changes: no wire or via differs')
    return 0


if __name__ == '__main__':
    sys.exit(main())
