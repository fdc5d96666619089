#!/usr/bin/env python3
# ============================================================================
# check_model.py
# Checks the model against the committed test cases
# ============================================================================

import argparse
import io
import os
import re
import sys
import tempfile
import time

sys.dont_write_bytecode = True
import nowra_model as model  # noqa: E402
import gen_cases  # noqa: E402

CASES = ("random", "workload", "directed", "weights", "bias", "defaults")
BIASED_CASES = ("bias",)

FILE_DIGITS = {"len": 8, "seed": 16, "fill": 64, "cur": 64, "weight": 2, "res": 32, "alt": 32,
               "bias": 2, "cost": 15, "altcost": 15}


class CaseError(Exception):
    pass


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def record(self, name, problems):
        if problems:
            self.failed += 1
            print("FAIL %s" % name)
            for problem in problems:
                print("     %s" % problem)
        else:
            self.passed += 1


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def read_hex(directory, case, kind, count):
    path = os.path.join(directory, "%s.%s.hex" % (case, kind))
    if not os.path.isfile(path):
        raise CaseError("%s is missing" % path)
    digits = FILE_DIGITS[kind]
    pattern = re.compile(r"[0-9a-fA-F]{1,%d}" % digits)
    with open(path) as handle:
        lines = handle.read().splitlines()
    words = []
    for number, line in enumerate(lines, 1):
        if not pattern.fullmatch(line):
            raise CaseError("%s line %d: cannot parse %r" % (path, number, line))
        words.append(int(line, 16))
    if count is not None and len(words) != count:
        raise CaseError("%s has %d lines, expected %d" % (path, len(words), count))
    return words


def load_case(directory, case):
    references, blocks = read_hex(directory, case, "len", 2)
    data = {"references": references, "blocks": blocks}
    for kind, count in (("seed", references), ("fill", 64 * references), ("cur", 8 * blocks),
                        ("weight", references), ("res", references), ("alt", references),
                        ("cost", references), ("altcost", references)):
        data[kind] = read_hex(directory, case, kind, count)
    if references == 0:
        raise CaseError("%s has no references" % case)

    # FIELD_BIAS is 0 for a case without a bias file
    bias_path = os.path.join(directory, "%s.bias.hex" % case)
    if case in BIASED_CASES:
        data["bias"] = read_hex(directory, case, "bias", references)
    elif os.path.exists(bias_path):
        raise CaseError("%s is not expected" % bias_path)
    else:
        data["bias"] = [0] * references
    for index, field_bias in enumerate(data["bias"]):
        if field_bias > model.FIELD_BIAS_MAX:
            raise CaseError("%s reference %d: FIELD_BIAS %d out of range" % (case, index, field_bias))

    # Block of each reference from the last flags
    owner = []
    block = 0
    size = 0
    for index, word in enumerate(data["seed"]):
        seed = model.decode_seed(word)
        if (word >> 5) & 0x7:
            raise CaseError("%s reference %d: reserved seed bits set" % (case, index))
        owner.append(block)
        size += 1
        if size > 2:
            raise CaseError("%s block %d has more than two references" % (case, block))
        if seed.last:
            block += 1
            size = 0
    if size:
        raise CaseError("%s: last reference has no last flag" % case)
    if block != blocks:
        raise CaseError("%s: last flags give %d blocks, length file %d" % (case, block, blocks))
    data["owner"] = owner
    return data


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def describe_costs(word):
    return "J_top %d J_bottom %d J_frame %d" % (word >> 40, (word >> 20) & 0xFFFFF, word & 0xFFFFF)


def compare(expected, expected_costs, results):
    problems = []
    for method, word, costs in results:
        if word != expected:
            problems.append("%-10s %s" % (method, model.describe_result(word)))
        if costs != expected_costs:
            problems.append("%-10s %s" % (method, describe_costs(costs)))
    if problems:
        problems.insert(0, "%-10s %s, %s" % ("file", model.describe_result(expected),
                                             describe_costs(expected_costs)))
    return problems


def run_reference(reference, weight, field_bias, columns_list, fault):
    results = []
    for columns in [None] + columns_list:
        search = reference.search(weight, columns, fault, field_bias=field_bias)
        word = model.pack_result(model.make_result(reference.seed, search))
        costs = search.top.cost << 40 | search.bottom.cost << 20 | search.frame.cost
        results.append(("direct" if columns is None else "COLUMNS=%d" % columns, word, costs))
    return results


