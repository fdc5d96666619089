#!/usr/bin/env python3
# ============================================================================
# nowra_model.py
# Bit-exact reference model of the Nowra-IME search
# ============================================================================

from collections import namedtuple
from operator import sub

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

WINDOW_ROWS    = 32
WINDOW_COLUMNS = 64
BLOCK_SIZE     = 16
PAIRS          = 8
DX_MIN         = -24
DX_COUNT       = 48
DY_MIN         = -8
DY_MAX         = 8
BANK_WORDS     = 16
HALF_PIXELS    = 32
FILL_WORDS     = 64
CUR_WORDS      = 8

COST_MASK      = 0x1FFFF
ACC_MASK       = 0xFFFF
ROW_SUM_MASK   = 0xFFF
FIELD_SUM_MASK = 0x7FFFF
FIELD_BIAS_MAX = 127

SEARCHES       = ("frame", "top", "bottom")

# Section 5.3 of the specification: (field, vx0, vy0, sel0, vx1, vy1, sel1) and centre
SPEC_SEED_EXAMPLES = (
    ((0, -3,  5, 0,  0,  0, 0), (-1,  3)),
    ((0,  3, -5, 0,  0,  0, 0), ( 2, -2)),
    ((0, -4, -1, 0,  0,  0, 0), (-2,  0)),
    ((1,  6,  2, 1,  6,  4, 1), ( 3,  4)),
    ((1, -3, -2, 0, -2, -2, 0), (-1, -2)),
)

Seed   = namedtuple("Seed", "ref last field sel0 sel1 vx0 vy0 vx1 vy1")
Best   = namedtuple("Best", "cost dx dy sad")
Search = namedtuple("Search", "frame top bottom field_mode")
Result = namedtuple("Result", "frame_x frame_y top_x top_y bottom_x bottom_y "
                              "frame_sad field_mode ref last")


# ----------------------------------------------------------------------------
# Fixed-width arithmetic
# ----------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap16(value):
    return signed(value, 16)


def asr(value, amount):
    # Python's >> on a negative int already rounds towards minus infinity
    return wrap16(value) >> amount


# ----------------------------------------------------------------------------
# Seed word and window centre
# ----------------------------------------------------------------------------

def decode_seed(word):
    return Seed(ref=word & 1,
                last=(word >> 1) & 1,
                field=(word >> 2) & 1,
                sel0=(word >> 3) & 1,
                sel1=(word >> 4) & 1,
                vx0=signed(word >> 8, 14),
                vy0=signed(word >> 22, 14),
                vx1=signed(word >> 36, 14),
                vy1=signed(word >> 50, 14))


def encode_seed(seed):
    for name in ("vx0", "vy0", "vx1", "vy1"):
        value = getattr(seed, name)
        if not -8192 <= value <= 8191:
            raise ValueError("%s = %d does not fit 14 bits" % (name, value))
    return ((seed.ref & 1)
            | (seed.last & 1) << 1
            | (seed.field & 1) << 2
            | (seed.sel0 & 1) << 3
            | (seed.sel1 & 1) << 4
            | (seed.vx0 & 0x3FFF) << 8
            | (seed.vy0 & 0x3FFF) << 22
            | (seed.vx1 & 0x3FFF) << 36
            | (seed.vy1 & 0x3FFF) << 50)


def window_centre(seed):
    if not seed.field:
        cx = asr(wrap16(seed.vx0 + 1), 1)
        cy = asr(wrap16(seed.vy0 + 1), 1)
        return cx, cy
    y0 = wrap16(seed.vy0 + seed.sel0)
    y1 = wrap16(seed.vy1 + seed.sel1 - 1)
    cx = asr(wrap16(seed.vx0 + seed.vx1 + 2), 2)
    cy = asr(wrap16(y0 + y1 + 1), 1)
    return cx, cy


