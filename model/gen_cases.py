#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Writes the test cases of the reference model
# ============================================================================

import argparse
import os
import random
import sys

sys.dont_write_bytecode = True
import nowra_model as model  # noqa: E402

CASE_SEEDS = {
    "random":   0x4E0A01,
    "workload": 0x4E0A02,
    "directed": 0x4E0A03,
    "weights":  0x4E0A04,
    "bias":     0x4E0A05,
    "defaults": 0x4E0A06,
}

ODD_DY = (-7, -5, -3, -1, 1, 3, 5, 7)


# ----------------------------------------------------------------------------
# Synthetic reference pictures
# ----------------------------------------------------------------------------

def picture_pixel(picture, x, y):
    # Integer hash, defined for every picture position, so no padding is needed
    h = (x * 0x9E3779B1 + y * 0x85EBCA77 + picture * 0xC2B2AE3D) & 0xFFFFFFFF
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & 0xFFFFFFFF
    h ^= h >> 12
    h = (h * 0x297A2D39) & 0xFFFFFFFF
    h ^= h >> 15
    return h & 0xFF


def picture_window(picture, position, centre):
    """Window rows and columns as the interface, section 2.2, places them."""
    x0 = position[0] + centre[0] - 24
    y0 = position[1] + centre[1] - 8
    return [[picture_pixel(picture, x0 + c, y0 + r) for c in range(model.WINDOW_COLUMNS)]
            for r in range(model.WINDOW_ROWS)]


def random_block(rng):
    return [[rng.randrange(256) for _ in range(model.BLOCK_SIZE)]
            for _ in range(model.BLOCK_SIZE)]


def flat(rows, columns, value):
    return [[value] * columns for _ in range(rows)]


# ----------------------------------------------------------------------------
# Planted matches
# ----------------------------------------------------------------------------

def plant(window, block, dx, dy, sad, rng, lines=range(model.BLOCK_SIZE)):
    """Copies the block lines into the window at (dx, dy) with noise summing to sad."""
    positions = [(line, column) for line in lines for column in range(model.BLOCK_SIZE)]
    limit = 48
    if sad > limit * len(positions):
        raise ValueError("planted SAD %d too large" % sad)
    deviation = [0] * len(positions)
    for _ in range(sad):
        while True:
            index = rng.randrange(len(positions))
            if deviation[index] < limit:
                deviation[index] += 1
                break
    for (line, column), amount in zip(positions, deviation):
        value = block[line][column]
        value = value + amount if value + amount <= 255 else value - amount
        window[line + dy + 8][column + dx + 24] = value


def plant_frame(window, block, offset, sad, rng):
    plant(window, block, offset[0], offset[1], sad, rng)


def plant_near_far(window, block, threshold, rng):
    """A near copy and a far, better copy: weights below threshold pick the far one."""
    near = (rng.randrange(-2, 3), rng.choice((-1, 0, 1)))
    far = (rng.choice((-1, 1)) * rng.randrange(18, 24),
           rng.choice((-1, 1)) * rng.randrange(5, 9))
    spread = abs(far[0]) + abs(far[1]) - abs(near[0]) - abs(near[1])
    far_sad = rng.randrange(0, 100)
    plant_frame(window, block, far, far_sad, rng)
    plant_frame(window, block, near, far_sad + threshold * spread, rng)


def plant_field(window, block, top_offset, bottom_offset, rng):
    plant(window, block, top_offset[0], top_offset[1], rng.randrange(0, 200), rng,
          range(0, model.BLOCK_SIZE, 2))
    plant(window, block, bottom_offset[0], bottom_offset[1], rng.randrange(0, 200), rng,
          range(1, model.BLOCK_SIZE, 2))


def random_offset(rng, dy=None):
    if dy is None:
        dy = rng.randrange(model.DY_MIN, model.DY_MAX + 1)
    return rng.randrange(model.DX_MIN, model.DX_MIN + model.DX_COUNT), dy


def field_offsets(rng):
    # Equal dy parity keeps the top and bottom rows of the two copies apart
    top = random_offset(rng)
    while True:
        bottom = random_offset(rng)
        if bottom != top and (bottom[1] - top[1]) % 2 == 0:
            return top, bottom


