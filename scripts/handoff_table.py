#!/usr/bin/env python3
# ============================================================================
# handoff_table.py
# Setup and clock-to-output of the timing views
# ============================================================================
"""Prints, for each interface, the worst setup and clock-to-output that the
SS and FF views give, beside the port budget of the constraints.

Usage: handoff_table.py --sdc constraints/func.sdc HANDOFF_DIR
"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
SHOWN = ("SS", "FF")

# Ports by interface, with direction and width
INTERFACES = [
    ("seed_", [("seed_valid", "input", 1), ("seed_data", "input", 64), ("seed_ready", "output", 1)]),
    ("fill_", [("fill_valid", "input", 1), ("fill_data", "input", 256), ("fill_ready", "output", 1)]),
    ("cur_", [("cur_valid", "input", 1), ("cur_data", "input", 256), ("cur_ready", "output", 1)]),
    ("res_", [("res_valid", "output", 1), ("res_data", "output", 128), ("res_ready", "input", 1)]),
    ("ring_in_", [("ring_in_valid", "input", 1), ("ring_in_data", "input", 16), ("ring_in_ready", "output", 1)]),
    ("ring_out_", [("ring_out_valid", "output", 1), ("ring_out_data", "output", 16),
                   ("ring_out_ready", "input", 1)]),
    ("scan_", [("scan_en", "input", 1), ("scan_mode", "input", 1), ("scan_in", "input", 16),
               ("scan_out", "output", 16)]),
    ("scan_ring_", [("scan_ring_in", "input", 1), ("scan_ring_out", "output", 1)]),
    ("resets", [("rst_n", "input", 1), ("ring_rst_n", "input", 1)]),
    ("clocks", [("clk", "input", 1), ("ring_clk", "input", 1)]),
]

KNOWN_ARCS = {"setup_rising", "hold_rising", "rising_edge", "combinational", "min_pulse_width",
              "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Unparsed(Exception):
    pass


def fail(message):
    sys.exit(f"handoff table: FAIL: {message}")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class Group:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attrs, self.complex, self.groups = {}, {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise Unparsed("the file ends inside a group")
        position += 1
        return tokens[position - 1]

    def body(group):
        while tokens[position] != "}":
            name = take()
            mark = take()
            if mark == ":":
                group.attrs[name] = take().strip('"')
                if tokens[position] == ";":
                    take()
            elif mark == "(":
                args = []
                while tokens[position] != ")":
                    word = take()
                    if word != ",":
                        args.append(word.strip('"'))
                take()
                if position < len(tokens) and tokens[position] == "{":
                    take()
                    child = Group(name, args)
                    body(child)
                    take()
                    group.groups.append(child)
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        take()
                    group.complex.setdefault(name, []).append(args)
            else:
                raise Unparsed(f"{mark!r} after {name!r}")

    top = Group("file", [])
    tokens.append("}")
    body(top)
    if position != len(tokens) - 1:
        raise Unparsed("text after the last group")
    return top


def numbers(args):
    return [float(value) for arg in args for value in arg.split(",") if value.strip()]


def lookup(table, templates, point):
    """The table's value at the point, interpolated and extrapolated linearly."""
    name = table.args[0] if table.args else ""
    values = numbers(table.complex.get("values", [[]])[0])
    if name == "scalar":
        if len(values) != 1:
            raise Unparsed(f"scalar table with {len(values)} values")
        return values[0]
    if name not in templates:
        raise Unparsed(f"no template {name}")
    template = templates[name]
    axes = []
    for number in ("1", "2"):
        variable = template.attrs.get(f"variable_{number}")
        if variable is None:
            continue
        index = table.complex.get(f"index_{number}") or template.complex.get(f"index_{number}")
        if not index:
            raise Unparsed(f"no index_{number} for {name}")
        if variable not in point:
            raise Unparsed(f"no value given for {variable}")
        axes.append((numbers(index[0]), point[variable]))
    size = 1
    for index, _ in axes:
        size *= len(index)
    if size != len(values):
        raise Unparsed(f"{len(values)} values for a table of {size}")

    def weights(index, value):
        if len(index) == 1:
            return [(0, 1.0)]
        cell = max(0, min(len(index) - 2, sum(1 for point in index if point <= value) - 1))
        low, high = index[cell], index[cell + 1]
        share = (value - low) / (high - low)
        return [(cell, 1 - share), (cell + 1, share)]

    if len(axes) == 1:
        return sum(w * values[i] for i, w in weights(*axes[0]))
    columns = len(axes[1][0])
    return sum(w1 * w2 * values[i * columns + j]
               for i, w1 in weights(*axes[0]) for j, w2 in weights(*axes[1]))


