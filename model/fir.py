# ----------------------------------------------------------------------------
# fir.py  16-tap Q15 FIR kernel in transposed form
# ----------------------------------------------------------------------------

import random

from .isa import assemble

TAPS = 16
PERIOD = 8

# Low-pass, gain slightly above one so that full-scale input saturates.
# The taps are not symmetric, so a reversed tap order shows in the output.
COEFFS = [41, 179, -27, -998, -1420, 1063, 6541, 11352,
          11337, 6528, 1050, -1411, -1006, -30, 191, 35]

# ============================================================================
# Schedule
# ============================================================================
# Output n owns words B .. B+12 with B = START + 8n, overlapped with its
# neighbours. mul0 takes taps 0-7 in words B+0..B+7, mul1 takes the taps of
# MUL1_ORDER. alu0 adds s_j = p_j + s_j+1 for j = 0..7 in words B+5..B+12,
# alu1 adds s_8 in B+5, s_9 in B+6 and s_10..s_14 in B+8..B+12.
#
# Register map:
#   mul0_b[j] = h_j, mul1_b[j] = h_8+j, mul0_a/mul1_a[n % 2] = x[n]
#   alu0_b[j] = p_j, alu1_b[j] = p_8+j (j < 7)
#   alu0_a[j] = s_j (1..7), alu0_a[8 + n % 2] = s_8
#   alu1_a[i - 9] = s_i (9..14), alu1_a[6 + n % 2] = s_15

START = 28
MUL1_ORDER = [8, 9, 15, 10, 11, 12, 13, 14]
ALU1_WORDS = {8: 5, 9: 6, 10: 8, 11: 9, 12: 10, 13: 11, 14: 12}
SAMPLE_POP = -12                   # relative to the B of an even output
SAMPLE_MOVES = (0, 1)              # words of period n that move x[n+1]
ZERO = 31                          # reads 0 at every legal depth


def s8_slot(n):
    return 8 + n % 2


def s15_slot(n):
    return 6 + n % 2


def alu1_a_spec(tap, n):
    """Specifier of s_tap+1 of output n - 1 as read by alu1."""
    if tap + 1 == 15:
        return s15_slot(n - 1)
    return tap + 1 - 9


def kernel(outputs):
    """Return (words, window) for a run of the given outputs."""
    if outputs < 2 or outputs % 2:
        raise ValueError("the kernel needs an even number of outputs")
    length = START + PERIOD * (outputs - 1) + 13
    slots = [dict() for _ in range(length)]

    def put(word, unit, text):
        if unit in slots[word]:
            raise ValueError(f"slot {unit} of word {word} used twice")
        slots[word][unit] = text

    # Coefficients: POP every other word, two moves per inbound word
    for index in range(TAPS // 2):
        put(2 * index, "mem", "mem pop")
        for half, source in ((0, "lo"), (1, "hi")):
            tap = 2 * index + half
            dest = f"mul0_b {tap}" if tap < 8 else f"mul1_b {tap - 8}"
            put(2 * index + 2 + half, "move", f"move {source} -> {dest}")

    # Partial sums start at zero
    for slot in range(1, 10):
        put(slot - 1, "alu0", f"alu0 mov {ZERO} 0 -> alu0_a {slot}")
    for slot in range(8):
        put(slot, "alu1", f"alu1 mov {ZERO} 0 -> alu1_a {slot}")

    for n in range(outputs):
        base = START + PERIOD * n
        parity = n % 2

        # Samples arrive two to an inbound word
        if n % 2 == 0:
            put(base + SAMPLE_POP, "mem", "mem pop")
        if n == 0:
            for offset, unit in zip(SAMPLE_MOVES, ("mul0_a", "mul1_a")):
                put(base - PERIOD + offset, "move", f"move lo -> {unit} 0")
        if n + 1 < outputs:
            source = "lo" if (n + 1) % 2 == 0 else "hi"
            for offset, unit in zip(SAMPLE_MOVES, ("mul0_a", "mul1_a")):
                put(base + offset, "move", f"move {source} -> {unit} {(n + 1) % 2}")

        # Products
        for j in range(8):
            put(base + j, "mul0", f"mul0 mulq {parity} {j} -> alu0_b {j}")
        for position, tap in enumerate(MUL1_ORDER):
            if tap == 15:
                dest = f"alu1_a {s15_slot(n)}"
            else:
                dest = f"alu1_b {tap - 8}"
            put(base + position, "mul1", f"mul1 mulq {parity} {tap - 8} -> {dest}")

        # alu0 chain, s_0 goes out
        for j in range(8):
            spec = j + 1 if j < 7 else s8_slot(n - 1)
            dest = "out" if j == 0 else f"alu0_a {j}"
            put(base + 5 + j, "alu0", f"alu0 adds {spec} {j} -> {dest}")

        # alu1 chain, s_8 is handed to alu0 in the cycle that alu0 writes OUT
        for tap, offset in ALU1_WORDS.items():
            dest = f"alu0_a {s8_slot(n)}" if tap == 8 else f"alu1_a {tap - 9}"
            put(base + offset, "alu1",
                f"alu1 adds {alu1_a_spec(tap, n)} {tap - 8} -> {dest}")

    words = [assemble(" ; ".join(slot.values())) for slot in slots]
    window = (START + PERIOD * 8, START + PERIOD * (outputs - 8) - 1)
    return words, window


# ============================================================================
# Data
# ============================================================================

def samples(count, seed):
    """Square steps, noise and extreme values."""
    generator = random.Random(seed)
    values = []
    while len(values) < count:
        kind = generator.randrange(4)
        run = generator.randrange(8, 40)
        if kind == 0:
            level = generator.choice([32767, -32768, 30000, -30000])
            values += [level] * run
        elif kind == 1:
            values += [generator.randrange(-32768, 32768) for _ in range(run)]
        elif kind == 2:
            values += [generator.randrange(-2000, 2000) for _ in range(run)]
        else:
            values += [generator.choice([-32768, 32767, 0, 1, -1]) for _ in range(run)]
    return values[:count]


def inbound_words(coeffs, values):
    halves = [c & 0xFFFF for c in coeffs] + [v & 0xFFFF for v in values]
    return [halves[i] | (halves[i + 1] << 16) for i in range(0, len(halves), 2)]


# ============================================================================
# Plain reference
# ============================================================================

def _sat(value):
    return max(-32768, min(32767, value))


def _mulq(a, b):
    return _sat((a * b + (1 << 14)) >> 15)


def reference(coeffs, values):
    """Transposed form: s_15 = p_15, s_i = sat(p_i + old s_i+1), y = s_0."""
    state = [0] * (TAPS + 1)
    outputs = []
    for x in values:
        products = [_mulq(h, x) for h in coeffs]
        new = [0] * (TAPS + 1)
        new[TAPS - 1] = products[TAPS - 1]
        for i in range(TAPS - 2, -1, -1):
            new[i] = _sat(products[i] + state[i + 1])
        state = new
        outputs.append(state[0])
    return outputs