# ----------------------------------------------------------------------------
# Seeds
# ----------------------------------------------------------------------------

def random_seed(rng, field, extreme=False, junk_vector1=False):
    def vector(span):
        if extreme:
            return rng.choice((-8192, -8191, 8190, 8191))
        return rng.randrange(-span, span + 1)

    if field:
        return model.Seed(0, 0, 1, rng.randrange(2), rng.randrange(2),
                          vector(40), vector(24), vector(40), vector(24))
    vx1, vy1 = (vector(40), vector(24)) if junk_vector1 else (0, 0)
    return model.Seed(0, 0, 0, 0, 0, vector(40), vector(24), vx1, vy1)


def random_position(rng):
    return rng.randrange(120) * 16, rng.randrange(68) * 16


# ----------------------------------------------------------------------------
# Case assembly
# ----------------------------------------------------------------------------

class Case:
    def __init__(self, name):
        self.name = name
        self.blocks = []
        self.field_biases = []
        self.biased = False
        self.problems = []

    def add_block(self, block, references, field_biases=None):
        """references: (seed, window, weight, label) in sending order."""
        entries = []
        for position, (seed, window, weight, label) in enumerate(references):
            seed = seed._replace(last=int(position == len(references) - 1))
            entries.append((seed, window, weight, label))
        self.blocks.append((block, entries))
        if field_biases is None:
            field_biases = [0] * len(entries)
        else:
            self.biased = True
        self.field_biases.extend(field_biases)

    def references(self):
        cur_words = []
        for block, entries in self.blocks:
            words = model.cur_words_from_block(block)
            cur_words.append(words)
            for seed, window, weight, label in entries:
                yield model.Reference(model.encode_seed(seed),
                                      model.fill_words_from_window(window),
                                      words), weight, label

    def configured(self):
        """References with the weight and FIELD_BIAS that each runs with."""
        for (reference, weight, label), field_bias in zip(self.references(), self.field_biases):
            yield reference, weight, field_bias, label

    def expect(self, condition, text):
        if not condition:
            self.problems.append("%s: %s" % (self.name, text))

    def write(self, directory):
        seeds, fills, curs, weights, results, alternates = [], [], [], [], [], []
        biases, costs, alternate_costs = [], [], []
        previous = None
        for block, entries in self.blocks:
            curs.extend(model.cur_words_from_block(block))
        for reference, weight, field_bias, _ in self.configured():
            if previous is None:
                previous = (weight, field_bias)
            seeds.append(reference.seed_word)
            fills.extend(reference.fill_words)
            weights.append(weight)
            biases.append(field_bias)
            results.append(reference.result_word(weight, field_bias=field_bias))
            alternates.append(reference.result_word(previous[0], field_bias=previous[1]))
            costs.append(winner_costs(reference.search(weight)))
            alternate_costs.append(winner_costs(reference.search(previous[0])))
            previous = (weight, field_bias)

        files = {
            "len":    ["%08x" % len(seeds), "%08x" % len(self.blocks)],
            "seed":   ["%016x" % word for word in seeds],
            "fill":   ["%064x" % word for word in fills],
            "cur":    ["%064x" % word for word in curs],
            "weight": ["%02x" % weight for weight in weights],
            "res":    ["%032x" % word for word in results],
            "alt":    ["%032x" % word for word in alternates],
            "cost":   ["%05x%05x%05x" % cost for cost in costs],
            "altcost": ["%05x%05x%05x" % cost for cost in alternate_costs],
        }
        if self.biased:
            files["bias"] = ["%02x" % field_bias for field_bias in biases]
        for kind, lines in files.items():
            path = os.path.join(directory, "%s.%s.hex" % (self.name, kind))
            with open(path, "w", newline="\n") as handle:
                handle.write("\n".join(lines) + "\n")
        return len(seeds), len(self.blocks)


def winner_costs(search):
    return search.top.cost, search.bottom.cost, search.frame.cost


def check_winner(case, search, offset, label, searches=model.SEARCHES):
    for name in searches:
        best = getattr(search, name)
        case.expect((best.dx, best.dy) == tuple(offset),
                    "%s: %s winner (%d,%d), planted (%d,%d)"
                    % (label, name, best.dx, best.dy, offset[0], offset[1]))


