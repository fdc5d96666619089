#!/usr/bin/env python3
# ============================================================================
# equiv_registers.py
# Registers that differ by name between two RTL references
# ============================================================================

import argparse
import re
import sys

STORAGE = ('$dff', '$dffe', '$adff', '$adffe', '$sdff', '$sdffe', '$sdffce', '$aldff', '$aldffe',
           '$dffsr', '$dffsre', '$dlatch', '$adlatch', '$dlatchsr', '$sr')
MEMORIES = ('$mem', '$mem_v2', '$memrd', '$memrd_v2', '$memwr', '$memwr_v2', '$meminit', '$meminit_v2')
BIT_STORAGE = re.compile(r'^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|ALDFF|ALDFFE|DFFSR|DFFSRE|DLATCH|DLATCHSR|SR)_[A-Z0-9_]*$')
KINDS = {'copy': 'candidate', 'moved': 'candidate', 'new': 'candidate', 'removed': 'golden',
         'resized': 'both'}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
DECLARATIONS = ('input', 'output', 'inout', 'wire', 'reg')
KEYWORDS = set(DECLARATIONS) | {'module', 'endmodule', 'assign', 'signed'}
IDENTIFIER = re.compile(r'^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)$')
FAULTS_SHOWN = 16


class NetlistError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith('\\') else name


def statements(path):
    """The statements of a flat netlist as lists of tokens."""
    try:
        text = open(path).read()
    except OSError as error:
        raise NetlistError(f'cannot read {path}: {error}')
    text = re.sub(r'/\*.*?\*/', ' ', re.sub(r'(?m)^\s*//[^\n]*', ' ', text), flags=re.S)
    modules = 0
    tokens = []
    for token in TOKEN.findall(text):
        if token == 'endmodule':
            if tokens:
                raise NetlistError(f'{path}: a statement before endmodule has no semicolon')
            continue
        if token == ';':
            if tokens[0] == 'module':
                modules += 1
            yield tokens
            tokens = []
        else:
            tokens.append(token)
    if tokens:
        raise NetlistError(f'{path}: the last statement has no semicolon')
    if modules != 1:
        raise NetlistError(f'{path} holds {modules} modules, not one flat module')


def closing(tokens, start):
    """Index of the parenthesis that closes the one at start."""
    depth = 0
    for index in range(start, len(tokens)):
        depth += {'(': 1, ')': -1}.get(tokens[index], 0)
        if depth == 0:
            return index
    raise NetlistError('a parenthesis is not closed')


def identifier(token):
    return bool(IDENTIFIER.match(token)) and token not in KEYWORDS


def declare(tokens, ranges):
    """Declared (msb, lsb) of each net; None for a net declared without a range."""
    position = 1
    if tokens[position:position + 1] == ['signed']:
        position += 1
    declared = None
    if tokens[position:position + 1] == ['[']:
        if tokens[position + 2:position + 5:2] != [':', ']'] or \
                not (tokens[position + 1].isdigit() and tokens[position + 3].isdigit()):
            raise NetlistError(f'cannot read the range of {" ".join(tokens[:8])}')
        declared = (int(tokens[position + 1]), int(tokens[position + 3]))
        position += 5
    names = tokens[position:]
    if not names or not all(identifier(token) for token in names[::2]) or any(token != ',' for token in names[1::2]) \
            or len(names) % 2 == 0:
        raise NetlistError(f'cannot read the declaration {" ".join(tokens[:8])}')
    for token in names[::2]:
        ranges[plain(token)] = declared


def instance(tokens):
    """Type, name and connections by pin of an instance statement."""
    kind = plain(tokens[0])
    position = 1
    if len(tokens) > 2 and tokens[position] == '#':
        position = closing(tokens, position + 1) + 1
    if not identifier(tokens[0]) or len(tokens) < position + 3 or not identifier(tokens[position]) \
            or tokens[position + 1] != '(' or closing(tokens, position + 1) != len(tokens) - 1:
        raise NetlistError(f'cannot read the statement {" ".join(tokens[:6])}')
    name = plain(tokens[position])
    connections = {}
    position += 2
    while position < len(tokens) - 1:
        if tokens[position] == ',':
            position += 1
            continue
        if tokens[position] != '.' or tokens[position + 2:position + 3] != ['(']:
            raise NetlistError(f'{name}: connections are not by name')
        end = closing(tokens, position + 2)
        connections[tokens[position + 1]] = tokens[position + 3:end]
        position = end + 1
    return kind, name, connections


def net_bits(expression, ranges, where):
    """(net, index) of each bit of a connection, lowest first; index None for a net without range."""
    parts = [expression]
    if expression[:1] == ['{']:
        if expression[-1] != '}':
            raise NetlistError(f'{where}: cannot read {" ".join(expression)}')
        parts, part = [], []
        for token in expression[1:-1] + [',']:
            if token == ',':
                parts.insert(0, part)
                part = []
            else:
                part.append(token)
    bits = []
    for part in parts:
        name = plain(part[0]) if part else ''
        if name not in ranges:
            raise NetlistError(f'{where}: cannot read {" ".join(part)} as a declared net')
        if len(part) == 1:
            if ranges[name] is None:
                bits.append((name, None))
                continue
            high, low = ranges[name]
        elif len(part) == 4 and part[1] == '[' and part[3] == ']':
            high = low = int(part[2])
        elif len(part) == 6 and part[1] == '[' and part[3] == ':' and part[5] == ']':
            high, low = int(part[2]), int(part[4])
        else:
            raise NetlistError(f'{where}: cannot read {" ".join(part)}')
        step = 1 if high >= low else -1
        bits.extend((name, index) for index in range(low, high + step, step))
    return bits


