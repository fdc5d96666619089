#!/usr/bin/env python3
# ============================================================================
# handoff_lef.py
# Supply pins and obstructions of the block's abstract
# ============================================================================
"""Rewrites the router's abstract for the chip.

The signal pins are kept as the router wrote them and checked against the
final DEF. M1 to M8 are obstructed over the whole block. The supply pins are
the pieces of the M9 straps under the assumed bumps, and the rest of each
strap is an obstruction.

Usage: handoff_lef.py --abstract RAW.lef --def FINAL.def [--clock PORT]... [--first-x X --vdd-y Y --vss-y Y]
       --out OUT.lef

The bump lattice options are those of power_sources.py, with the same defaults.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

from power_sources import FIRST, PAD, PITCH

OBSTRUCTED = [f"M{level}" for level in range(1, 9)]
SUPPLY_LAYER = "M9"


def fail(message):
    sys.exit(f"handoff lef: FAIL: {message}")


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in re.finditer(r"^\s*- (\S+) (.*?);\s*$", section, re.S | re.M):
        name, body = entry.groups()
        if "+ SPECIAL" in body:
            continue
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", body)
        if not shape or not place:
            fail(f"pin {name} has no placed shape in the DEF")
        if place.group(3) != "N":
            fail(f"pin {name} is placed {place.group(3)}, only N is read")
        x, y = int(place.group(1)), int(place.group(2))
        box = [int(v) for v in shape.groups()[1:]]
        pins[name] = (shape.group(1), ((x + box[0]) / units, (y + box[1]) / units,
                                       (x + box[2]) / units, (y + box[3]) / units))

    straps = {}
    specials = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M).group(0)
    for net in FIRST:
        match = re.search(rf"^\s*- {net}\b(.*?);\s*$", specials, re.S | re.M)
        if not match:
            fail(f"no special net {net} in the DEF")
        found = []
        for wire in re.finditer(rf"{SUPPLY_LAYER} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \)",
                                match.group(1)):
            width, x0, y0 = (int(v) for v in wire.groups()[:3])
            x1 = x0 if wire.group(4) == "*" else int(wire.group(4))
            y1 = y0 if wire.group(5) == "*" else int(wire.group(5))
            if x0 != x1:
                fail(f"{net} has a horizontal {SUPPLY_LAYER} strap at y = {y0 / units}")
            found.append((x0 / units, width / units, min(y0, y1) / units, max(y0, y1) / units))
        if not found:
            fail(f"{net} has no {SUPPLY_LAYER} strap")
        straps[net] = sorted(found)
    return die, pins, straps


def read_abstract(path):
    text = open(path).read()
    head = re.search(r"^(.*?^\s*SIZE [^;]*;\s*\n)", text, re.S | re.M)
    if not head:
        fail(f"{path} has no SIZE")
    size = [float(v) for v in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", head.group(1)).groups()]
    blocks = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M)
    if not blocks:
        fail(f"{path} has no pins")
    return head.group(1), size, blocks


def bump_pieces(die, straps, first):
    """Pin pieces {net: [(x0, y0, x1, y1)]}, strap by strap under each bump."""
    pieces = defaultdict(list)
    for net, (first_x, first_y) in first.items():
        y = first_y
        while y <= die[3]:
            x = first_x
            while x <= die[2]:
                for strap_x, width, low, high in straps[net]:
                    if abs(strap_x - x) > PAD / 2:
                        continue
                    y0, y1 = max(low, y - PAD / 2), min(high, y + PAD / 2)
                    if y1 > y0:
                        pieces[net].append((strap_x - width / 2, y0, strap_x + width / 2, y1))
                x += PITCH
            y += PITCH
        if not pieces[net]:
            fail(f"no bump lands on a {net} strap")
    return pieces


def strap_remainders(straps, pieces):
    """The parts of every strap outside its pin pieces."""
    found = []
    for net, net_straps in straps.items():
        for strap_x, width, low, high in net_straps:
            x0, x1 = strap_x - width / 2, strap_x + width / 2
            cuts = sorted((p[1], p[3]) for p in pieces[net] if abs(p[0] - x0) < 1e-6)
            start = low
            for cut_low, cut_high in cuts:
                if cut_low > start:
                    found.append((x0, start, x1, cut_low))
                start = max(start, cut_high)
            if high > start:
                found.append((x0, start, x1, high))
    return found


def rect(box):
    return "RECT  " + " ".join(f"{v:.3f}".rstrip("0").rstrip(".") for v in box) + " ;"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--first-x", type=float, default=FIRST["VDD"][0], help="x of the first bump column, um")
    parser.add_argument("--vdd-y", type=float, default=FIRST["VDD"][1], help="y of the first VDD bump row, um")
    parser.add_argument("--vss-y", type=float, default=FIRST["VSS"][1], help="y of the first VSS bump row, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    first = {"VDD": (args.first_x, args.vdd_y), "VSS": (args.first_x, args.vss_y)}

    die, def_pins, straps = read_def(args.def_file)
    head, size, blocks = read_abstract(args.abstract)
    if abs(size[0] - die[2]) > 1e-3 or abs(size[1] - die[3]) > 1e-3 or die[0] or die[1]:
        fail(f"abstract of {size[0]} x {size[1]} um for a die of {die}")

    # Signal pins against the floorplan
    kept = []
    edges = Counter()
    seen = set()
    for name, body in blocks:
        if name in FIRST:
            continue
        shapes = re.findall(r"LAYER (\S+) ;\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", body)
        if name not in def_pins:
            fail(f"pin {name} of the abstract is not in the DEF")
        layer, box = def_pins[name]
        if len(shapes) != 1 or shapes[0][0] != layer or \
                any(abs(float(a) - b) > 1e-3 for a, b in zip(shapes[0][1:], box)):
            fail(f"pin {name}: abstract {shapes} against DEF {layer} {box}")
        edge = [side for side, hit in (("west", box[0] <= 0), ("south", box[1] <= 0),
                                       ("east", box[2] >= die[2]), ("north", box[3] >= die[3])) if hit]
        if len(edge) != 1:
            fail(f"pin {name} at {box} is not on exactly one edge")
        edges[(edge[0], layer)] += 1
        if name in args.clock:
            if "USE SIGNAL" not in body:
                fail(f"pin {name} has no USE SIGNAL to replace")
            body = body.replace("USE SIGNAL", "USE CLOCK")
        kept.append((name, body))
        seen.add(name)
    missing = sorted(set(def_pins) - seen)
    if missing:
        fail(f"{len(missing)} DEF pins missing from the abstract, such as {missing[:3]}")
    for clock in args.clock:
        if clock not in seen:
            fail(f"no clock pin {clock}")

    # Supply pins under the bumps
    pieces = bump_pieces(die, straps, first)
    lines = [head.rstrip("\n")]
    for name, body in kept:
        lines.append(f"  PIN {name}\n{body.rstrip()}\n  END {name}")
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT",
                  f"      LAYER {SUPPLY_LAYER} ;"]
        lines += [f"        {rect(box)}" for box in pieces[net]]
        lines += ["    END", f"  END {net}"]

    # Obstructions
    lines.append("  OBS")
    for layer in OBSTRUCTED:
        lines += [f"    LAYER {layer} ;", f"     {rect((0, 0, die[2], die[3]))}"]
    lines.append(f"    LAYER {SUPPLY_LAYER} ;")
    lines += [f"     {rect(box)}" for box in strap_remainders(straps, pieces)]
    lines += ["  END", "END nowra_ime", "END LIBRARY", ""]
    open(args.out, "w").write("\n".join(lines))

    for (edge, layer), count in sorted(edges.items()):
        print(f"handoff lef: {edge:<5} {layer} {count:4d} signal pins")
    for net in FIRST:
        print(f"handoff lef: {net} {len(pieces[net])} pin pieces on {len(straps[net])} {SUPPLY_LAYER} straps")
    print(f"handoff lef: {args.out}")


if __name__ == "__main__":
    main()