def pins_of(group):
    for child in group.groups:
        if child.kind == "pin":
            yield child
        elif child.kind == "bus":
            yield from pins_of(child)


def read_view(path, point):
    """{pin: (direction, setup or None, clock-to-output or None, clock)} of one view."""
    top = parse_liberty(path.read_text())
    libraries = top.find("library")
    if len(libraries) != 1:
        raise Unparsed(f"{len(libraries)} libraries")
    library = libraries[0]
    if library.attrs.get("time_unit") != "1ps":
        raise Unparsed(f"time unit {library.attrs.get('time_unit')}, not 1ps")
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise Unparsed(f"{len(cells)} cells")

    found = {}
    for pin in pins_of(cells[0]):
        name = pin.args[0]
        setup = clock_to_output = clock = None
        for arc in pin.find("timing"):
            kind = arc.attrs.get("timing_type", "combinational")
            if kind not in KNOWN_ARCS:
                raise Unparsed(f"{name}: arc {kind}")
            if kind not in ("setup_rising", "rising_edge"):
                continue
            tables = [arc.find(table) for table in
                      (("rise_constraint", "fall_constraint") if kind == "setup_rising" else ("cell_rise", "cell_fall"))]
            tables = [table for group in tables for table in group]
            if len(tables) != 2:
                raise Unparsed(f"{name}: {kind} arc with {len(tables)} tables")
            # The view gives an output's capacitance as the load inside the
            # block, and its tables run over that load plus the outside one.
            inside = float(pin.attrs.get("capacitance", "0"))
            at = dict(point, total_output_net_capacitance=point["total_output_net_capacitance"] + inside)
            value = max(lookup(table, templates, at) for table in tables)
            related = arc.attrs.get("related_pin")
            if clock not in (None, related):
                raise Unparsed(f"{name}: arcs to {clock} and {related}")
            clock = related
            if kind == "setup_rising":
                setup = value if setup is None else max(setup, value)
            else:
                clock_to_output = value if clock_to_output is None else max(clock_to_output, value)
        found[name] = (pin.attrs.get("direction"), setup, clock_to_output, clock)
    return found


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

def read_budgets(path):
    text = Path(path).read_text()
    block = re.search(r"^set budgets \{(.*?)^\}", text, re.S | re.M)
    if not block:
        fail(f"no budgets in {path}")
    budgets = []
    for line in block.group(1).splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        entry = re.fullmatch(r"(\w+)\s+(\d+)\s+\{([^}]*)\}", line)
        if not entry:
            fail(f"unread budget line in {path}: {line}")
        budgets.append((entry.group(1), float(entry.group(2)), entry.group(3).split()))
    periods = {}
    for clock, variable in (("clk", "clk_period"), ("ring_clk", "ring_period")):
        period = re.search(rf"^set {variable}\s+(\d+)", text, re.M)
        if not period:
            fail(f"no {variable} in {path}")
        periods[clock] = float(period.group(1))
    return budgets, periods


def budget_of(port, budgets):
    # A later set_input_delay on the same port replaces an earlier one.
    found = None
    for clock, delay, patterns in budgets:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            found = (clock, delay)
    return found


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def bits(name, width):
    return [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]


def worst(values):
    values = [value for value in values if value is not None]
    return max(values) if values else None