def read_reference(path):
    """Register bits of a word-level reference: name -> {index: (cell, offset)}."""
    ranges = {}
    registers = {}
    for tokens in statements(path):
        if tokens[0] in DECLARATIONS:
            declare(tokens, ranges)
            continue
        if tokens[0] == 'module' or (tokens[0] == 'assign' and '=' in tokens):
            continue
        kind, cell, connections = instance(tokens)
        if kind in MEMORIES:
            raise NetlistError(f'{path}: {cell} is a memory ({kind}), which this check cannot name')
        if kind not in STORAGE:
            if kind.startswith('$') and 'Q' in connections:
                raise NetlistError(f'{path}: {cell} of type {kind} has a Q pin and is not a known register')
            continue
        if 'Q' not in connections:
            raise NetlistError(f'{path}: register {cell} has no Q pin')
        for offset, (name, index) in enumerate(net_bits(connections['Q'], ranges, f'{path}: {cell}')):
            if index in registers.setdefault(name, {}):
                raise NetlistError(f'{path}: bit {index} of {name} has two registers')
            registers[name][index] = (cell, offset)
    if not registers:
        raise NetlistError(f'{path} holds no register')
    return registers


def read_lowered(path):
    """Flip-flops of a netlist of one-bit gates, by the register bit that names them."""
    flops = {}
    nets = {}
    for tokens in statements(path):
        if tokens[0] in DECLARATIONS:
            declare(tokens, nets)
            continue
        if tokens[0] == 'module' or (tokens[0] == 'assign' and '=' in tokens):
            continue
        kind = plain(tokens[0])
        if kind.startswith('$') and not kind.startswith('$_'):
            raise NetlistError(f'{path}: {tokens[1]} is a word-level {kind}')
        if not kind.startswith('$_'):
            continue
        kind, cell, connections = instance(tokens)
        if not BIT_STORAGE.match(kind):
            if 'Q' in connections:
                raise NetlistError(f'{path}: {cell} of type {kind} has a Q pin and is not a known flip-flop')
            continue
        if cell.endswith(kind) and len(cell) > len(kind):
            flops[cell[:-len(kind)]] = cell
        elif len(connections.get('Q', [])) == 1:
            flops[plain(connections['Q'][0])] = cell
        else:
            raise NetlistError(f'{path}: flip-flop {cell} has neither a register name nor a plain Q net')
    if not flops:
        raise NetlistError(f'{path} holds no flip-flop')
    return flops


def bit_name(name, index):
    return name if index is None else f'{name}[{index}]'


def pattern(text):
    """A register name in which * stands for any run of characters but a dot."""
    return re.compile('^' + '([^.]*)'.join(re.escape(part) for part in text.split('*')) + '$')


def read_list(path):
    entries = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise NetlistError(f'cannot read {path}: {error}')
    for number, line in enumerate(lines, 1):
        words = line.split('#')[0].split()
        if not words:
            continue
        where = f'{path}:{number}'
        if len(words) < 4:
            raise NetlistError(f'{where}: wants kind, register, partner and a reason')
        kind, register, partner = words[:3]
        if kind not in KINDS:
            raise NetlistError(f'{where}: kind {kind} is none of {", ".join(KINDS)}')
        if (kind == 'copy') == (partner == '-'):
            raise NetlistError(f'{where}: a copy names its golden register, other kinds give -')
        if kind == 'copy' and register.count('*') != partner.count('*'):
            raise NetlistError(f'{where}: register and partner differ in their number of *')
        entries.append({'line': where, 'kind': kind, 'register': register, 'partner': partner,
                        'reason': ' '.join(words[3:]), 'match': pattern(register), 'names': []})
    return entries


def fill(partner, groups):
    parts = partner.split('*')
    return parts[0] + ''.join(group + part for group, part in zip(groups, parts[1:]))