def planted_reference(rng, picture, position, block, seed, weight, label,
                      offset=None, field_plant=False):
    window = picture_window(picture, position, model.window_centre(seed))
    if field_plant:
        top, bottom = field_offsets(rng)
        plant_field(window, block, top, bottom, rng)
        plan = ("field", top, bottom)
    else:
        if offset is None:
            offset = random_offset(rng)
        plant_frame(window, block, offset, rng.randrange(0, 600), rng)
        plan = ("frame", offset)
    return (seed, window, weight, label), plan


def check_plan(case, reference, weight, label, plan):
    search = reference.search(weight)
    if plan[0] == "frame":
        check_winner(case, search, plan[1], label)
    else:
        check_winner(case, search, plan[1], label, ("top",))
        check_winner(case, search, plan[2], label, ("bottom",))
        case.expect(search.field_mode == 1, "%s: field plant not coded in field mode" % label)
    return search


# ----------------------------------------------------------------------------
# random
# ----------------------------------------------------------------------------

def build_random():
    case = Case("random")
    rng = random.Random(CASE_SEEDS["random"])

    shapes = [(0, 1)] * 11 + [(1, 0)] + [(0,)] * 4 + [(1,)] * 4
    rng.shuffle(shapes)
    total = sum(len(shape) for shape in shapes)
    odd_slots = rng.sample(range(total), len(ODD_DY))
    extreme_slots = set(rng.sample([s for s in range(total) if s not in odd_slots], 3))

    plans = []
    slot = 0
    for shape in shapes:
        block = random_block(rng)
        position = random_position(rng)
        entries = []
        for index in shape:
            field = rng.randrange(2)
            seed = random_seed(rng, field, extreme=slot in extreme_slots,
                               junk_vector1=rng.randrange(2) == 1)
            seed = seed._replace(ref=index)
            label = "reference %d" % slot
            if slot in odd_slots:
                offset = random_offset(rng, ODD_DY[odd_slots.index(slot)])
                entry, plan = planted_reference(rng, index + 1, position, block, seed,
                                                4, label, offset)
            else:
                entry, plan = planted_reference(rng, index + 1, position, block, seed,
                                                4, label, field_plant=field and rng.randrange(2))
            entries.append(entry)
            plans.append(plan)
            slot += 1
        case.add_block(block, entries)

    winners_dy = set()
    seeds = []
    for (reference, weight, label), plan in zip(case.references(), plans):
        search = check_plan(case, reference, weight, label, plan)
        if plan[0] == "frame":
            winners_dy.add(search.frame.dy)
        seeds.append(reference.seed)
    case.expect(set(ODD_DY) <= winners_dy, "odd dy missing among frame winners")
    case.expect({s.field for s in seeds} == {0, 1}, "frame and field seeds not both present")
    singles = [entries[0][0].ref for _, entries in case.blocks if len(entries) == 1]
    case.expect(0 in singles and 1 in singles, "one-reference blocks of both indexes missing")
    case.expect((len(seeds), len(case.blocks)) == (32, 20), "expected 32 references, 20 blocks")
    return case


# ----------------------------------------------------------------------------
# workload
# ----------------------------------------------------------------------------

def build_workload():
    case = Case("workload")
    rng = random.Random(CASE_SEEDS["workload"])
    plans = []
    for number in range(24):
        block = random_block(rng)
        position = random_position(rng)
        entries = []
        for index in (0, 1):
            field = rng.randrange(2)
            seed = random_seed(rng, field)._replace(ref=index)
            entry, plan = planted_reference(rng, index + 1, position, block, seed, 4,
                                            "block %d reference %d" % (number, index),
                                            field_plant=field and rng.randrange(2))
            entries.append(entry)
            plans.append(plan)
        case.add_block(block, entries)
    for (reference, weight, label), plan in zip(case.references(), plans):
        check_plan(case, reference, weight, label, plan)
    return case


# ----------------------------------------------------------------------------
# weights
# ----------------------------------------------------------------------------

