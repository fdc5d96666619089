#!/usr/bin/env python3
# ============================================================================
# layout_picture.py
# Picture of a routed layout with chosen cells marked
# ============================================================================

"""Draw a routed DEF as a PNG: macros, the density of placed logic cells, the
signal wires of every layer, and the cells whose names match a pattern as
marks of their own colour."""

import argparse
import re
import struct
import sys
import zlib

import numpy as np

BACKGROUND = np.array([14, 16, 22], dtype=float)
MACRO = np.array([70, 72, 84], dtype=float)
MACRO_EDGE = np.array([150, 152, 165], dtype=float)
CELLS = np.array([70, 150, 255], dtype=float)
WIRES = np.array([110, 210, 110], dtype=float)
MARKS = [np.array([255, 210, 0], dtype=float), np.array([255, 60, 200], dtype=float)]


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ['MACRO']:
                    master = words[1]
                elif master and words[:1] == ['SIZE']:
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    return sizes


def read_layout(path):
    layout = {'components': [], 'segments': []}
    section = None
    with open(path) as stream:
        for raw in stream:
            line = raw.strip()
            if line.startswith('UNITS DISTANCE MICRONS'):
                layout['dbu'] = int(line.split()[3])
            elif line.startswith('DIEAREA'):
                layout['die'] = [int(value) for value in re.findall(r'-?\d+', line)]
            elif line.startswith('COMPONENTS '):
                section = 'components'
            elif line.startswith('NETS '):
                section = 'nets'
            elif line.startswith('END '):
                section = None
            elif section == 'components' and line.startswith('- '):
                match = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', line)
                if match:
                    words = line.split()
                    layout['components'].append((words[1].replace('\\', ''), words[2], int(match.group(1)),
                                                 int(match.group(2)), match.group(3)))
            elif section == 'nets' and ('NEW' in line or 'ROUTED' in line):
                points = re.findall(r'\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)', line)
                if len(points) >= 2 and 'RECT' not in line:
                    (x0, y0), (x1, y1) = points[0], points[1]
                    x0, y0 = int(x0), int(y0)
                    x1 = x0 if x1 == '*' else int(x1)
                    y1 = y0 if y1 == '*' else int(y1)
                    layout['segments'].append((x0, y0, x1, y1))
    return layout


def write_png(path, image):
    height, width, _ = image.shape
    raw = b''.join(b'\x00' + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)

    with open(path, 'wb') as stream:
        stream.write(b'\x89PNG\r\n\x1a\n')
        stream.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        stream.write(chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--mark', action='append', default=[], help='pattern of cell names to mark, one colour each')
    parser.add_argument('--outline', type=int, default=0,
                        help='draw a frame this many pixels wide around the marks of each pattern')
    parser.add_argument('--width', type=int, default=1000)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    layout = read_layout(args.def_file)
    if 'die' not in layout or not layout['components']:
        print(f'layout picture: FAIL: no die or components in {args.def_file}')
        return 1
    dbu = layout['dbu']
    x_low, y_low, x_high, y_high = layout['die']
    scale = args.width / (x_high - x_low)
    height = int(round((y_high - y_low) * scale))
    width = args.width

    def pixel(x, y):
        return (min(width - 1, max(0, int((x - x_low) * scale))),
                min(height - 1, max(0, int((y_high - y) * scale))))

    density = np.zeros((height, width))
    wires = np.zeros((height, width))
    macros = []
    marks = [[] for _ in args.mark]
    for name, master, x, y, orient in layout['components']:
        if master not in sizes:
            print(f'layout picture: FAIL: no LEF for {master}')
            return 1
        w, h = (int(value * dbu) for value in sizes[master])
        if orient in ('E', 'W', 'FE', 'FW'):
            w, h = h, w
        if master.startswith('fakeram'):
            macros.append((x, y, x + w, y + h))
            continue
        if master.startswith(('FILLER', 'DECAP', 'TAPCELL')):
            continue
        for index, pattern in enumerate(args.mark):
            if re.search(pattern, name):
                marks[index].append((x, y, x + w, y + h))
        (px0, py0), (px1, py1) = pixel(x, y + h), pixel(x + w, y)
        density[py0:py1 + 1, px0:px1 + 1] += w * h / ((py1 - py0 + 1) * (px1 - px0 + 1))
    for x0, y0, x1, y1 in layout['segments']:
        (px0, py0), (px1, py1) = pixel(min(x0, x1), max(y0, y1)), pixel(max(x0, x1), min(y0, y1))
        wires[py0:py1 + 1, px0:px1 + 1] += 1

    pixel_area = (1 / scale) ** 2
    fill = np.clip(density / pixel_area, 0, 1)[..., None]
    wire = np.clip(wires / max(1.0, np.percentile(wires[wires > 0], 95)), 0, 1)[..., None] * 0.3
    image = BACKGROUND * (1 - fill) + CELLS * fill
    image = image * (1 - wire) + WIRES * wire
    for x0, y0, x1, y1 in macros:
        (px0, py0), (px1, py1) = pixel(x0, y1), pixel(x1, y0)
        image[py0:py1 + 1, px0:px1 + 1] = MACRO
        image[py0, px0:px1 + 1] = image[py1, px0:px1 + 1] = MACRO_EDGE
        image[py0:py1 + 1, px0] = image[py0:py1 + 1, px1] = MACRO_EDGE
    for colour, boxes in zip(MARKS, marks):
        for x0, y0, x1, y1 in boxes:
            (px0, py0), (px1, py1) = pixel(x0, y1), pixel(x1, y0)
            cx, cy = (px0 + px1) // 2, (py0 + py1) // 2
            image[max(0, cy - 3):cy + 4, max(0, cx - 3):cx + 4] = 0
            image[max(0, cy - 2):cy + 3, max(0, cx - 2):cx + 3] = colour
        if args.outline and boxes:
            (px0, py0) = pixel(min(box[0] for box in boxes), max(box[3] for box in boxes))
            (px1, py1) = pixel(max(box[2] for box in boxes), min(box[1] for box in boxes))
            px0, py0 = max(0, px0 - args.outline), max(0, py0 - args.outline)
            px1, py1 = min(width - 1, px1 + args.outline), min(height - 1, py1 + args.outline)
            for step in range(2):
                image[py0 + step, px0:px1 + 1] = image[py1 - step, px0:px1 + 1] = colour
                image[py0:py1 + 1, px0 + step] = image[py0:py1 + 1, px1 - step] = colour
    write_png(args.out, np.clip(image, 0, 255).astype(np.uint8))
    print(f'layout picture: {args.out}, {width} x {height} px, '
          + ', '.join(f'{len(boxes)} cells marked by {pattern}' for pattern, boxes in zip(args.mark, marks)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