def check(golden, candidate, entries):
    """Faults of the list against the registers that differ; each entry gets the names it covers."""
    faults = []
    sides = {
        'candidate': sorted(set(candidate) - set(golden)),
        'golden': sorted(set(golden) - set(candidate)),
        'both': sorted(name for name in set(golden) & set(candidate)
                       if set(golden[name]) != set(candidate[name])),
    }
    for side, names in sides.items():
        for name in names:
            covering = [entry for entry in entries if KINDS[entry['kind']] == side and entry['match'].match(name)]
            if not covering:
                where = {'candidate': 'the candidate alone has',
                         'golden': 'the golden alone has',
                         'both': 'the two references give other bits to'}[side]
                faults.append(f'{where} {name}, which the list does not name')
            elif len(covering) > 1:
                faults.append(f'{name} is named on {covering[0]["line"]} and {covering[1]["line"]}')
            else:
                covering[0]['names'].append(name)
    for entry in entries:
        if not entry['names']:
            faults.append(f'{entry["line"]}: {entry["register"]} names no register that differs '
                          f'({KINDS[entry["kind"]]} side)')
        if entry['kind'] != 'copy':
            continue
        for name in entry['names']:
            source = fill(entry['partner'], entry['match'].match(name).groups())
            if source not in golden:
                faults.append(f'{entry["line"]}: {name} copies {source}, which the golden lacks')
            elif len(golden[source]) != len(candidate[name]):
                faults.append(f'{entry["line"]}: {name} has {len(candidate[name])} bits and '
                              f'{source} {len(golden[source])}')
    return sides, faults


def check_lowered(candidate, lowered):
    """The lowered candidate must keep every register bit of its reference, and no other."""
    expected = {bit_name(name, index) for name, bits in candidate.items() for index in bits}
    missing = sorted(expected - set(lowered))
    extra = sorted(set(lowered) - expected)
    faults = []
    if missing:
        faults.append(f'the lowered candidate lacks {len(missing)} register bits, such as {", ".join(missing[:4])}')
    if extra:
        faults.append(f'the lowered candidate has {len(extra)} flip-flops that its reference lacks, '
                      f'such as {", ".join(extra[:4])}')
    return faults


def write_hints(path, golden, candidate, lowered, entries):
    """Map lines from each flip-flop of the candidate to its register in the golden."""
    partners = {name: name for name in candidate if name in golden and set(golden[name]) == set(candidate[name])}
    reasons = {}
    for entry in entries:
        if entry['kind'] == 'copy':
            for name in entry['names']:
                partners[name] = fill(entry['partner'], entry['match'].match(name).groups())
                reasons[name] = f'{entry["kind"]}: {entry["reason"]}'
    lines = ['# Each flip-flop of the candidate (B) and its register in the golden (A)']
    number = 0
    for name in sorted(partners):
        source = partners[name]
        if name in reasons:
            lines.append(f'# {name} from {source}, {reasons[name]}')
        for index, source_index in zip(sorted(candidate[name], key=lambda i: -1 if i is None else i),
                                       sorted(golden[source], key=lambda i: -1 if i is None else i)):
            cell, offset = golden[source][source_index]
            lines.append(f'word c{number} = B:@q:{lowered[bit_name(name, index)]}')
            lines.append(f'word o{number} = A:@q:{cell}[{offset}]')
            lines.append(f'map c{number} = o{number}')
            number += 1
    for entry in entries:
        if entry['kind'] != 'copy':
            for name in entry['names']:
                lines.append(f'# {name} has no map line, {entry["kind"]}: {entry["reason"]}')
    with open(path, 'w') as out:
        out.write('\n'.join(lines) + '\n')
    return number


def main():
    parser = argparse.ArgumentParser(description='Registers of two RTL references that differ by name')
    parser.add_argument('--golden', required=True, help='reference of release 1.3')
    parser.add_argument('--candidate', required=True, help='reference of the grade')
    parser.add_argument('--registers', required=True, help='the named registers')
    parser.add_argument('--lowered', help='the candidate in one-bit gates, as the proof reads it')
    parser.add_argument('--hints', help='hint file to write for the proof')
    args = parser.parse_args()
    if args.hints and not args.lowered:
        parser.error('--hints needs --lowered')

    try:
        golden = read_reference(args.golden)
        candidate = read_reference(args.candidate)
        entries = read_list(args.registers)
        lowered = read_lowered(args.lowered) if args.lowered else None
    except NetlistError as error:
        print(f'equiv registers: FAIL: cannot run: {error}')
        return 1

    sides, faults = check(golden, candidate, entries)
    if lowered is not None:
        faults += check_lowered(candidate, lowered)
    golden_bits = sum(len(bits) for bits in golden.values())
    candidate_bits = sum(len(bits) for bits in candidate.values())
    print(f'equiv registers: golden {len(golden)} registers ({golden_bits} bits), '
          f'candidate {len(candidate)} ({candidate_bits} bits)')
    print(f'equiv registers: {len(sides["candidate"])} in the candidate alone, {len(sides["golden"])} '
          f'in the golden alone, {len(sides["both"])} with other bits; {len(entries)} entries in the list')
    for entry in entries:
        print(f'equiv registers:   {entry["kind"]:8s} {entry["register"]} ({len(entry["names"])}): {entry["reason"]}')
    for fault in faults[:FAULTS_SHOWN]:
        print(f'equiv registers: {fault}')
    if len(faults) > FAULTS_SHOWN:
        print(f'equiv registers: and {len(faults) - FAULTS_SHOWN} more')
    if faults:
        print('equiv registers: FAIL')
        return 1
    if args.hints:
        count = write_hints(args.hints, golden, candidate, lowered, entries)
        print(f'equiv registers: {count} map lines in {args.hints}')
    print('equiv registers: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
