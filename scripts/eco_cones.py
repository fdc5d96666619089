#!/usr/bin/env python3
# ============================================================================
# eco_cones.py
# Changed register cones of a resynthesized netlist
# ============================================================================
"""Find the registers whose next state differs between the routed netlist and
a netlist synthesized from changed RTL, and write the cells that drive them in
the new netlist as a patch for the routed database.

Both netlists are simulated on the same random values of their primary
inputs, register outputs and macro outputs. A cone is copied back from each
changed register's D input and cut at every net whose values equal those of
a net in the routed netlist. The equivalence check of the patched netlist
against the changed RTL is the proof; the simulation only chooses the cuts.
"""

import argparse
import gzip
import json
import random
import re
import sys
from collections import defaultdict

WIDTH = 16384
MASK = (1 << WIDTH) - 1

# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------

def read_liberty(paths):
    """Output pin functions and input pins of every cell, by master name."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            end = text.find('\n  cell (', start)
            body = text[start:end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r'\n\s*(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                pin_body = body[pin.end():pin.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', pin_body.split('timing (')[0]
                                     .split('internal_power')[0])
                pins[pin.group(1)] = (direction.group(1) if direction else '',
                                      function.group(1) if function else None)
            cells[name] = pins
    return cells


TOKEN = re.compile(r'\s*(?:(\w+)|(.))')


def compile_function(text):
    """Liberty's !, ', *, &, +, |, ^ and parentheses as a Python expression."""
    tokens = [name or symbol for name, symbol in TOKEN.findall(text) if (name or symbol).strip()]
    names = []
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == '!':
            return '(MASK ^ %s)' % primary()
        if token == '(':
            inner = disjunction()
            if take() != ')':
                raise ValueError('unbalanced function %r' % text)
            result = '(%s)' % inner
        elif token in ('0', '1'):
            result = 'MASK' if token == '1' else '0'
        elif re.match(r'\w+$', token):
            names.append(token)
            result = 'v[%r]' % token
        else:
            raise ValueError('unknown symbol %r in function %r' % (token, text))
        while peek() == "'":
            take()
            result = '(MASK ^ %s)' % result
        return result

    def conjunction():
        terms = [primary()]
        while peek() in ('*', '&') or (peek() is not None and peek() not in ('+', '|', '^', ')')):
            if peek() in ('*', '&'):
                take()
            terms.append(primary())
        return ' & '.join(terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == '^':
            take()
            terms.append(conjunction())
        return ' ^ '.join('(%s)' % term for term in terms)

    def disjunction():
        terms = [exclusive()]
        while peek() in ('+', '|'):
            take()
            terms.append(exclusive())
        return ' | '.join('(%s)' % term for term in terms)

    expression = disjunction()
    if position[0] != len(tokens):
        raise ValueError('unparsed function %r' % text)
    return compile(expression, text, 'eval'), sorted(set(names))


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;', re.S | re.M)
PIN = re.compile(r'\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)')
PORT = re.compile(r'^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);', re.M)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(');') + 2:]
        self.inputs, self.outputs = [], []
        for kind, _, high, low, names in PORT.findall(body):
            for name in names.split(','):
                name = name.strip()
                bits = [name] if not high else ['%s[%d]' % (name, i)
                                                 for i in range(int(low), int(high) + 1)]
                (self.inputs if kind == 'input' else self.outputs).extend(bits)
        self.cells = {}
        for master, name, pins in INSTANCE.findall(body):
            if master in ('module', 'input', 'output', 'wire', 'assign'):
                continue
            connections = {}
            for pin, net in PIN.findall(pins):
                if net.startswith('{'):
                    bits = [clean(bit) for bit in re.findall(r'\\\S+\s|[^{},\s]+', net[1:-1])]
                    for index, bit in enumerate(reversed(bits)):
                        connections['%s[%d]' % (pin, index)] = bit
                elif net:
                    connections[pin] = clean(net)
            self.cells[clean(name)] = (master, connections)


def is_sequential(master):
    return bool(re.match(r'(DFF|SDF|ASYNC|DHL|DLL|ICG|fakeram)', master))


def pin_kind(kinds, pin):
    """Direction of a pin, or of the bus that a bit such as rd_out[3] belongs to."""
    if pin in kinds:
        return kinds[pin][0]
    bus = re.sub(r'\[\d+\]$', '', pin)
    return kinds.get(bus, kinds.get(bus + '[0]', (None,)))[0]


def is_register(master):
    return bool(re.match(r'(DFF|SDF)', master))


def analyse(netlist, library, drawn):
    """Driver and loads of each net, and the simulated values of every net.

    Primary inputs, register outputs and the outputs of macros and clock
    gates take the values that drawn() gives their name, so that both
    netlists see the same ones. QN reads the complement of Q.
    """
    drivers, loads = {}, defaultdict(list)
    for name, (master, pins) in netlist.cells.items():
        kinds = library.get(master)
        if kinds is None:
            if pins:
                raise SystemExit('eco cones: no Liberty for %s (%s)' % (master, name))
            continue
        for pin, net in pins.items():
            kind = pin_kind(kinds, pin)
            if kind is None:
                raise SystemExit('eco cones: %s has no pin %s' % (master, pin))
            if kind == 'output':
                if net in drivers:
                    raise SystemExit('eco cones: net %s has two drivers' % net)
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    values = {"1'b0": 0, "1'b1": MASK}
    for net in netlist.inputs:
        values[net] = drawn(('port', net))
    for net, (name, pin) in drivers.items():
        master = netlist.cells[name][0]
        if is_sequential(master) or library[master].get(pin, ('', None))[1] is None:
            if pin == 'QN':
                values[net] = MASK ^ drawn(('cell', name, 'Q'))
            else:
                values[net] = drawn(('cell', name, pin))

    compiled = {}
    for start in drivers:
        stack = [start]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current not in drivers:
                raise SystemExit('eco cones: net %s has no driver' % current)
            name, pin = drivers[current]
            master, pins = netlist.cells[name]
            key = (master, pin)
            if key not in compiled:
                compiled[key] = compile_function(library[master][pin][1])
            code, names = compiled[key]
            missing = [pins[n] for n in names if pins[n] not in values]
            if missing:
                stack.extend(missing)
                continue
            values[current] = eval(code, {'MASK': MASK}, {'v': {n: values[pins[n]] for n in names}}) & MASK
            stack.pop()
    return drivers, loads, values


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

def tcl_word(text):
    text = str(text)
    if re.search(r'[{}\\]', text):
        raise SystemExit('eco cones: cannot write %r as a Tcl word' % text)
    return '{%s}' % text


def tcl_value(value):
    """Dicts and lists as Tcl lists, strings as braced words."""
    if isinstance(value, dict):
        return '{%s}' % ' '.join('%s %s' % (tcl_word(key), tcl_value(item)) for key, item in value.items())
    if isinstance(value, list):
        return '{%s}' % ' '.join(tcl_value(item) for item in value)
    return tcl_word(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--old', required=True, help='netlist of the routed database')
    parser.add_argument('--new', required=True, help='netlist synthesized from the changed RTL')
    parser.add_argument('--def', dest='layout', required=True, help='routed DEF, for locations')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--out', required=True, help='patch, as JSON')
    parser.add_argument('--tcl', help='the same patch as a Tcl dict, for the layout stage')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--changed', action='append', default=[],
                        help='pattern of registers whose next state the change reaches, '
                             'whatever the simulation shows')
    parser.add_argument('--prefix', default='eco',
                        help='start of the names of new cells and nets, apart from those of earlier ECOs')
    parser.add_argument('--no-port-cuts', action='store_true',
                        help='never cut at an output port net, which must drive its port alone')
    parser.add_argument('--ties', help='pattern of instanced tie cells that the layout stage places by '
                                       'name: their outputs and every net they reach are never cut')
    parser.add_argument('--ignore-output', action='append', default=[],
                        help='pattern of outputs that the synthesized netlist leaves out, such as scan outputs')
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    old, new = Netlist(args.old), Netlist(args.new)

    generator = random.Random(args.seed)
    values_drawn = {}

    def drawn(key):
        if key not in values_drawn:
            values_drawn[key] = generator.getrandbits(WIDTH)
        return values_drawn[key]

    old_drivers, old_loads, old_values = analyse(old, library, drawn)
    new_drivers, new_loads, new_values = analyse(new, library, drawn)

    def register_d(netlist, name):
        return netlist.cells[name][1].get('D')

    def registers(netlist):
        return {name for name, (master, _) in netlist.cells.items() if is_register(master)}

    old_registers, new_registers = registers(old), registers(new)
    missing = sorted(old_registers - new_registers)
    added = sorted(new_registers - old_registers)

    changed = []
    for name in sorted(new_registers & old_registers):
        if new_values[register_d(new, name)] != old_values[register_d(old, name)] \
                or any(re.fullmatch(pattern, name) for pattern in args.changed):
            changed.append(name)

    differing_outputs = [port for port in new.outputs
                         if new_values.get(port) != old_values.get(port)
                         and not any(re.fullmatch(pattern, port) for pattern in args.ignore_output)]

    # Nets that a new register reaches are never cut, since a difference
    # that needs a rare state of the new registers can hide from the
    # simulation.
    # The same holds for the outputs of instanced tie cells, whose constant
    # would otherwise match a folded constant of the routed netlist.
    ties = {name: (master, pins) for name, (master, pins) in new.cells.items()
            if args.ties and re.fullmatch(args.ties, name)}
    tie_nets = {}
    for name, (master, pins) in ties.items():
        for pin, net in pins.items():
            if pin_kind(library[master], pin) == 'output':
                tie_nets[net] = name
    tainted = set()
    todo = [pins['QN'] for name, (master, pins) in new.cells.items() if name in added and 'QN' in pins]
    todo += list(tie_nets)
    while todo:
        net = todo.pop()
        if net in tainted:
            continue
        tainted.add(net)
        for name, pin in new_loads.get(net, []):
            master, pins = new.cells[name]
            if is_register(master):
                continue
            for output_pin, output_net in pins.items():
                if pin_kind(library[master], output_pin) == 'output':
                    todo.append(output_net)

    # Macro and clock gate inputs must not change
    differing_pins = []
    for name, (master, pins) in new.cells.items():
        if not re.match(r'(fakeram|ICG)', master):
            continue
        for pin, net in pins.items():
            if pin_kind(library[master], pin) == 'input' and pin not in ('CLK', 'clk'):
                old_net = old.cells.get(name, (None, {}))[1].get(pin)
                if old_net is None or new_values.get(net) != old_values.get(old_net):
                    differing_pins.append('%s/%s' % (name, pin))

    # Locations of the routed cells
    locations = {}
    with open(args.layout) as handle:
        text = handle.read()
    section = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    for match in re.finditer(r'-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', section):
        locations[match.group(1).replace('\\', '')] = (int(match.group(3)), int(match.group(4)))

    by_value = defaultdict(list)
    port_nets = set(old.outputs) if args.no_port_cuts else set()
    for net, value in old_values.items():
        if net in old_drivers and net not in port_nets:
            by_value[value].append(net)

    def anchor_of(register):
        if register in locations:
            return locations[register]
        prefix = register.split('.')[0] + '.'
        points = [locations[name] for name in old_registers if name.startswith(prefix) and name in locations]
        return (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))

    def choose(candidates, anchor):
        def rank(net):
            name, _ = old_drivers[net]
            flop = is_sequential(old.cells[name][0])
            x, y = locations.get(name, anchor)
            return (not flop, abs(x - anchor[0]) + abs(y - anchor[1]), net)
        return min(candidates, key=rank)

    cone_cells = {}
    cuts = {}
    roots = [(name, register_d(new, name)) for name in changed + added]
    for register, d_net in roots:
        anchor = anchor_of(register)
        todo = [d_net]
        while todo:
            net = todo.pop()
            if net in cuts or net.startswith("1'b"):
                continue
            value = new_values[net]
            if net in new.inputs:
                # A port reaches the layout's logic through its port buffer
                cuts[net] = choose(by_value[value], anchor) if value in by_value else net
                continue
            if value in by_value and net not in tainted and not (net == d_net and register in changed):
                cuts[net] = choose(by_value[value], anchor)
                continue
            name, pin = new_drivers[net]
            master, pins = new.cells[name]
            if name in ties:
                cuts[net] = None
                continue
            if is_register(master):
                if name not in added:
                    raise SystemExit('eco cones: register %s feeds the cone but matches no net' % name)
                cuts[net] = None
                continue
            if is_sequential(master):
                raise SystemExit('eco cones: cone reaches %s (%s)' % (name, master))
            if name in cone_cells:
                continue
            cone_cells[name] = master
            for input_pin, input_net in pins.items():
                if pin_kind(library[master], input_pin) == 'input':
                    todo.append(input_net)

    # New nets are those inside the cones and the new registers' outputs
    def reference(net):
        if net.startswith("1'b"):
            return {'constant': int(net[-1])}
        if net in cuts and cuts[net] is not None:
            return {'old': cuts[net]}
        return {'new': args.prefix + '_' + re.sub(r'[^\w]', '_', net)}

    cells = []
    for name in sorted(cone_cells):
        master, pins = new.cells[name]
        cells.append({'name': args.prefix + name if name.startswith('_') else args.prefix + '_' + name,
                      'master': master,
                      'pins': {pin: reference(net) for pin, net in pins.items()}})
    flops = []
    for name in added:
        master, pins = new.cells[name]
        flops.append({'name': name, 'master': master,
                      'pins': {pin: reference(net) for pin, net in pins.items() if pin != 'CLK'},
                      'clock': pins.get('CLK')})
    rewires = [{'inst': name, 'pin': 'D', 'net': reference(register_d(new, name))} for name in changed]
    tie_cells = []
    for name in sorted(ties):
        master, pins = ties[name]
        for pin, (direction, _) in library[master].items():
            if direction != 'output':
                continue
            net = pins.get(pin)
            tie_cells.append({'name': name, 'master': master, 'pin': pin,
                              'net': reference(net)['new'] if net in cuts else ''})

    patch = {
        'old_netlist': args.old, 'new_netlist': args.new, 'patterns': WIDTH, 'seed': args.seed,
        'registers_changed': changed, 'registers_added': added, 'registers_missing': missing,
        'outputs_differing': differing_outputs, 'macro_or_gate_pins_differing': differing_pins,
        'cuts': {net: cut for net, cut in sorted(cuts.items()) if cut is not None},
        'cells': cells, 'flops': flops, 'rewires': rewires,
    }
    if args.ties:
        patch['ties'] = tie_cells
    with open(args.out, 'w') as handle:
        json.dump(patch, handle, indent=1)
    if args.tcl:
        with open(args.tcl, 'w') as handle:
            handle.write('# Written by scripts/eco_cones.py from %s and %s\n' % (args.old, args.new))
            handle.write('set patch %s\n' % tcl_value(patch))

    print('eco cones: %d registers changed, %d added, %d missing' % (len(changed), len(added), len(missing)))
    print('eco cones: %d cone cells, %d cut nets' % (len(cells), len([c for c in cuts.values() if c])))
    if args.ties:
        print('eco cones: %d tie cells, %d of them in a cone' % (len(tie_cells), len([t for t in tie_cells if t['net']])))
    for name in changed:
        print('eco cones: changed %s' % name)
    problems = []
    if missing:
        problems.append('registers of the routed netlist missing in the new one: %s' % ', '.join(missing[:5]))
    if differing_outputs:
        problems.append('outputs differ: %s' % ', '.join(differing_outputs[:5]))
    if differing_pins:
        problems.append('macro or clock gate inputs differ: %s' % ', '.join(differing_pins[:5]))
    for problem in problems:
        print('eco cones: FAIL %s' % problem)
    return 1 if problems else 0


if __name__ == '__main__':
    sys.exit(main())
