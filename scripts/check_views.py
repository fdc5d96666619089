#!/usr/bin/env python3
# ============================================================================
# check_views.py
# Timing views against the block's own port timing
# ============================================================================
"""Usage: check_views.py --views HANDOFF_DIR --timing CHECK_DIR [--mode shift] [--corner SS ...]

CHECK_DIR holds the timing_SS.txt, timing_TT.txt and timing_FF.txt that
scripts/check_views.tcl writes in func, and timing_shift_SS.txt and so on in
shift, to be compared with nowra_ime_SS.lib or nowra_ime_shift_SS.lib.
"""

import argparse
import json
import math
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
TOLERANCE_SHARE = 0.01
TOLERANCE_PS = 5.0


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# Every attribute that the views may carry, by the group that holds it. Any
# other is refused, because it could change what an arc means.
KNOWN = {
    "file": set(),
    "library": {"comment", "delay_model", "simulation", "define", "capacitive_load_unit", "leakage_power_unit",
                "current_unit", "pulling_resistance_unit", "time_unit", "voltage_unit", "library_features",
                "input_threshold_pct_rise", "input_threshold_pct_fall", "output_threshold_pct_rise",
                "output_threshold_pct_fall", "slew_lower_threshold_pct_rise", "slew_lower_threshold_pct_fall",
                "slew_upper_threshold_pct_rise", "slew_upper_threshold_pct_fall", "slew_derate_from_library",
                "nom_process", "nom_temperature", "nom_voltage", "voltage_map"},
    "lu_table_template": {"variable_1", "variable_2", "index_1", "index_2"},
    "type": {"base_type", "data_type", "bit_width", "bit_from", "bit_to"},
    "cell": {"area", "is_macro_cell", "timing_model_type"},
    "pg_pin": {"pg_type", "voltage_name"},
    "bus": {"bus_type", "direction", "capacitance"},
    "pin": {"direction", "clock", "capacitance", "rise_capacitance", "fall_capacitance", "rise_capacitance_range",
            "fall_capacitance_range", "max_transition", "max_capacitance", "same_signal", "behind_joint_inputs",
            "ways_through"},
    "timing": {"related_pin", "timing_type", "timing_sense", "sdf_cond"},
    "table": {"values", "index_1", "index_2"},
}
GROUPS = {
    "file": {"library"},
    "library": {"lu_table_template", "type", "cell"},
    "cell": {"pg_pin", "pin", "bus"},
    "bus": {"pin"},
    "pin": {"timing"},
    "timing": {"cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint",
               "fall_constraint"},
}
TABLES = GROUPS["timing"]
ARC_TYPES = {"rising_edge", "setup_rising", "hold_rising", "combinational", "min_pulse_width", "minimum_period",
             "min_clock_tree_path", "max_clock_tree_path"}

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+|.', re.S)


