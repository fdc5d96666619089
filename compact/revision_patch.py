#!/usr/bin/env python3
# ============================================================================
# revision_patch.py
# Revision tie cells restored onto their recorded nets
# ============================================================================

import argparse
import re
import sys

BITS = 8
MASTERS = {'hi': ('TIEHIx1_ASAP7_75t_L', 'H'), 'lo': ('TIELOx1_ASAP7_75t_L', 'L')}
CELL = re.compile(r'^u_ring_node\.u_revision\.u_tie_(hi|lo)_(\d+)$')
WORD = re.compile(r'\{([^{}]*)\}|(\S+)')


def fail(message):
    print(f'revision patch: FAIL: {message}')
    sys.exit(1)


def plain(name):
    return name.replace('\\', '')


def read_ties(path):
    ties = {}
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith('#'):
            continue
        words = [braced if braced else bare for braced, bare in WORD.findall(line)]
        if len(words) != 5:
            fail(f'{path} line {number} has {len(words)} columns, not 5')
        name, master, pin, net, loads = words
        match = CELL.match(name)
        if not match:
            fail(f'{path} line {number}: {name} is no revision tie cell')
        ties[name] = {'kind': match.group(1), 'bit': int(match.group(2)), 'master': master, 'pin': pin,
                      'net': plain(net), 'loads': int(loads)}
    return ties


def read_nets(path):
    """Pins of every net of the DEF, by plain name."""
    text = open(path).read()
    match = re.search(r'^NETS\s+(\d+)\s*;(.*?)^END NETS', text, re.M | re.S)
    if not match:
        fail(f'{path} has no NETS section')
    nets = {}
    for entry in re.finditer(r'^\s*-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)', match.group(2), re.M):
        nets[plain(entry.group(1))] = [plain(cell) for cell, _ in
                                       re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', entry.group(2))]
    if len(nets) != int(match.group(1)):
        fail(f'{path} declares {match.group(1)} nets and lists {len(nets)}')
    return nets


def tcl_word(text):
    text = str(text)
    if re.search(r'[{}\\\s]', text):
        fail(f'cannot write {text!r} as a Tcl word')
    return '{%s}' % text


def main():
    parser = argparse.ArgumentParser(description='Patch that puts the revision tie cells back on their nets')
    parser.add_argument('--ties', required=True, help='revision_ties.txt of the floorplan')
    parser.add_argument('--def', dest='def_file', required=True, help='routed DEF without the tie cells')
    parser.add_argument('--revision', required=True, type=lambda text: int(text, 0))
    parser.add_argument('--tcl', required=True)
    args = parser.parse_args()

    try:
        ties = read_ties(args.ties)
        nets = read_nets(args.def_file)
    except OSError as error:
        fail(f'cannot read the inputs: {error}')

    # Every bit's pair, masters and pins as the kit gives them
    for bit in range(BITS):
        for kind, (master, pin) in MASTERS.items():
            name = f'u_ring_node.u_revision.u_tie_{kind}_{bit}'
            if name not in ties:
                fail(f'{name} is not in {args.ties}')
            if (ties[name]['master'], ties[name]['pin']) != (master, pin):
                fail(f'{name} is a {ties[name]["master"]} with output {ties[name]["pin"]}')
    if len(ties) != 2 * BITS:
        fail(f'{len(ties)} tie cells listed, expected {2 * BITS}')

    # The read path of each bit is on the cell of its value, and the layout
    # still holds each net with its loads and no driver
    for name, tie in sorted(ties.items()):
        used = (args.revision >> tie['bit'] & 1) == (tie['kind'] == 'hi')
        if used != (tie['loads'] > 0):
            fail(f'{name} has {tie["loads"]} loads, but 0x{args.revision:02x} reads bit {tie["bit"]} '
                 f'from the {"other" if tie["loads"] else "same"} cell')
        if tie['net'] not in nets:
            fail(f'net {tie["net"]} of {name} is not in {args.def_file}')
        if name in nets[tie['net']]:
            fail(f'{name} is already on {tie["net"]}')
        if len(nets[tie['net']]) != tie['loads']:
            fail(f'net {tie["net"]} has {len(nets[tie["net"]])} pins in the layout, '
                 f'{tie["loads"]} loads listed')

    with open(args.tcl, 'w') as stream:
        stream.write(f'# Written by compact/revision_patch.py from {args.ties} and {args.def_file}\n')
        stream.write('set patch {ties {\n')
        for name, tie in sorted(ties.items()):
            fields = {'name': name, 'master': tie['master'], 'pin': tie['pin'], 'net': tie['net'],
                      'loads': tie['loads'], 'existing': 1}
            stream.write('    {%s}\n' % ' '.join(f'{key} {tcl_word(value)}' for key, value in fields.items()))
        stream.write('}}\n')
    print(f'revision patch: {len(ties)} tie cells onto their nets, '
          f'{sum(1 for tie in ties.values() if tie["loads"])} on the read path of 0x{args.revision:02x}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
