#!/usr/bin/env python3
# ============================================================================
# check_lef_footprint.py
# Outline and pins of an abstract against a reference
# ============================================================================
"""A layout that takes another's place on the chip must hand off the same
abstract: header, macro outline, pin names, directions, uses and port shapes,
the supply pins included. A supply pin may keep further pieces under the
bumps of its own, where a pad width is given. Coordinates are compared in
database units."""

import argparse
import sys
from collections import Counter

HEADER = ('VERSION', 'BUSBITCHARS', 'DIVIDERCHAR', 'NAMESCASESENSITIVE')
MACRO_ITEMS = ('CLASS', 'FOREIGN', 'ORIGIN', 'SIZE', 'SYMMETRY')
SUPPLY_USES = ('POWER', 'GROUND')
EXAMPLES = 10


class Unparsed(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

class Tokens:
    def __init__(self, text, path):
        self.path = path
        self.items = []
        for number, line in enumerate(text.splitlines(), 1):
            line = line.split('#', 1)[0].replace(';', ' ; ')
            self.items.extend((word, number) for word in line.split())
        self.position = 0

    def peek(self):
        return self.items[self.position][0] if self.position < len(self.items) else None

    def take(self):
        if self.position >= len(self.items):
            raise Unparsed(f'{self.path}: unexpected end of file')
        word, _ = self.items[self.position]
        self.position += 1
        return word

    def line(self):
        index = min(self.position, len(self.items) - 1)
        return self.items[index][1] if self.items else 0

    def statement(self):
        """Words up to the closing semicolon."""
        words = []
        while True:
            word = self.take()
            if word == ';':
                return words
            words.append(word)

    def expect_end(self, name):
        line = self.line()
        words = [self.take(), self.take()]
        if words != ['END', name]:
            raise Unparsed(f'{self.path} line {line}: {" ".join(words)} where END {name} belongs')

    def unknown(self, word, where):
        raise Unparsed(f'{self.path} line {self.line()}: {word} is no statement this check reads in {where}')


def to_dbu(word, units, tokens):
    try:
        return round(float(word) * units)
    except ValueError:
        raise Unparsed(f'{tokens.path} line {tokens.line()}: {word} is no number')


def read_shapes(tokens, units, name):
    """LAYER and RECT statements up to END, as (layer, x0, y0, x1, y1)."""
    shapes = []
    layer = None
    while tokens.peek() != 'END':
        word = tokens.take()
        if word == 'LAYER':
            words = tokens.statement()
            if len(words) != 1:
                raise Unparsed(f'{tokens.path} line {tokens.line()}: LAYER {" ".join(words)} in {name}')
            layer = words[0]
        elif word == 'RECT':
            words = tokens.statement()
            if len(words) != 4 or layer is None:
                raise Unparsed(f'{tokens.path} line {tokens.line()}: RECT {" ".join(words)} in {name}')
            shapes.append((layer,) + tuple(to_dbu(value, units, tokens) for value in words))
        else:
            tokens.unknown(word, name)
    tokens.take()
    return shapes


def read_pin(tokens, units, name):
    pin = {'DIRECTION': None, 'USE': None, 'ports': []}
    while tokens.peek() != 'END':
        word = tokens.take()
        if word in ('DIRECTION', 'USE'):
            if pin[word] is not None:
                raise Unparsed(f'{tokens.path} line {tokens.line()}: second {word} in pin {name}')
            pin[word] = ' '.join(tokens.statement())
        elif word == 'PORT':
            pin['ports'].append(sorted(read_shapes(tokens, units, f'a port of pin {name}')))
        else:
            tokens.unknown(word, f'pin {name}')
    tokens.expect_end(name)
    return pin


def macro_item(word, words, units, tokens):
    """A macro statement with its coordinates in database units."""
    shape = {'SIZE': len(words) == 3 and words[1] == 'BY', 'ORIGIN': len(words) == 2,
             'FOREIGN': len(words) in (1, 3, 4), 'CLASS': len(words) >= 1, 'SYMMETRY': len(words) >= 1}
    if not shape[word]:
        raise Unparsed(f'{tokens.path} line {tokens.line()}: {word} {" ".join(words)}')
    if word == 'SIZE':
        return (to_dbu(words[0], units, tokens), 'BY', to_dbu(words[2], units, tokens))
    if word == 'ORIGIN':
        return tuple(to_dbu(value, units, tokens) for value in words)
    if word == 'FOREIGN':
        return (words[0],) + tuple(to_dbu(value, units, tokens) for value in words[1:3]) + tuple(words[3:])
    if word == 'SYMMETRY':
        return tuple(sorted(words))
    return tuple(words)


def read_macro(tokens, units, name):
    macro = {'items': {}, 'pins': {}, 'obs': []}
    while tokens.peek() != 'END':
        word = tokens.take()
        if word in MACRO_ITEMS:
            if word in macro['items']:
                raise Unparsed(f'{tokens.path} line {tokens.line()}: second {word} in macro {name}')
            macro['items'][word] = macro_item(word, tokens.statement(), units, tokens)
        elif word == 'PIN':
            pin = tokens.take()
            if pin in macro['pins']:
                raise Unparsed(f'{tokens.path} line {tokens.line()}: second pin {pin} in macro {name}')
            macro['pins'][pin] = read_pin(tokens, units, pin)
        elif word == 'OBS':
            macro['obs'].extend(read_shapes(tokens, units, f'the obstructions of {name}'))
        else:
            tokens.unknown(word, f'macro {name}')
    tokens.expect_end(name)
    macro['obs'].sort()
    return macro


def read_lef(path):
    """Header statements and macros of a LEF, or Unparsed."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unparsed(f'cannot read {path}: {error.strerror}')
    tokens = Tokens(text, path)
    header, macros = {}, {}
    units = None
    while tokens.peek() is not None:
        word = tokens.take()
        if word in HEADER:
            header[word] = ' '.join(tokens.statement())
        elif word == 'UNITS':
            words = tokens.statement()
            if words[:2] != ['DATABASE', 'MICRONS'] or len(words) != 3:
                raise Unparsed(f'{path} line {tokens.line()}: UNITS {" ".join(words)}')
            units = int(words[2])
            header['UNITS'] = f'DATABASE MICRONS {units}'
            tokens.expect_end('UNITS')
        elif word == 'MACRO':
            name = tokens.take()
            if units is None:
                raise Unparsed(f'{path}: macro {name} before UNITS')
            macros[name] = read_macro(tokens, units, name)
        elif word == 'END' and tokens.peek() == 'LIBRARY':
            tokens.take()
            if tokens.peek() is not None:
                raise Unparsed(f'{path} line {tokens.line()}: text after END LIBRARY')
        else:
            tokens.unknown(word, 'the library')
    if not macros:
        raise Unparsed(f'{path} holds no macro')
    return header, macros, units


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def microns(value, units):
    return f'{value / units:.3f}'.rstrip('0').rstrip('.')


def describe(shapes, units):
    if not shapes:
        return 'none'
    text = ', '.join(f'{layer} ({" ".join(microns(v, units) for v in box)})' for layer, *box in shapes[:4])
    return text + (f' and {len(shapes) - 4} more' if len(shapes) > 4 else '')


def item_text(words, units):
    return ' '.join(microns(word, units) if isinstance(word, int) else word for word in words)


def shape_difference(checked, reference, units):
    """The shapes of one side that the other lacks, both ways."""
    extra = Counter(checked) - Counter(reference)
    lacking = Counter(reference) - Counter(checked)
    parts = []
    if extra:
        parts.append(f'{describe(sorted(extra.elements()), units)} not in the reference')
    if lacking:
        parts.append(f'lacks {describe(sorted(lacking.elements()), units)}')
    if len(checked) != len(reference) and not parts:
        parts.append(f'{len(checked)} shapes against {len(reference)}')
    return '; '.join(parts)


def under_same_bumps(checked, reference, pad):
    """The further pieces of a supply pin, or None. Every piece of the
    reference must be there, and each further one must span the same bump
    row as a reference piece of its layer, within one pad width of it."""
    extra = Counter(checked) - Counter(reference)
    if Counter(reference) - Counter(checked):
        return None
    for layer, x0, y0, x1, y1 in extra.elements():
        if not any(layer == other[0] and (y0, y1) == (other[2], other[4])
                   and abs((x0 + x1) - (other[1] + other[3])) / 2 <= pad for other in reference):
            return None
    return sorted(extra.elements())


def compare(checked, reference, checked_units, reference_units, args_pad=0.0):
    """Result lines as (kind, item, faults or text, summary): a check, a
    detail of a failed check or a note that binds nothing."""
    results = []
    header, macro = checked
    ref_header, ref_macro = reference

    faults = [f'{key} {header.get(key, "absent")} against {ref_header.get(key, "absent")}'
              for key in sorted(set(header) | set(ref_header)) if header.get(key) != ref_header.get(key)]
    results.append(('check', 'header', faults,
                    ', '.join(f'{key} {value}' for key, value in sorted(ref_header.items()))))
    if checked_units != reference_units:
        return results

    units = reference_units
    faults = []
    for key in MACRO_ITEMS:
        have, want = macro['items'].get(key), ref_macro['items'].get(key)
        if have != want:
            faults.append(f'{key} {item_text(have, units) if have else "absent"} '
                          f'against {item_text(want, units) if want else "absent"}')
    summary = ', '.join(f'{key} {item_text(ref_macro["items"][key], units)}' if key in ref_macro['items']
                        else f'no {key}' for key in MACRO_ITEMS)
    results.append(('check', 'macro', faults, summary))

    pins, ref_pins = macro['pins'], ref_macro['pins']
    faults = []
    missing = sorted(set(ref_pins) - set(pins))
    extra = sorted(set(pins) - set(ref_pins))
    if missing:
        faults.append(f'{len(missing)} missing, such as {", ".join(missing[:EXAMPLES])}')
    if extra:
        faults.append(f'{len(extra)} not in the reference, such as {", ".join(extra[:EXAMPLES])}')
    for name in sorted(set(pins) & set(ref_pins)):
        for key in ('DIRECTION', 'USE'):
            if pins[name][key] != ref_pins[name][key]:
                faults.append(f'{name} {key} {pins[name][key]} against {ref_pins[name][key]}')
    results.append(('check', 'pins', faults, f'{len(ref_pins)} pins, each with its direction and use'))

    # The first pins whose shapes differ are named on lines of their own,
    # signal and supply pins apart
    for kind in ('signal', 'supply'):
        names = [name for name in sorted(set(pins) & set(ref_pins))
                 if (ref_pins[name]['USE'] in SUPPLY_USES) == (kind == 'supply')]
        differing = []
        count = 0
        for name in names:
            have, want = pins[name]['ports'], ref_pins[name]['ports']
            count += sum(len(port) for port in want)
            if sorted(have) == sorted(want):
                continue
            flat = [shape for port in have for shape in port]
            ref_flat = [shape for port in want for shape in port]
            if kind == 'supply' and args_pad:
                further = under_same_bumps(flat, ref_flat, args_pad * units)
                if further is not None:
                    results.append(('note', f'pin {name}', f'every piece of the reference, and '
                                    f'{describe(further, units)} under the same bumps', None))
                    continue
            differing.append((name, shape_difference(flat, ref_flat, units) or
                              f'{len(have)} ports against {len(want)}'))
        results.extend(('detail', f'pin {name}', text, None) for name, text in differing[:EXAMPLES])
        faults = [f'{len(differing)} of {len(names)} {kind} pins differ'] if differing else []
        results.append(('check', f'{kind} shapes', faults, f'{count} port shapes of {len(names)} {kind} pins'))

    # Obstructions follow the block's own straps, so they are reported and
    # bound nothing
    text = shape_difference(macro['obs'], ref_macro['obs'], units)
    results.append(('note', 'obstructions', text or f'{len(ref_macro["obs"])} shapes as in the reference', None))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('lef', help="the abstract to check")
    parser.add_argument('--reference', required=True, help="the abstract whose footprint it must keep")
    parser.add_argument('--macro', default='nowra_ime')
    parser.add_argument('--bump-pad', type=float, default=0.0,
                        help='a supply pin may have further pieces under the bumps of its reference pieces, '
                             'within this pad width, um (0: none)')
    args = parser.parse_args()

    try:
        header, macros, units = read_lef(args.lef)
        ref_header, ref_macros, ref_units = read_lef(args.reference)
        for path, found in ((args.lef, macros), (args.reference, ref_macros)):
            if args.macro not in found:
                raise Unparsed(f'{path} has no macro {args.macro}, only {", ".join(sorted(found))}')
    except Unparsed as error:
        print(f'FAIL parse: {error}')
        print('lef footprint: 0 passed, 1 failed')
        return 1

    print(f'lef footprint: {args.lef} against {args.reference}, macro {args.macro}')
    results = compare((header, macros[args.macro]), (ref_header, ref_macros[args.macro]), units, ref_units,
                      args.bump_pad)
    checked = failed = 0
    for kind, item, faults, summary in results:
        if kind == 'detail':
            print(f'FAIL {item}: {faults}')
        elif kind == 'note':
            print(f'NOTE {item}: {faults}')
        elif faults:
            checked += 1
            failed += 1
            shown = faults[:EXAMPLES] + ([f'and {len(faults) - EXAMPLES} more'] if len(faults) > EXAMPLES else [])
            print(f'FAIL {item}: {"; ".join(shown)}')
        else:
            checked += 1
            print(f'PASS {item}: {summary} as in the reference')
    print(f'lef footprint: {checked - failed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