def build_weights():
    case = Case("weights")
    rng = random.Random(CASE_SEEDS["weights"])
    weights = [4, 16, 0, 255] * 3
    previous = None
    slot = 0
    for number in range(6):
        block = random_block(rng)
        position = random_position(rng)
        entries = []
        for index in (0, 1):
            weight = weights[slot]
            seed = random_seed(rng, rng.randrange(2))._replace(ref=index)
            window = picture_window(index + 1, position, model.window_centre(seed))
            pair = {weight, previous}
            threshold = 100 if pair in ({0, 255}, {255, 4}) else 10
            plant_near_far(window, block, threshold, rng)

            entries.append((seed, window, weight, "reference %d" % slot))
            previous = weight
            slot += 1
        case.add_block(block, entries)

    previous = None
    for reference, weight, label in case.references():
        if previous is not None:
            case.expect(previous != weight, "%s: weight unchanged" % label)
            case.expect(reference.result_word(weight) != reference.result_word(previous),
                        "%s: weight %d and %d give the same result" % (label, previous, weight))
        previous = weight
    return case


# ----------------------------------------------------------------------------
# directed
# ----------------------------------------------------------------------------

def overflow_window():
    """Corner (-24,-8) with the least SAD, whose cost only exceeds 16 bits."""
    window = flat(model.WINDOW_ROWS, model.WINDOW_COLUMNS, 0)
    total = 7880
    pixels = model.BLOCK_SIZE * model.BLOCK_SIZE
    for index in range(pixels):
        row, column = divmod(index, model.BLOCK_SIZE)
        window[row][column] = total // pixels + (1 if index < total % pixels else 0)
    return window


