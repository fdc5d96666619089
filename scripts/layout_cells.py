# ============================================================================
# layout_cells.py
# Cells of a DEF with their LEF sizes and kinds
# ============================================================================

import re

PHYSICAL_CLASSES = ('CORE SPACER', 'CORE WELLTAP', 'ENDCAP')


class LayoutError(Exception):
    pass


def read_masters(lef_paths):
    """Size and class of every macro in the LEF files, by name."""
    masters = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.replace(';', ' ').split()
            if not words:
                continue
            if words[0] == 'MACRO':
                name = words[1]
                masters[name] = {'width': None, 'height': None, 'class': ''}
            elif name and words[0] == 'CLASS' and not masters[name]['class']:
                masters[name]['class'] = ' '.join(words[1:])
            elif name and words[0] == 'SIZE':
                masters[name]['width'] = float(words[1])
                masters[name]['height'] = float(words[3])
            elif name and words == ['END', name]:
                name = None
    if not masters:
        raise LayoutError('no MACRO in the LEF files')
    return masters


def read_components(def_path):
    """(instance, master) of every component of the DEF."""
    text = open(def_path).read()
    match = re.search(r'^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS', text, re.M | re.S)
    if not match:
        raise LayoutError(f'{def_path} has no COMPONENTS section')
    components = re.findall(r'^\s*-\s+(\S+)\s+(\S+)', match.group(2), re.M)
    if len(components) != int(match.group(1)):
        raise LayoutError(f'{def_path} declares {match.group(1)} components and lists {len(components)}')
    return components


def classify(components, masters):
    """Each component with its area and kind: macro, physical or logic."""
    cells = []
    for instance, master in components:
        if master not in masters:
            raise LayoutError(f'{instance} is a {master}, which no LEF defines')
        lef = masters[master]
        if lef['width'] is None:
            raise LayoutError(f'{master} has no SIZE in the LEF')
        if lef['class'].startswith('BLOCK'):
            kind = 'macro'
        elif lef['class'].startswith(PHYSICAL_CLASSES):
            kind = 'physical'
        else:
            kind = 'logic'
        cells.append((instance, master, lef['width'] * lef['height'], kind))
    return cells
