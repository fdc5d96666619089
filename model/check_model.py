#!/usr/bin/env python3
# ============================================================================
# check_model.py
# Checks the model against the committed test cases
# ============================================================================

import argparse
import os
import re
import sys
import time

sys.dont_write_bytecode = True
import nowra_model as model  # noqa: E402

CASES = ("random", "workload", "directed", "weights")

FILE_DIGITS = {"len": 8, "seed": 16, "fill": 64, "cur": 64, "weight": 2, "res": 32, "alt": 32}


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
                        ("weight", references), ("res", references), ("alt", references)):
        data[kind] = read_hex(directory, case, kind, count)
    if references == 0:
        raise CaseError("%s has no references" % case)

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

def compare(expected, results):
    problems = []
    for method, word in results:
        if word != expected:
            problems.append("%-10s %s" % (method, model.describe_result(word)))
    if problems:
        problems.insert(0, "%-10s %s" % ("file", model.describe_result(expected)))
    return problems


def run_reference(reference, weight, columns_list, fault):
    results = [("direct", reference.result_word(weight))]
    for columns in columns_list:
        results.append(("COLUMNS=%d" % columns, reference.result_word(weight, columns, fault)))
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
        weight = data["weight"][index]
        results = run_reference(reference, weight, columns_list, fault)
        tally.record("%s reference %d (weight %d)" % (case, index, weight),
                     compare(data["res"][index], results))

        if previous is not None and previous != weight:
            results = run_reference(reference, previous, columns_list, fault)
        tally.record("%s reference %d alternate (weight %s)"
                     % (case, index, weight if previous is None else previous),
                     compare(data["alt"][index], results))
        previous = weight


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


def main():
    parser = argparse.ArgumentParser(description="Check the model against the test cases")
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--cases", default=os.path.join(root, "tests", "cases"))
    parser.add_argument("--columns", default="7,8,9,10",
                        help="COLUMNS values of the emulated search, comma separated")
    parser.add_argument("--fault", choices=("tie-first", "j16", "no-mask"),
                        help="run the emulated search with a deliberate fault")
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
    print("COLUMNS %s, %.1f s" % (",".join(map(str, columns_list)), time.time() - start))
    print("%d passed, %d failed" % (tally.passed, tally.failed))
    return 1 if tally.failed or tally.passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