def sheared_window(rng):
    """Texture repeating only under a shift of 4 rows up and 2 columns right."""
    base = [[rng.randrange(256) for _ in range(model.WINDOW_COLUMNS + 16)] for _ in range(4)]
    return [[base[row % 4][column + 2 * (row // 4)] for column in range(model.WINDOW_COLUMNS)]
            for row in range(model.WINDOW_ROWS)]


def tie_reference(rng):
    """Window whose regions at (-1,+2) and (+1,-2) are identical, and a noisy copy."""
    window = sheared_window(rng)
    block = [[max(0, pixel - (rng.randrange(4) == 0)) for pixel in window[line + 10][23:39]]
             for line in range(model.BLOCK_SIZE)]
    return block, window


def build_directed():
    case = Case("directed")
    rng = random.Random(CASE_SEEDS["directed"])
    examples = [model.example_seed(example) for example, _ in model.SPEC_SEED_EXAMPLES]
    checks = []

    # Flat blocks
    seed = examples[0]._replace(ref=0)
    case.add_block(flat(16, 16, 128), [(seed, flat(32, 64, 128), 0, "flat, weight 0")])
    checks.append(("flat", (0, 0)))
    seed = examples[1]._replace(ref=1)
    case.add_block(flat(16, 16, 100), [(seed, flat(32, 64, 90), 4, "flat, weight 4")])
    checks.append(("flat", (0, 0)))

    # Cost beyond 16 bits at weight 255
    seed = examples[2]._replace(ref=0)
    case.add_block(flat(16, 16, 255), [(seed, overflow_window(), 255, "weight 255 overflow")])
    checks.append(("overflow", None))

    # Planted dy from -8 to +8, with the remaining seed examples and sel combinations
    field_seeds = [examples[3], examples[4],
                   model.Seed(0, 0, 1, 0, 1, -7, 3, 9, -5),
                   model.Seed(0, 0, 1, 1, 0, 12, -6, -1, 7)]
    layout = [(0, 1), (0, 1), (0, 1), (1,), (0, 1), (0,), (0, 1), (0, 1), (0, 1), (1,)]
    dys = iter(range(model.DY_MIN, model.DY_MAX + 1))
    for number, shape in enumerate(layout):
        position = random_position(rng)
        entries = []
        if number == len(layout) - 1:
            # Equal cost at (-1,+2) and (+1,-2), sharing its block with the dy +8 plant
            block, window = tie_reference(rng)
            entries.append((random_seed(rng, 0), window, 4, "tie"))
            checks.append(("tie", (1, -2)))
        else:
            block = random_block(rng)
        for index in shape:
            dy = next(dys)
            dx = {-8: -24, 8: 23}.get(dy, rng.randrange(-24, 24))
            seed = field_seeds.pop(0) if field_seeds else random_seed(rng, rng.randrange(2))
            seed = seed._replace(ref=index)
            window = picture_window(index + 1, position, model.window_centre(seed))
            plant_frame(window, block, (dx, dy), rng.randrange(0, 400), rng)
            entries.append((seed, window, 4, "planted dy %+d" % dy))
            checks.append(("planted", (dx, dy)))
        case.add_block(block, entries)

    # Field mode
    block = random_block(rng)
    seed = random_seed(rng, 1)._replace(ref=1)
    window = picture_window(2, random_position(rng), model.window_centre(seed))
    top, bottom = (5, -3), (-11, 5)
    plant_field(window, block, top, bottom, rng)
    case.add_block(block, [(seed, window, 4, "field mode")])
    checks.append(("field", (top, bottom)))

    # Perfect copy at column 48, which every COLUMNS other than 8 scans and masks
    block = random_block(rng)
    seed = random_seed(rng, 0)._replace(ref=0)
    window = picture_window(1, random_position(rng), model.window_centre(seed))
    plant_frame(window, block, (24, 0), 0, rng)
    plant_frame(window, block, (6, -3), 300, rng)
    case.add_block(block, [(seed, window, 4, "masked column")])
    checks.append(("masked", (6, -3)))

    # Intent of every reference
    winners_dy = set()
    sels = set()
    for (reference, weight, label), (kind, expected) in zip(case.references(), checks):
        search = reference.search(weight)
        if reference.seed.field:
            sels.add((reference.seed.sel0, reference.seed.sel1))
        if kind in ("flat", "planted"):
            check_winner(case, search, expected, label)
            if kind == "planted":
                winners_dy.add(search.frame.dy)
        elif kind == "overflow":
            truncated = reference.search(weight, cost_mask=0xFFFF)
            costs = reference.costs
            corner = sum(costs[(-24, -8)])
            case.expect(all(sum(pair) > corner for key, pair in costs.items()
                            if key != (-24, -8)), "%s: corner SAD is not the least" % label)
            case.expect(corner + 255 * 32 > 0xFFFF, "%s: corner cost fits 16 bits" % label)
            check_winner(case, search, (0, 0), label)
            case.expect((truncated.frame.dx, truncated.frame.dy) == (-24, -8),
                        "%s: a 16-bit cost would not pick the corner" % label)
        elif kind == "tie":
            costs = reference.costs
            for index, name in enumerate(("top", "bottom")):
                first = costs[(-1, 2)][index]
                second = costs[(1, -2)][index]
                case.expect(first == second, "%s: %s SADs %d and %d differ"
                            % (label, name, first, second))
            check_winner(case, search, expected, label)
            others = [sum(pair) + weight * (abs(dx) + abs(dy))
                      for (dx, dy), pair in costs.items() if (dx, dy) not in ((1, -2), (-1, 2))]
            case.expect(search.frame.cost < min(others), "%s: tie is not for the least cost" % label)
        elif kind == "masked":
            check_winner(case, search, expected, label)
            masked = sum(sum(abs(reference.block[line][column] - reference.window[line + 8][column + 48])
                             for column in range(16)) for line in range(16))
            case.expect(masked + 4 * 24 < search.frame.cost,
                        "%s: masked candidate would not win unmasked" % label)
        elif kind == "field":
            check_winner(case, search, expected[0], label, ("top",))
            check_winner(case, search, expected[1], label, ("bottom",))
            case.expect(search.field_mode == 1, "%s: not coded in field mode" % label)
    case.expect(winners_dy == set(range(model.DY_MIN, model.DY_MAX + 1)),
                "planted dy winners %s" % sorted(winners_dy))
    case.expect(sels == {(0, 0), (0, 1), (1, 0), (1, 1)}, "sel combinations %s" % sorted(sels))
    singles = {entries[0][0].ref for _, entries in case.blocks if len(entries) == 1}
    case.expect(singles == {0, 1}, "one-reference blocks of both indexes missing")

    # Specification, section 5.3
    for number, (example, centre) in enumerate(model.SPEC_SEED_EXAMPLES, 1):
        found = model.window_centre(model.example_seed(example))
        case.expect(found == centre, "section 5.3 example %d: rule gives (%d,%d), table (%d,%d)"
                    % (number, found[0], found[1], centre[0], centre[1]))
    return case


# ----------------------------------------------------------------------------
# bias
# ----------------------------------------------------------------------------

def field_gain_window(rng, picture, position, block, seed, weight, gain):
    """Frame and field plants whose J_frame exceeds J_top + J_bottom by gain.

    The frame copy and the two field copies lie 16 or more columns apart, and
    each half of the frame copy carries its own noise, so every cost is exact.
    """
    while True:
        first = rng.randrange(-24, -19)
        second = first + 16 + rng.randrange(4)
        third = second + 16 + rng.randrange(8 - second)
        columns = [first, second, third]
        rng.shuffle(columns)
        frame, top, bottom = [(dx, rng.randrange(model.DY_MIN, model.DY_MAX + 1)) for dx in columns]
        distance = {name: abs(dx) + abs(dy) for name, (dx, dy) in
                    (("frame", frame), ("top", top), ("bottom", bottom))}
        top_sad = rng.randrange(0, 150)
        bottom_sad = rng.randrange(0, 150)

        # Frame halves: each must lose its field search by at least one
        margin = (gain + weight * distance["frame"]) // 2
        frame_top = top_sad + weight * (distance["top"] - distance["frame"]) + margin
        frame_bottom = gain + bottom_sad + weight * distance["bottom"] - margin
        if margin < 1 or margin >= gain + weight * distance["frame"]:
            continue
        if not (0 <= frame_top <= 3000 and 0 <= frame_bottom <= 3000):
            continue
        break

    window = picture_window(picture, position, model.window_centre(seed))
    even, odd = range(0, model.BLOCK_SIZE, 2), range(1, model.BLOCK_SIZE, 2)
    plant(window, block, frame[0], frame[1], frame_top, rng, even)
    plant(window, block, frame[0], frame[1], frame_bottom, rng, odd)
    plant(window, block, top[0], top[1], top_sad, rng, even)
    plant(window, block, bottom[0], bottom[1], bottom_sad, rng, odd)
    return window, (frame, top, bottom)


def build_bias():
    case = Case("bias")
    rng = random.Random(CASE_SEEDS["bias"])

    # (J_frame - J_top - J_bottom, weight, FIELD_BIAS) by block; None is the
    # flat block whose field sum at bias 127 exceeds 16 bits
    layout = [
        [(0, 4, 0), (1, 4, 0)],
        [(148, 4, 37), (149, 4, 37)],
        [(508, 4, 127), (509, 4, 127)],
        [(None, 0, 127)],
        [(200, 4, 10), (300, 4, 100)],
        [(260, 4, 100), (120, 4, 10)],
        [(204, 16, 50), (204, 4, 51)],
        [(80, 255, 22), (62, 0, 15)],
    ]
    plans = []
    for shape in layout:
        position = random_position(rng)
        entries = []
        biases = []
        if shape[0][0] is None:
            block = flat(16, 16, 255)
        else:
            block = random_block(rng)
        for index, (gain, weight, field_bias) in enumerate(shape):
            seed = random_seed(rng, rng.randrange(2))._replace(ref=index)
            if gain is None:
                window = flat(model.WINDOW_ROWS, model.WINDOW_COLUMNS, 0)
                label = "field sum beyond 16 bits"
                plan = None
            else:
                window, plan = field_gain_window(rng, index + 1, position, block, seed, weight, gain)
                label = "gain %d at bias %d" % (gain, field_bias)
            entries.append((seed, window, weight, label))
            biases.append(field_bias)
            plans.append((gain, plan))
        case.add_block(block, entries, biases)

    # Intent of every reference
    modes = set()
    for (reference, weight, field_bias, label), (gain, plan) in zip(case.configured(), plans):
        search = reference.search(weight, field_bias=field_bias)
        top, bottom, frame = winner_costs(search)
        if gain is None:
            check_winner(case, search, (0, 0), label)
            case.expect(top + bottom + 4 * field_bias > 0xFFFF, "%s: field sum fits 16 bits" % label)
            case.expect(search.field_mode == 0, "%s: not coded in frame mode" % label)
            case.expect(reference.search(weight, columns=8, fault="sum16", field_bias=field_bias)
                        .field_mode == 1, "%s: a 16-bit field sum would not wrap" % label)
            continue
        check_winner(case, search, plan[0], label, ("frame",))
        check_winner(case, search, plan[1], label, ("top",))
        check_winner(case, search, plan[2], label, ("bottom",))
        case.expect(frame - top - bottom == gain, "%s: gain is %d" % (label, frame - top - bottom))
        case.expect(search.field_mode == int(4 * field_bias < gain),
                    "%s: field_mode %d" % (label, search.field_mode))
        modes.add((search.field_mode, 4 * field_bias == gain))
    case.expect(modes >= {(0, True), (1, False)}, "ties and field modes missing: %s" % sorted(modes))

    # Pairs of different biases: each reference changes mode with the other's bias
    references = list(case.configured())
    pairs = 0
    for first, second in zip(references, references[1:]):
        if first[0].seed.last or first[2] == second[2]:
            continue
        pairs += 1
        for (reference, weight, field_bias, label), other in ((first, second[2]), (second, first[2])):
            case.expect(reference.search(weight, field_bias=other).field_mode
                        != reference.search(weight, field_bias=field_bias).field_mode,
                        "%s: same mode at bias %d" % (label, other))
    case.expect(pairs >= 4, "%d pairs of different biases" % pairs)
    return case


# ----------------------------------------------------------------------------
# defaults
# ----------------------------------------------------------------------------

# Weight after a ring reset in release 1.3, and in the releases before it
DEFAULT_WEIGHT = 16
OLD_DEFAULT_WEIGHT = 4


def build_defaults():
    case = Case("defaults")
    rng = random.Random(CASE_SEEDS["defaults"])

    # The first reference of the second block is at the default after another
    # weight, and the last two blocks run at the default alone
    layout = [(DEFAULT_WEIGHT, OLD_DEFAULT_WEIGHT), (DEFAULT_WEIGHT, DEFAULT_WEIGHT),
              (DEFAULT_WEIGHT, DEFAULT_WEIGHT)]
    for number, weights in enumerate(layout):
        block = random_block(rng)
        position = random_position(rng)
        entries = []
        for index, weight in enumerate(weights):
            seed = random_seed(rng, rng.randrange(2))._replace(ref=index)
            window = picture_window(index + 1, position, model.window_centre(seed))
            # A threshold between the two defaults gives each its own winner
            plant_near_far(window, block, 10, rng)
            entries.append((seed, window, weight, "block %d reference %d" % (number, index)))
        case.add_block(block, entries)

    # Every reference tells the default from the old one
    previous = None
    block_first = True
    probes = 0
    for reference, weight, label in case.references():
        case.expect(reference.result_word(DEFAULT_WEIGHT) != reference.result_word(OLD_DEFAULT_WEIGHT),
                    "%s: weights %d and %d give the same result" % (label, DEFAULT_WEIGHT, OLD_DEFAULT_WEIGHT))
        if (block_first and not reference.seed.last and previous is not None
                and weight == DEFAULT_WEIGHT != previous
                and reference.result_word(weight) != reference.result_word(previous)):
            probes += 1
        previous = weight
        block_first = bool(reference.seed.last)
    case.expect(probes == 1, "%d block-first references at the default after another weight" % probes)
    for number, (_, entries) in enumerate(case.blocks[-2:], len(case.blocks) - 2):
        case.expect(len(entries) == 2 and all(entry[2] == DEFAULT_WEIGHT for entry in entries),
                    "block %d is not two references at the default" % number)
    return case


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

BUILDERS = (build_random, build_workload, build_directed, build_weights, build_bias, build_defaults)


def write_cases(directory, log=sys.stdout):
    """Builds and writes every case; returns the case checks that failed."""
    os.makedirs(directory, exist_ok=True)
    problems = []
    for builder in BUILDERS:
        case = builder()
        references, blocks = case.write(directory)
        print("%-9s %3d references %3d blocks" % (case.name, references, blocks), file=log)
        problems.extend(case.problems)
    return problems


def main():
    parser = argparse.ArgumentParser(description="Write the test cases")
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--out", default=os.path.join(root, "tests", "cases"))
    arguments = parser.parse_args()

    problems = write_cases(arguments.out)
    for problem in problems:
        print("error: " + problem, file=sys.stderr)
    if problems:
        print("%d case check(s) failed, files written regardless" % len(problems),
              file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