class Group:
    def __init__(self, kind, args, line):
        self.kind, self.args, self.line = kind, args, line
        self.attrs, self.groups = {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens_of(text):
    line = 1
    for match in TOKEN.finditer(text):
        word = match.group()
        if not word.isspace() and not word.startswith("/*") and word != "\\\n":
            yield word, line
        line += word.count("\n")


def parse_liberty(path):
    tokens = list(tokens_of(path.read_text()))
    position = 0

    def peek():
        return tokens[position][0] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Unreadable(f"{path}: the file ends inside a group")
        word, line = tokens[position]
        if expected is not None and word != expected:
            raise Unreadable(f"{path}, line {line}: unparsed: {word!r} where {expected!r} belongs")
        position += 1
        return word, line

    def body(group):
        while peek() not in ("}", None):
            name, line = take()
            if not re.fullmatch(r"[A-Za-z_]\w*", name):
                raise Unreadable(f"{path}, line {line}: unparsed: {name!r}")
            mark, _ = take()
            if mark == ":":
                value, _ = take()
                take(";")
                kind = "table" if group.kind in TABLES else group.kind
                if name not in KNOWN[kind]:
                    raise Unreadable(f"{path}, line {line}: unparsed: attribute {name} in {group.kind}")
                group.attrs[name] = value.strip('"')
            elif mark == "(":
                args = []
                while peek() != ")":
                    word, _ = take()
                    if word != ",":
                        args.append(word.strip('"'))
                take(")")
                if peek() == "{":
                    take("{")
                    if name not in GROUPS.get(group.kind, set()):
                        raise Unreadable(f"{path}, line {line}: unparsed: group {name} in {group.kind}")
                    child = Group(name, args, line)
                    body(child)
                    take("}")
                    group.groups.append(child)
                else:
                    take(";")
                    kind = "table" if group.kind in TABLES else group.kind
                    if name not in KNOWN[kind]:
                        raise Unreadable(f"{path}, line {line}: unparsed: attribute {name} in {group.kind}")
                    group.attrs.setdefault(name, []).append(args)
            else:
                raise Unreadable(f"{path}, line {line}: unparsed: {mark!r} after {name}")

    top = Group("file", [], 1)
    body(top)
    if position != len(tokens):
        raise Unreadable(f"{path}, line {tokens[position][1]}: unparsed: text after the last group")
    return top


def numbers(args):
    try:
        return [float(value) for arg in args for value in arg.split(",") if value.strip()]
    except ValueError as error:
        raise Unreadable(f"not a number: {error}") from None


def lookup(table, templates, point):
    """The table's value at the point, interpolated and extrapolated linearly."""
    name = table.args[0] if table.args else ""
    values = numbers(table.attrs.get("values", [[]])[0])
    if name == "scalar":
        if len(values) != 1:
            raise Unreadable(f"line {table.line}: scalar table with {len(values)} values")
        return values[0]
    if name not in templates:
        raise Unreadable(f"line {table.line}: no template {name}")
    template = templates[name]
    axes = []
    for number in ("1", "2"):
        variable = template.attrs.get(f"variable_{number}")
        if variable is None:
            continue
        index = table.attrs.get(f"index_{number}") or template.attrs.get(f"index_{number}")
        if not index:
            raise Unreadable(f"line {table.line}: no index_{number} for {name}")
        if variable not in point:
            raise Unreadable(f"line {table.line}: table over {variable}")
        axes.append((numbers(index[0]), point[variable]))
    if len(values) != math.prod(len(index) for index, _ in axes):
        raise Unreadable(f"line {table.line}: {len(values)} values do not fill the table")

    def weights(index, value):
        if len(index) == 1:
            return [(0, 1.0)]
        cell = max(0, min(len(index) - 2, sum(1 for mark in index if mark <= value) - 1))
        low, high = index[cell], index[cell + 1]
        share = (value - low) / (high - low)
        return [(cell, 1 - share), (cell + 1, share)]

    if len(axes) == 1:
        return sum(weight * values[i] for i, weight in weights(*axes[0]))
    columns = len(axes[1][0])
    return sum(first * second * values[i * columns + j]
               for i, first in weights(*axes[0]) for j, second in weights(*axes[1]))


def pins_of(group):
    for child in group.groups:
        if child.kind == "pin":
            yield child
        elif child.kind == "bus":
            yield from pins_of(child)


def read_view(path, slew, load):
    """{port: (direction, {(check, clock, edge): ps}, same signal)} of one view, and the count of
    arcs that are not compared.

    Each output is looked up at its own capacitance, which the view gives as
    the load inside the block, plus the outside load."""
    top = parse_liberty(path)
    libraries = top.find("library")
    if len(libraries) != 1:
        raise Unreadable(f"{path}: {len(libraries)} libraries")
    library = libraries[0]
    if library.attrs.get("time_unit") != "1ps":
        raise Unreadable(f"{path}: time unit {library.attrs.get('time_unit')}, not 1ps")
    if library.attrs.get("capacitive_load_unit") != [["1", "fF"]]:
        raise Unreadable(f"{path}: capacitance unit {library.attrs.get('capacitive_load_unit')}, not 1 fF")
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells")

    ports = {}
    unread = 0
    for pin in pins_of(cells[0]):
        name = pin.args[0]
        direction = pin.attrs.get("direction")
        if pin.attrs.get("clock") == "true":
            continue
        found = {}
        for arc in pin.find("timing"):
            kind = arc.attrs.get("timing_type", "combinational")
            if kind not in ARC_TYPES:
                raise Unreadable(f"{path}, line {arc.line}: unparsed: arc {kind} of {name}")
            clock = arc.attrs.get("related_pin")
            if kind == "rising_edge":
                check, tables = "early" if "sdf_cond" in arc.attrs else "late", ("cell_rise", "cell_fall")
            elif kind in ("setup_rising", "hold_rising"):
                check, tables = kind.split("_")[0], ("rise_constraint", "fall_constraint")
            else:
                unread += 1
                continue
            for table_name in tables:
                edge = "rise" if "rise" in table_name else "fall"
                table = arc.find(table_name)
                if len(table) != 1:
                    raise Unreadable(f"{path}, line {arc.line}: {name} {kind} arc with {len(table)} {table_name}")
                capacitance = float(pin.attrs.get(f"{edge}_capacitance", pin.attrs.get("capacitance", "0")))
                point = {"related_pin_transition": slew, "constrained_pin_transition": slew,
                         "input_net_transition": slew, "total_output_net_capacitance": capacitance + load}
                key = (check, clock, edge)
                if key in found:
                    raise Unreadable(f"{path}, line {arc.line}: two {check} {edge} arcs of {name} to {clock}")
                found[key] = lookup(table[0], templates, point)
        ports[name] = (direction, found, pin.attrs.get("same_signal", ""))
    return ports, unread


# ----------------------------------------------------------------------------
# Block timing
# ----------------------------------------------------------------------------


def read_timing(path):
    """Header facts and {port: (direction, {(check, clock, edge): (ps, through an exception)})}."""
    header = {"clocks": {}}
    blocks = []
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if ended:
            raise Unreadable(f"{path}, line {number}: unparsed: text after the end")
        if line == "end":
            ended = True
        elif len(words) == 3 and words[0] == "block" and not blocks:
            header["block"], header["written"] = words[1], words[2]
        elif len(words) == 2 and words[0] in ("parasitics", "constraints") and not blocks:
            header[words[0]] = words[1]
        elif len(words) == 6 and words[0] == "corner" and words[2] == "slew" and words[4] == "load" and not blocks:
            header["corner"], header["slew"], header["load"] = words[1], float(words[3]), float(words[5])
        elif len(words) == 3 and words[0] == "clock" and not blocks:
            header["clocks"][words[1]] = float(words[2])
        elif (len(words) == 5 and words[0] == "path" and words[1] in ("input", "output")
              and words[3] in ("max", "min") and words[4] in ("rise", "fall")):
            blocks.append((number, words[1:], []))
        elif blocks:
            blocks[-1][2].append(line)
        else:
            raise Unreadable(f"{path}, line {number}: unparsed: {line[:80]}")
    if not ended:
        raise Unreadable(f"{path}: no end line, so the run stopped early")
    for item in ("block", "parasitics", "constraints", "corner"):
        if item not in header:
            raise Unreadable(f"{path}: no {item} line")

    ports = {}
    for number, (direction, name, side, edge), text in blocks:
        try:
            checks = json.loads("\n".join(text))["checks"]
        except (ValueError, KeyError, TypeError) as error:
            raise Unreadable(f"{path}, line {number}: unparsed paths of {name}: {error}") from None
        found = ports.setdefault(name, (direction, {}))[1]
        for check in checks:
            try:
                key, value = path_value(direction, side, edge, check, header["clocks"])
            except (KeyError, IndexError, TypeError, ValueError) as error:
                raise Unreadable(f"{path}, line {number}: unparsed path of {name}: {error!r}") from None
            exception = check["type"] == "path_delay"
            if key not in found or (value < found[key][0] if key[0] == "early" else value > found[key][0]):
                found[key] = (value, exception)
    return header, ports


def path_value(direction, side, edge, check, periods):
    """The path as a view states it, in ps: for an output its clock-to-output,
    for an input the setup or hold against the clock edge at the block's pin.
    A setup counts the path's delay, the register's check and the capture
    latency, and a path under set_max_delay its bound against the launching
    clock's period. A hold is the required time less the delay, since the
    timing was written without clock uncertainty."""
    picoseconds = 1e12
    kind = check["type"]
    if check["source_clock_edge"] != "rise":
        raise ValueError(f"launched by a falling edge of {check['source_clock']}")
    if direction == "output":
        if kind not in ("output_delay", "path_delay"):
            raise ValueError(f"path type {kind} at an output")
        check_name = "late" if side == "max" else "early"
        return (check_name, check["source_clock"], edge), check["data_arrival_time"] * picoseconds

    delay = (check["data_arrival_time"] - check["source_path"][0]["arrival"]) * picoseconds
    required = check["required_time"] * picoseconds
    if kind not in ("check", "path_delay"):
        raise ValueError(f"path type {kind} at an input")
    if side == "min":
        return ("hold", check.get("target_clock", check["source_clock"]), edge), required - delay
    if kind == "path_delay":
        return ("setup", check["source_clock"], edge), periods[check["source_clock"]] - required + delay
    if check["target_clock_edge"] != "rise":
        raise ValueError(f"captured by a falling edge of {check['target_clock']}")
    if check["crpr"]:
        raise ValueError("a reconvergence credit, so the input delay was not at the ideal edge")
    margin = check["margin"] * picoseconds
    latency = check["target_clock_path"][-1]["arrival"] * picoseconds
    return ("setup", check["target_clock"], edge), delay + margin - latency


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def tolerance(block):
    return max(TOLERANCE_SHARE * abs(block), TOLERANCE_PS)


def compare(view, block):
    """Items (excess over the tolerance, check, view ps, block ps, note) of one port, worst first."""
    items = []
    for key in sorted(set(view) | set(block)):
        label = " ".join(key)
        if key not in block:
            items.append((math.inf, label, view[key], None, "no path in the block"))
        elif key not in view:
            items.append((math.inf, label, None, block[key][0], "no arc in the view"))
        else:
            value, exception = block[key]
            items.append((abs(view[key] - value) - tolerance(value), label, view[key], value,
                          "block bound by a path exception" if exception else ""))
    return sorted(items, key=lambda item: -item[0])


def show(value):
    return "-" if value is None else f"{value:.1f}"


def reasons(items, option):
    """{port: reason} of PORT=REASON items, a bus range such as res_data[127:115] taken bit by bit."""
    found = {}
    for item in items:
        ports, _, reason = item.partition("=")
        if not reason.strip():
            raise Unreadable(f"{option} {ports} has no reason")
        match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", ports.strip())
        if match:
            name, first, last = match.group(1), int(match.group(2)), int(match.group(3))
            step = 1 if last >= first else -1
            names = [f"{name}[{bit}]" for bit in range(first, last + step, step)]
        else:
            names = [ports.strip()]
        for name in names:
            if name in found:
                raise Unreadable(f"{option} gives {name} twice")
            found[name] = reason.strip()
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--views", required=True,
                        help="folder with nowra_ime_SS.lib, _TT.lib and _FF.lib, or nowra_ime_shift_SS.lib and so on")
    parser.add_argument("--timing", required=True,
                        help="folder with timing_SS.txt, _TT.txt and _FF.txt, or timing_shift_SS.txt and so on")
    parser.add_argument("--mode", choices=MODES, default="func", help="the mode of the views and timing")
    parser.add_argument("--corner", action="append", choices=CORNERS, help="corners to compare; all by default")
    parser.add_argument("--listed", action="append", default=[], metavar="PORT=REASON",
                        help="a port whose view is known to differ, with the reason; it must still differ")
    parser.add_argument("--no-arc", action="append", default=[], metavar="PORT=REASON",
                        help="a port or bus range known to have no arc in the view and the block, with the reason; "
                             "every port without an arc must be given")
    args = parser.parse_args()
    corners = args.corner or list(CORNERS)
    stem = "" if args.mode == "func" else f"{args.mode}_"

    runs = {}
    try:
        listed = reasons(args.listed, "--listed")
        without_arc = reasons(args.no_arc, "--no-arc")
        both = sorted(set(listed) & set(without_arc))
        if both:
            raise Unreadable(f"{', '.join(both)} given both by --listed and by --no-arc")
        for corner in corners:
            timing_path = Path(args.timing) / f"timing_{stem}{corner}.txt"
            view_path = Path(args.views) / f"nowra_ime_{stem}{corner}.lib"
            for path in (timing_path, view_path):
                if not path.is_file():
                    raise Unreadable(f"no {path}")
            header, block = read_timing(timing_path)
            if header["corner"] != corner:
                raise Unreadable(f"{timing_path} holds corner {header['corner']}")
            if Path(header["constraints"]).stem != args.mode:
                raise Unreadable(f"{timing_path} was timed with {header['constraints']}, not in {args.mode}")
            view, unread = read_view(view_path, header["slew"], header["load"])
            runs[corner] = (header, block, view, unread, view_path)
            for name in sorted(set(listed) | set(without_arc)):
                if name not in block and name not in view:
                    raise Unreadable(f"{name} is given a reason but is no port of the block or the view")
    except (OSError, Unreadable) as error:
        print(f"check views: FAIL: {error}")
        return 1

    first = runs[corners[0]][0]
    for corner, (header, *_rest) in runs.items():
        for item in ("block", "written", "parasitics", "constraints", "slew", "load"):
            if header[item] != first[item]:
                print(f"check views: FAIL: {corner} was timed with {item} {header[item]}, "
                      f"{corners[0]} with {first[item]}")
                return 1

    print(f"Views:       {Path(args.views).resolve()}")
    print(f"Block:       {first['block']}, written {first['written']}")
    print(f"Parasitics:  {first['parasitics']}")
    print(f"Constraints: {first['constraints']} ({args.mode}), port budgets replaced by the ideal clock edge")
    print(f"Conditions:  {first['slew']:g} ps on every input and clock, {first['load']:g} fF outside every output "
          f"(the view at the pin's own capacitance plus {first['load']:g} fF)")
    print(f"Agreement:   within {TOLERANCE_SHARE:.0%} or {TOLERANCE_PS:g} ps, the larger")
    print()
    row = "{:<6} {:<18} {:<6} {:<20} {:>8} {:>8} {:>8}  {:<8} {}"
    print(row.format("Corner", "Port", "Dir", "Worst check", "View", "Block", "Diff", "Result", "Note"))

    summary = []
    for corner, (header, block, view, unread, view_path) in runs.items():
        missing = sorted(set(block) ^ set(view))
        for name in missing:
            side = "the view" if name in block else "the block"
            print(row.format(corner, name, "-", "-", "-", "-", "-", "MISSING", f"port not in {side}"))
        counts = {"agree": 0, "differ": 0, "no arc": 0, "exception": 0, "listed": 0, "unlisted": 0,
                  "unexplained": 0, "has arc": 0}
        for name in sorted(set(block) & set(view), key=port_order):
            direction, block_arcs = block[name]
            view_direction, view_arcs, same = view[name]
            shared = f"same signal as {same.lstrip('=')}" if same.startswith("=") else ""
            if view_direction != direction:
                print(row.format(corner, name, direction[:3], "-", "-", "-", "-", "DIFFER",
                                 f"the view gives an {view_direction}"))
                counts["differ"] += 1
                continue
            items = compare(view_arcs, block_arcs)
            if not items:
                if name in without_arc:
                    result, note = "no arc", "listed: " + without_arc[name]
                elif name in listed:
                    result, note = "AGREES", "listed: " + listed[name]
                    counts["unlisted"] += 1
                else:
                    result, note = "NO ARC", "not listed as without an arc"
                    counts["unexplained"] += 1
                print(row.format(corner, name, direction[:3], "-", "-", "-", "-", result, note))
                counts["no arc"] += 1
                continue
            excess, label, view_value, block_value, note = items[0]
            differ = excess > 0
            diff = "-" if None in (view_value, block_value) else f"{view_value - block_value:+.1f}"
            note = "; ".join(text for text in (note, shared) if text)
            if name in without_arc:
                note = "; ".join(text for text in (note, "listed without an arc: " + without_arc[name]) if text)
                counts["has arc"] += 1
                print(row.format(corner, name, direction[:3], label, show(view_value), show(block_value), diff,
                                 "HAS ARC", note))
                continue
            if name in listed:
                result = "LISTED" if differ else "AGREES"
                note = "; ".join(text for text in (note, "listed: " + listed[name]) if text)
            else:
                result = "DIFFER" if differ else "agree"
            print(row.format(corner, name, direction[:3], label, show(view_value), show(block_value), diff,
                             result, note))
            if name in listed:
                counts["listed" if differ else "unlisted"] += 1
            else:
                counts["differ" if differ else "agree"] += 1
            if differ and "exception" in note:
                counts["exception"] += 1
        summary.append((corner, len(set(block) & set(view)), counts, len(missing), unread))

    print()
    print("Ports per corner. Differ counts those bound by a path exception in the block too (Exception).")
    print("The views' combinational arcs from the resets and the clock pins' arcs are not compared.")
    print()
    print("Listed ports differ as known and are not counted as faults; a listed port that agrees is one.")
    print("A port without an arc must be listed as such with its reason, and a port so listed must have none.")
    print()
    print("Corner  Ports  Agree  Differ  Exception  Listed  No arc  Missing  Arcs not compared")
    for corner, total, counts, missing, unread in summary:
        print(f"{corner:<6} {total:>6} {counts['agree']:>6} {counts['differ']:>7} {counts['exception']:>10} "
              f"{counts['listed']:>7} {counts['no arc']:>7} {missing:>8} {unread:>18}")
    print()
    differ = sum(counts["differ"] for _, _, counts, _, _ in summary)
    missing = sum(count for _, _, _, count, _ in summary)
    unlisted = sum(counts["unlisted"] for _, _, counts, _, _ in summary)
    unexplained = sum(counts["unexplained"] for _, _, counts, _, _ in summary)
    has_arc = sum(counts["has arc"] for _, _, counts, _, _ in summary)
    if differ or missing or unlisted or unexplained or has_arc:
        print(f"check views: FAIL: {differ} ports differ, {missing} are missing, {unlisted} listed ones agree, "
              f"{unexplained} have no arc unlisted and {has_arc} listed without an arc have one, "
              f"counted at each of {', '.join(runs)} in {args.mode}")
        return 1
    print(f"check views: PASS at {', '.join(runs)} in {args.mode}")
    return 0


def port_order(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


if __name__ == "__main__":
    sys.exit(main())