def example_seed(example, ref=0, last=1):
    field, vx0, vy0, sel0, vx1, vy1, sel1 = example
    return Seed(ref, last, field, sel0, sel1, vx0, vy0, vx1, vy1)


# ----------------------------------------------------------------------------
# Word packing
# ----------------------------------------------------------------------------

def pack_pixels(pixels):
    word = 0
    for index, pixel in enumerate(pixels):
        word |= (pixel & 0xFF) << (8 * index)
    return word


def unpack_pixels(word, count):
    return tuple((word >> (8 * index)) & 0xFF for index in range(count))


def fill_words_from_window(window):
    words = []
    for n in range(BANK_WORDS):
        for bank in range(2):
            row = window[2 * n + bank]
            for half in range(2):
                words.append(pack_pixels(row[HALF_PIXELS * half:HALF_PIXELS * (half + 1)]))
    return words


def window_from_fill_words(words):
    if len(words) != FILL_WORDS:
        raise ValueError("a window takes %d fill words, got %d" % (FILL_WORDS, len(words)))
    window = [[0] * WINDOW_COLUMNS for _ in range(WINDOW_ROWS)]
    for w, word in enumerate(words):
        half, bank, n = w % 2, (w // 2) % 2, w // 4
        window[2 * n + bank][HALF_PIXELS * half:HALF_PIXELS * (half + 1)] = \
            unpack_pixels(word, HALF_PIXELS)
    return [tuple(row) for row in window]


def cur_words_from_block(block):
    return [pack_pixels(block[2 * k]) | pack_pixels(block[2 * k + 1]) << 128
            for k in range(PAIRS)]


def block_from_cur_words(words):
    if len(words) != CUR_WORDS:
        raise ValueError("a block takes %d current words, got %d" % (CUR_WORDS, len(words)))
    block = []
    for word in words:
        block.append(unpack_pixels(word, BLOCK_SIZE))
        block.append(unpack_pixels(word >> 128, BLOCK_SIZE))
    return block


# ----------------------------------------------------------------------------
# Best-candidate key
# ----------------------------------------------------------------------------

def candidate_key(cost, dx, dy):
    return (cost, abs(dx) + abs(dy), dy, dx)


def cost_of(sad, weight, dx, dy, cost_mask=COST_MASK):
    return (sad + weight * (abs(dx) + abs(dy))) & cost_mask


def mode_of(top, bottom, frame, field_bias=0, sum_mask=FIELD_SUM_MASK):
    if not 0 <= field_bias <= FIELD_BIAS_MAX:
        raise ValueError("FIELD_BIAS = %d does not fit 7 bits" % field_bias)
    return int(((top.cost + bottom.cost + 4 * field_bias) & sum_mask) < frame.cost)


# ----------------------------------------------------------------------------
# Direct formula
# ----------------------------------------------------------------------------

def candidate_costs(window, block):
    """SAD_top and SAD_bottom of every candidate, straight from the definition."""
    costs = {}
    for dy in range(DY_MIN, DY_MAX + 1):
        for dx in range(DX_MIN, DX_MIN + DX_COUNT):
            column = dx + 24
            top = bottom = 0
            for k in range(PAIRS):
                row = window[2 * k + dy + 8]
                top += sum(map(abs, map(sub, block[2 * k], row[column:column + BLOCK_SIZE])))
                row = window[2 * k + dy + 9]
                bottom += sum(map(abs, map(sub, block[2 * k + 1], row[column:column + BLOCK_SIZE])))
            costs[(dx, dy)] = (top, bottom)
    return costs


def search_direct(costs, weight, cost_mask=COST_MASK, field_bias=0):
    best = {}
    for (dx, dy), (top, bottom) in costs.items():
        for name, sad in (("frame", top + bottom), ("top", top), ("bottom", bottom)):
            cost = cost_of(sad, weight, dx, dy, cost_mask)
            current = best.get(name)
            if current is None or candidate_key(cost, dx, dy) < \
                    candidate_key(current.cost, current.dx, current.dy):
                best[name] = Best(cost, dx, dy, sad)
    return Search(best["frame"], best["top"], best["bottom"],
                  mode_of(best["top"], best["bottom"], best["frame"], field_bias))


# ----------------------------------------------------------------------------
# Emulated search (specification, sections 4.5 and 4.6)
# ----------------------------------------------------------------------------

def load_window_store(fill_words):
    """store[bank][half][n] as written by the fill controller."""
    store = [[[None] * BANK_WORDS for _ in range(2)] for _ in range(2)]
    for w, word in enumerate(fill_words):
        half, bank, n = w % 2, (w // 2) % 2, w // 4
        store[bank][half][n] = unpack_pixels(word, HALF_PIXELS)
    return store


def load_cur_store(cur_words):
    return [(unpack_pixels(word, BLOCK_SIZE), unpack_pixels(word >> 128, BLOCK_SIZE))
            for word in cur_words]


def search_emulated(fill_words, cur_words, weight, columns, fault=None, field_bias=0):
    """Pass, dy and pair order with bank reads and the odd-dy swap.

    fault selects a deliberately wrong variant for testing the checks:
    'tie-first' keeps the first-scored candidate on equal cost, 'j16' holds
    the cost in 16 bits, 'no-mask' scores candidates beyond column 47,
    'sum16' holds the field sum with its bias in 16 bits and 'bias-tie'
    codes a tie of that sum with J_frame in field mode.
    """
    if not 7 <= columns <= 10:
        raise ValueError("COLUMNS must be 7 to 10")
    passes = -(-DX_COUNT // columns)
    span = columns + BLOCK_SIZE - 1
    cost_mask = 0xFFFF if fault == "j16" else COST_MASK
    store = load_window_store(fill_words)
    pairs = load_cur_store(cur_words)
    padding = (0,) * (passes * columns + span)
    best = {"frame": None, "top": None, "bottom": None}

    for p in range(passes):
        base = p * columns
        for dy in range(DY_MIN, DY_MAX + 1):
            odd = dy & 1
            accumulators = {"top": [0] * columns, "bottom": [0] * columns,
                            "frame": [0] * columns}

            for k in range(PAIRS):
                # Bank reads
                if odd:
                    address = (k + (dy + 9) // 2, k + (dy + 7) // 2)
                else:
                    address = (k + (dy + 8) // 2,) * 2

                # Odd-dy swap of current lines and accumulator targets
                top_line, bottom_line = pairs[k]
                if odd:
                    lines = (bottom_line, top_line)
                    targets = ("bottom", "top")
                else:
                    lines = (top_line, bottom_line)
                    targets = ("top", "bottom")

                row_sums = []
                for bank in range(2):
                    n = address[bank]
                    line = lines[bank]

                    # Aligner: COLUMNS + 15 pixels, zero beyond column 63
                    full = store[bank][0][n] + store[bank][1][n] + padding
                    aligned = full[base:base + span]

                    # Row engines
                    row_sums.append([sum(map(abs, map(sub, line, aligned[j:j + BLOCK_SIZE])))
                                     & ROW_SUM_MASK for j in range(columns)])

                # Accumulate with clear at pair 0
                for bank in range(2):
                    target = accumulators[targets[bank]]
                    for j in range(columns):
                        previous = 0 if k == 0 else target[j]
                        target[j] = (previous + row_sums[bank][j]) & ACC_MASK
                frame = accumulators["frame"]
                for j in range(columns):
                    previous = 0 if k == 0 else frame[j]
                    frame[j] = (previous + row_sums[0][j] + row_sums[1][j]) & ACC_MASK

            # Best select, one candidate column a cycle
            for j in range(columns):
                c = base + j
                if c >= DX_COUNT and fault != "no-mask":
                    continue
                dx = c + DX_MIN
                for name in SEARCHES:
                    sad = accumulators[name][j]
                    cost = cost_of(sad, weight, dx, dy, cost_mask)
                    current = best[name]
                    if current is None:
                        take = True
                    elif fault == "tie-first":
                        take = cost < current.cost
                    else:
                        take = candidate_key(cost, dx, dy) < \
                            candidate_key(current.cost, current.dx, current.dy)
                    if take:
                        best[name] = Best(cost, dx, dy, sad)

    # Mode decision
    top, bottom, frame = best["top"], best["bottom"], best["frame"]
    if fault == "sum16":
        field_mode = mode_of(top, bottom, frame, field_bias, 0xFFFF)
    elif fault == "bias-tie":
        field_mode = int(top.cost + bottom.cost + 4 * field_bias <= frame.cost)
    else:
        field_mode = mode_of(top, bottom, frame, field_bias)
    return Search(frame, top, bottom, field_mode)


# ----------------------------------------------------------------------------
# Result word (interface, section 2.4)
# ----------------------------------------------------------------------------

def make_result(seed, search):
    cx, cy = window_centre(seed)
    return Result(frame_x=wrap16(cx + search.frame.dx),
                  frame_y=wrap16(cy + search.frame.dy),
                  top_x=wrap16(cx + search.top.dx),
                  top_y=wrap16(cy + search.top.dy),
                  bottom_x=wrap16(cx + search.bottom.dx),
                  bottom_y=wrap16(cy + search.bottom.dy),
                  frame_sad=search.frame.sad & 0xFFFF,
                  field_mode=search.field_mode,
                  ref=seed.ref,
                  last=seed.last)


def pack_result(result):
    return ((result.frame_x & 0xFFFF)
            | (result.frame_y & 0xFFFF) << 16
            | (result.top_x & 0xFFFF) << 32
            | (result.top_y & 0xFFFF) << 48
            | (result.bottom_x & 0xFFFF) << 64
            | (result.bottom_y & 0xFFFF) << 80
            | (result.frame_sad & 0xFFFF) << 96
            | (result.field_mode & 1) << 112
            | (result.ref & 1) << 113
            | (result.last & 1) << 114)


def unpack_result(word):
    return Result(frame_x=signed(word, 16),
                  frame_y=signed(word >> 16, 16),
                  top_x=signed(word >> 32, 16),
                  top_y=signed(word >> 48, 16),
                  bottom_x=signed(word >> 64, 16),
                  bottom_y=signed(word >> 80, 16),
                  frame_sad=(word >> 96) & 0xFFFF,
                  field_mode=(word >> 112) & 1,
                  ref=(word >> 113) & 1,
                  last=(word >> 114) & 1)


def describe_result(word):
    result = unpack_result(word)
    text = ("frame (%d,%d) top (%d,%d) bottom (%d,%d) frame_sad %d field_mode %d ref %d last %d"
            % result)
    if word >> 115:
        text += " reserved 0x%x" % (word >> 115)
    return text


# ----------------------------------------------------------------------------
# One reference
# ----------------------------------------------------------------------------

class Reference:
    """One reference's inputs, with its candidate costs computed once."""

    def __init__(self, seed_word, fill_words, cur_words):
        self.seed_word = seed_word
        self.seed = decode_seed(seed_word)
        self.fill_words = list(fill_words)
        self.cur_words = list(cur_words)
        self.window = window_from_fill_words(self.fill_words)
        self.block = block_from_cur_words(self.cur_words)
        self._costs = None

    @property
    def costs(self):
        if self._costs is None:
            self._costs = candidate_costs(self.window, self.block)
        return self._costs

    def search(self, weight, columns=None, fault=None, cost_mask=COST_MASK, field_bias=0):
        if columns is None:
            return search_direct(self.costs, weight, cost_mask, field_bias)
        return search_emulated(self.fill_words, self.cur_words, weight, columns, fault, field_bias)

    def result_word(self, weight, columns=None, fault=None, field_bias=0):
        search = self.search(weight, columns, fault, field_bias=field_bias)
        return pack_result(make_result(self.seed, search))