def check_case(directory, case, columns_list, fault, tally):
    try:
        data = load_case(directory, case)
    except CaseError as error:
        tally.record("%s: case files" % case, [str(error)])
        return
    previous = None
    for index in range(data["references"]):
        block = data["owner"][index]
        reference = model.Reference(data["seed"][index],
                                    data["fill"][64 * index:64 * index + 64],
                                    data["cur"][8 * block:8 * block + 8])
        configuration = (data["weight"][index], data["bias"][index])
        results = run_reference(reference, *configuration, columns_list, fault)
        tally.record("%s reference %d (weight %d, bias %d)" % ((case, index) + configuration),
                     compare(data["res"][index], data["cost"][index], results))

        if previous is not None and previous != configuration:
            results = run_reference(reference, *previous, columns_list, fault)
        tally.record("%s reference %d alternate (weight %d, bias %d)"
                     % ((case, index) + (previous or configuration)),
                     compare(data["alt"][index], data["altcost"][index], results))
        previous = configuration


def check_seed_examples(tally):
    for number, (example, centre) in enumerate(model.SPEC_SEED_EXAMPLES, 1):
        seed = model.example_seed(example)
        problems = []
        if model.decode_seed(model.encode_seed(seed)) != seed:
            problems.append("seed word does not decode to its fields")
        found = model.window_centre(model.decode_seed(model.encode_seed(seed)))
        if found != centre:
            problems.append("rule gives centre (%d,%d), the table gives (%d,%d)"
                            % (found[0], found[1], centre[0], centre[1]))
        tally.record("specification section 5.3 example %d" % number, problems)


def check_regenerated(directory, tally):
    """Writes every case afresh and compares it with the folder, byte for byte."""
    with tempfile.TemporaryDirectory(prefix="nowra_cases_") as fresh:
        problems = ["case check: %s" % problem
                    for problem in gen_cases.write_cases(fresh, log=io.StringIO())]
        written = sorted(name for name in os.listdir(fresh) if name.endswith(".hex"))
        present = sorted(name for name in os.listdir(directory) if name.endswith(".hex"))
        for name in sorted(set(written) | set(present)):
            if name not in present:
                problems.append("%s is missing" % name)
                continue
            if name not in written:
                problems.append("%s is not written by the generator" % name)
                continue
            with open(os.path.join(fresh, name), "rb") as handle:
                expected = handle.read()
            with open(os.path.join(directory, name), "rb") as handle:
                found = handle.read()
            if found != expected:
                pairs = zip(expected.split(b"\n"), found.split(b"\n"))
                line = next((number for number, (old, new) in enumerate(pairs, 1) if old != new),
                            min(expected.count(b"\n"), found.count(b"\n")) + 1)
                problems.append("%s differs from a fresh copy at line %d" % (name, line))
    tally.record("regenerated cases", problems)
    return len(written)


def main():
    parser = argparse.ArgumentParser(description="Check the model against the test cases")
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--cases", default=os.path.join(root, "tests", "cases"))
    parser.add_argument("--columns", default="7,8,9,10",
                        help="COLUMNS values of the emulated search, comma separated")
    parser.add_argument("--fault", choices=("tie-first", "j16", "no-mask", "sum16", "bias-tie"),
                        help="run the emulated search with a deliberate fault")
    parser.add_argument("--regenerate", action="store_true",
                        help="also write the cases afresh and compare them with the folder")
    arguments = parser.parse_args()
    columns_list = [int(value) for value in arguments.columns.split(",")]

    tally = Tally()
    start = time.time()
    check_seed_examples(tally)
    for case in CASES:
        before = (tally.passed, tally.failed)
        case_start = time.time()
        check_case(arguments.cases, case, columns_list, arguments.fault, tally)
        print("%-9s %4d passed %4d failed  %5.1f s"
              % (case, tally.passed - before[0], tally.failed - before[1],
                 time.time() - case_start))
    if arguments.regenerate:
        before = tally.failed
        regenerate_start = time.time()
        files = check_regenerated(arguments.cases, tally)
        print("%-9s %4d files %s  %5.1f s" % ("regenerate", files,
                                              "differ" if tally.failed > before else "agree ",
                                              time.time() - regenerate_start))
    print("COLUMNS %s, %.1f s" % (",".join(map(str, columns_list)), time.time() - start))
    print("%d passed, %d failed" % (tally.passed, tally.failed))
    return 1 if tally.failed or tally.passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