def show(value):
    return "-" if value is None else f"{value:.0f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("views", help="folder with nowra_ime_SS.lib, nowra_ime_TT.lib and nowra_ime_FF.lib")
    parser.add_argument("--sdc", required=True, help="the functional mode's constraints, for the budgets")
    parser.add_argument("--clock-slew", type=float, default=20.0, help="ps at the clock pin")
    parser.add_argument("--data-slew", type=float, default=20.0, help="ps at the inputs")
    parser.add_argument("--load", type=float, default=5.0, help="fF outside each output")
    args = parser.parse_args()

    point = {"related_pin_transition": args.clock_slew, "constrained_pin_transition": args.data_slew,
             "input_net_transition": args.clock_slew, "total_output_net_capacitance": args.load}
    budgets, periods = read_budgets(args.sdc)

    views = {}
    for corner in CORNERS:
        path = Path(args.views) / f"nowra_ime_{corner}.lib"
        if not path.is_file():
            fail(f"no view {path}")
        try:
            views[corner] = read_view(path, point)
        except (Unparsed, ValueError, IndexError, KeyError) as error:
            fail(f"{path}: unparsed: {error}")

    expected = {}
    for interface, ports in INTERFACES:
        for name, direction, width in ports:
            for bit in bits(name, width):
                expected[bit] = direction
    for corner, pins in views.items():
        missing = sorted(set(expected) - set(pins))
        extra = sorted(set(pins) - set(expected))
        if missing:
            fail(f"{corner} view lacks {len(missing)} ports, such as {missing[:4]}")
        if extra:
            fail(f"{corner} view has {len(extra)} ports outside the interfaces, such as {extra[:4]}")
        for pin, direction in expected.items():
            if pins[pin][0] != direction:
                fail(f"{corner} view gives {pin} as {pins[pin][0]}, not {direction}")

    # A fast view with the slow corner's figures hides hold misses at the top.
    for pin in expected:
        times = [views[corner][pin][2] for corner in CORNERS]
        if None not in times and not times[0] > times[1] > times[2]:
            fail(f"{pin} clock-to-output {times} ps at SS, TT and FF does not fall with the corner")
        if (times[0] is None) != (times[2] is None):
            fail(f"{pin} has a clock-to-output arc at one corner only")

    header = ("Interface", "Clock", "Inputs", "Setup SS", "Setup FF", "Outputs", "Out SS", "Out FF",
              "Budget", "Inside")
    rows = []
    no_arc = []
    for interface, ports in INTERFACES:
        if interface == "clocks":
            continue
        names = [bit for name, _, width in ports for bit in bits(name, width)]
        inputs = [pin for pin in names if expected[pin] == "input"]
        outputs = [pin for pin in names if expected[pin] == "output"]
        timed_in = [pin for pin in inputs if views["SS"][pin][1] is not None]
        timed_out = [pin for pin in outputs if views["SS"][pin][2] is not None]
        no_arc += [pin for pin in names if pin not in timed_in + timed_out]
        if inputs and not timed_in or outputs and not timed_out:
            fail(f"{interface} has ports but no setup or clock-to-output arc")
        clocks = {views[corner][pin][3] for corner in CORNERS for pin in timed_in + timed_out}
        found = {budget_of(pin, budgets) for pin in names}
        if interface == "resets":
            clock, budget = "/".join(sorted(clocks)), None
        elif len(found) != 1 or None in found:
            fail(f"{interface} ports have the budgets {sorted(found, key=str)}")
        else:
            clock, budget = found.pop()
            if clocks - {clock}:
                fail(f"{interface} is budgeted on {clock} but timed to {sorted(clocks)}")
        inside = None if budget is None else periods[clock] - budget
        rows.append((interface, clock, f"{len(timed_in)}/{len(inputs)}",
                     *[show(worst(views[corner][pin][1] for pin in timed_in)) for corner in SHOWN],
                     f"{len(timed_out)}/{len(outputs)}",
                     *[show(worst(views[corner][pin][2] for pin in timed_out)) for corner in SHOWN],
                     show(budget), show(inside)))

    print(f"Timing views in {args.views}, in ps, at a clock slew of {args.clock_slew:g} ps, "
          f"input slews of {args.data_slew:g} ps and {args.load:g} fF outside each output")
    print("Setup and clock-to-output (Out) are the worst over each interface's timed ports,")
    print("counted from the block's clock pin. Budget is the outside delay of the functional")
    print("constraints against the mean arrival at the port registers, and Inside the period less it.")
    print()
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(width) if column < 2 else str(cell).rjust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
    print()
    print(f"Ports without a setup or clock-to-output arc: {compress(no_arc)}")


def compress(pins):
    """cur_data[3], cur_data[4], cur_data[5] as cur_data[3:5]."""
    groups = {}
    order = []
    for pin in pins:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        name, bit = (match.group(1), int(match.group(2))) if match else (pin, None)
        if name not in groups:
            groups[name] = []
            order.append(name)
        groups[name].append(bit)
    words = []
    for name in order:
        found = sorted(bit for bit in groups[name] if bit is not None)
        if not found:
            words.append(name)
            continue
        start = previous = found[0]
        for bit in found[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            words.append(f"{name}[{start}]" if start == previous else f"{name}[{previous}:{start}]")
            if bit is not None:
                start = previous = bit
    return ", ".join(words) if words else "none"


if __name__ == "__main__":
    main()
