#!/usr/bin/env python3
# ============================================================================
# key_compare_unit.py
# Key compare of best select as a unit
# ============================================================================

import argparse
import re
import sys

FUNCTION = re.compile(r'^( *)function key_less;\n.*?^\1endfunction\n', re.M | re.S)
LESS_LINE = 'less[i] = less[i + span] | (same[i + span] & less[i]);'
SAME_LINE = 'same[i] = same[i + span] & same[i];'

# Faulty copies for the proof's bad run. The node of each is the first level's
# at bit 8, a tie-break bit below the SAD.
NODE = '(span == 1 && i == 8)'
MUTANTS = {
    'less_input_inverted':
        (LESS_LINE, f'less[i] = less[i + span] | (same[i + span] & ({NODE} ? ~less[i] : less[i]));'),
    'less_term_low':
        (LESS_LINE, f'less[i] = less[i + span] | ({NODE} ? 1\'b0 : (same[i + span] & less[i]));'),
    'less_term_inverted':
        (LESS_LINE, f'less[i] = less[i + span] | ({NODE} ? ~(same[i + span] & less[i]) : (same[i + span] & less[i]));'),
    'same_term_high':
        (SAME_LINE, f'same[i] = {NODE} ? 1\'b1 : (same[i + span] & same[i]);'),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--rtl', required=True, help="the grade's ime_best_select.v")
    parser.add_argument('--out', required=True, help='the unit to write')
    parser.add_argument('--mutant', choices=sorted(MUTANTS), help='write a faulty copy')
    args = parser.parse_args()

    with open(args.rtl) as stream:
        text = stream.read()
    matches = list(FUNCTION.finditer(text))
    if len(matches) != 1:
        sys.exit(f'key compare unit: FAIL: {len(matches)} definitions of key_less in {args.rtl}')
    body = matches[0].group(0)

    if args.mutant:
        old, new = MUTANTS[args.mutant]
        if body.count(old) != 1:
            sys.exit(f'key compare unit: FAIL: the line of mutant {args.mutant} is not in key_less once')
        body = body.replace(old, new)

    with open(args.out, 'w') as stream:
        stream.write('// Written by scripts/key_compare_unit.py from the key compare of best select\n')
        stream.write('module ime_key_compare (\n'
                     '    input  wire        clk,\n'
                     '    input  wire [33:0] key,\n'
                     '    input  wire [33:0] best,\n'
                     '    output reg         less_than\n'
                     ');\n\n')
        stream.write(body)
        stream.write('\n    always @(posedge clk)\n        less_than <= key_less(key, best);\n\nendmodule\n')
    print(f'key compare unit: {args.out}' + (f', mutant {args.mutant}' if args.mutant else ''))


if __name__ == '__main__':
    main()
