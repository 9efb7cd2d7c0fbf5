# ----------------------------------------------------------------------------
# cluster.py  Word-by-word reference model of alc_cluster
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

from .isa import OUT, SP0, SP0PTR, POP, SPRD0, Word
from .settings import HALFWORDS, Settings

MASK = 0xFFFF
RF_COUNT = 10
ALU_LATENCY = 1
MUL_LATENCY = 4
DIV_LATENCY = 16

OVERFLOW = 1
DIVIDE_BY_ZERO = 2
CONFLICT = 4

# Write sources in priority order
ALU0, ALU1, MUL0, MUL1, MOVE = range(5)
SOURCE_NAMES = ["alu0", "alu1", "mul0", "mul1", "move"]


class ModelError(Exception):
    pass


# ============================================================================
# Arithmetic
# ============================================================================

def signed(value):
    value &= MASK
    return value - 0x10000 if value & 0x8000 else value


def saturate(value):
    if value > 32767:
        return 32767 & MASK, True
    if value < -32768:
        return -32768 & MASK, True
    return value & MASK, False


def alu_result(op, a, b, predicate):
    """Return (result or None, overflow, new predicate or None)."""
    sa, sb = signed(a), signed(b)
    amount = b & 0xF
    if op == 1:
        return (a + b) & MASK, False, None
    if op == 2:
        return (a - b) & MASK, False, None
    if op == 3:
        result, overflow = saturate(sa + sb)
        return result, overflow, None
    if op == 4:
        result, overflow = saturate(sa - sb)
        return result, overflow, None
    if op == 5:
        return (a << amount) & MASK, False, None
    if op == 6:
        return (sa >> amount) & MASK, False, None
    if op == 7:
        return a >> amount, False, None
    if op == 8:
        return (a if sa < sb else b), False, None
    if op == 9:
        return (a if sa > sb else b), False, None
    if op == 10:
        flag = int(sa < sb)
        return flag, False, flag
    if op == 11:
        flag = int(a == b)
        return flag, False, flag
    if op == 12:
        return (a if predicate else b), False, None
    if op == 13:
        return a, False, None
    return None, False, None


def mul_result(op, a, b):
    """Return (result or None, overflow)."""
    product = signed(a) * signed(b)
    if op == 1:
        result, overflow = saturate((product + (1 << 14)) >> 15)
        return result, overflow
    if op == 2:
        return product & MASK, False
    if op == 3:
        return (product >> 16) & MASK, False
    return None, False


def div_result(a, b):
    """Return (quotient, flags)."""
    sa, sb = signed(a), signed(b)
    if sb == 0:
        return (32767 if sa >= 0 else -32768) & MASK, DIVIDE_BY_ZERO
    if sa == -32768 and sb == -1:
        return 32767, OVERFLOW
    quotient = abs(sa) // abs(sb)
    if (sa < 0) != (sb < 0):
        quotient = -quotient
    return quotient & MASK, 0


def advance(pointer, lower, upper, halfwords=HALFWORDS):
    """Next pointer after an access to a bank of the given depth."""
    if pointer == upper:
        return lower
    return (pointer + 1) % halfwords


# ============================================================================
# Cluster
# ============================================================================

@dataclass
class Write:
    source: int
    dest: int
    waddr: int
    value: int


@dataclass
class Result:
    halfwords: list = field(default_factory=list)   # (cycle, value)
    sources: list = field(default_factory=list)     # (word, unit) of each halfword
    flags: int = 0
    pops: int = 0
    conflicts: list = field(default_factory=list)   # (cycle, text)
    unwritten: list = field(default_factory=list)   # (cycle, bank, halfword)


class Cluster:
    def __init__(self, depth, inbound=(), settings=None, update_point=0,
                 second=None, halfwords=None):
        if not 1 <= depth <= 32:
            raise ValueError("RF_DEPTH out of range")
        # Bank depth in halfwords, by default that of the settings
        if halfwords is None:
            halfwords = settings.halfwords if settings else HALFWORDS
        for item in (settings, second):
            if item is not None and item.halfwords != halfwords:
                raise ValueError(f"settings for banks of {item.halfwords} halfwords "
                                 f"in a cluster with banks of {halfwords}")
        self.depth = depth
        self.halfwords = halfwords
        self.inbound = list(inbound)
        self.first = settings or Settings(halfwords=halfwords)
        self.second = second
        self.update_point = update_point
        self.rf = [[0] * depth for _ in range(RF_COUNT)]
        self.predicate = [0, 0]
        self.stream_word = 0
        self.spad_data = 0
        self.pointer = [0, 0]
        # The SRAMs are not reset, so a read of a halfword that the program
        # has not written has no defined value and is recorded.
        self.spad = [[0] * halfwords for _ in range(2)]
        self.spad_written = [set(), set()]
        self.quotient = 0
        self.flags = 0
        self.cycle = 0
        self.alu_stage = [None, None]   # operands of the word in X
        self.mul_stages = {}            # landing cycle -> list of writes
        self.div_busy_until = -1
        self.div_done = []              # (cycle, quotient, flags)
        self.loads = {}                 # cycle -> list of (register, value)
        self.pop_count = 0
        self.result = Result()
        self.trace = None               # list of (kind, cycle, file, entry)

    # ------------------------------------------------------------------------
    # Helpers
    # ------------------------------------------------------------------------

    def settings_at(self, cycle):
        if self.update_point and self.second and cycle >= self.update_point:
            return self.second
        return self.first

    def read(self, file_index, spec):
        if spec < self.depth:
            if self.trace is not None:
                self.trace.append(("read", self.cycle, file_index, spec))
            return self.rf[file_index][spec]
        return 0

    def write(self, write):
        if write.waddr < self.depth:
            self.rf[write.dest - 1][write.waddr] = write.value
            if self.trace is not None:
                # A bypassed ALU result is seen by the reads of its own cycle
                seen = self.cycle if write.source <= ALU1 else self.cycle + 1
                self.trace.append(("write", seen, write.dest - 1, write.waddr))

    def set_flag(self, flag, why=""):
        self.flags |= flag
        if flag == CONFLICT:
            self.result.conflicts.append((self.cycle, why))

    def schedule_load(self, cycle, register, value):
        self.loads.setdefault(cycle, []).append((register, value))

    # ------------------------------------------------------------------------
    # One executed word
    # ------------------------------------------------------------------------

    def step(self, word):
        if isinstance(word, int):
            word = Word.unpack(word)
        t = self.cycle
        settings = self.settings_at(t)
        writes = []

        # ALUs in X
        new_predicate = list(self.predicate)
        for unit in (0, 1):
            staged = self.alu_stage[unit]
            if staged is None:
                continue
            op, a, b, dest, waddr = staged
            value, overflow, predicate = alu_result(op, a, b, self.predicate[unit])
            if overflow:
                self.set_flag(OVERFLOW)
            if predicate is not None:
                new_predicate[unit] = predicate
            if value is not None and dest:
                writes.append(Write(ALU0 + unit, dest, waddr, value))

        # Multipliers in M4
        for write, overflow in self.mul_stages.pop(t, []):
            if overflow:
                self.set_flag(OVERFLOW)
            if write is not None:
                writes.append(write)

        # Move lane reads its source at the start of the cycle
        move = word.move
        if move.dest:
            source = [self.stream_word & MASK, self.stream_word >> 16,
                      self.spad_data, self.quotient][move.src]
            writes.append(Write(MOVE, move.dest, move.waddr, source))

        # Crossbar priority
        winners = {}
        for write in sorted(writes, key=lambda item: item.source):
            if write.dest in winners:
                self.set_flag(CONFLICT, f"{SOURCE_NAMES[write.source]} loses "
                              f"dest {write.dest} to {SOURCE_NAMES[winners[write.dest].source]}")
            else:
                winners[write.dest] = write

        # ALU writes land before the reads of this word (bypass)
        for dest, write in winners.items():
            if dest <= 10 and write.source <= ALU1:
                self.write(write)

        # Register reads of word t
        for unit, slot in ((0, word.alu0), (1, word.alu1)):
            if not 1 <= slot.op <= 13:
                self.alu_stage[unit] = None
                continue
            a = self.read(2 * unit, slot.a)
            b = self.read(2 * unit + 1, slot.b) if slot.op != 13 else 0
            self.alu_stage[unit] = (slot.op, a, b, slot.dest, slot.waddr)
        for unit, slot in ((0, word.mul0), (1, word.mul1)):
            if not slot.op:
                continue
            a = self.read(4 + 2 * unit, slot.a)
            b = self.read(5 + 2 * unit, slot.b)
            value, overflow = mul_result(slot.op, a, b)
            write = Write(MUL0 + unit, slot.dest, slot.waddr, value) if slot.dest else None
            self.mul_stages.setdefault(t + MUL_LATENCY, []).append((write, overflow))
        if word.div.op:
            if t <= self.div_busy_until:
                self.set_flag(CONFLICT, "divide while busy")
            else:
                quotient, flags = div_result(self.read(8, word.div.a), self.read(9, word.div.b))
                # A divide accepted in the cycle that ends the previous one
                # must not replace it before it lands
                self.div_done.append((t + DIV_LATENCY, quotient, flags))
                self.div_busy_until = t + DIV_LATENCY - 1

        # Remaining register-file writes
        for dest, write in winners.items():
            if dest <= 10 and write.source > ALU1:
                self.write(write)

        # Outbound
        if OUT in winners:
            source = winners[OUT].source
            issued = t - {ALU0: 1, ALU1: 1, MUL0: 4, MUL1: 4}.get(source, 0)
            self.result.halfwords.append((t, winners[OUT].value))
            self.result.sources.append((issued, SOURCE_NAMES[source]))

        # Memory request of word t
        if word.mem.op == POP:
            if self.pop_count >= len(self.inbound):
                raise ModelError(f"word {t} pops with no inbound word left")
            self.schedule_load(t + 1, "stream", self.inbound[self.pop_count])
            self.pop_count += 1

        # Scratchpad banks
        for bank in (0, 1):
            reading = word.mem.op == SPRD0 + bank
            writing = winners.get(SP0 + bank)
            loading = winners.get(SP0PTR + bank)
            pointer = self.pointer[bank]
            next_pointer = pointer
            if writing:
                self.spad[bank][pointer] = writing.value
                self.spad_written[bank].add(pointer)
            if reading:
                if pointer not in self.spad_written[bank]:
                    self.result.unwritten.append((t, bank, pointer))
                self.schedule_load(t + 1, "spad", self.spad[bank][pointer])
                if writing:
                    self.set_flag(CONFLICT, f"scratchpad {bank} read and write")
            if reading or writing:
                next_pointer = advance(pointer, *settings.bounds(bank), self.halfwords)
            if loading:
                # Bits 8:0 of the value, or 9:0 in a bank of 1,024
                next_pointer = loading.value % self.halfwords
            self.pointer[bank] = next_pointer

        # End of cycle
        for register, value in self.loads.pop(t, []):
            if register == "stream":
                self.stream_word = value
            else:
                self.spad_data = value
        if self.div_done and self.div_done[0][0] == t:
            _, self.quotient, flags = self.div_done.pop(0)
            if flags:
                self.set_flag(flags)
        self.predicate = new_predicate
        self.cycle += 1

    def run(self, words):
        for word in words:
            self.step(word)
        self.result.flags = self.flags
        self.result.pops = self.pop_count
        return self.result

    def pending(self):
        """True while results of executed words are still to land."""
        return (any(self.alu_stage) or bool(self.mul_stages)
                or bool(self.div_done) or bool(self.loads))


# ============================================================================
# Register pressure
# ============================================================================

def live_values(trace, first, last):
    """Largest number of live entries per file over cycles first..last.

    A value is live from the first read that can see it to its last read.
    """
    events = {}
    for kind, cycle, file_index, entry in trace:
        events.setdefault((file_index, entry), []).append((cycle, kind == "read", kind))
    counts = [[0] * (last - first + 1) for _ in range(RF_COUNT)]
    for (file_index, _), items in events.items():
        items.sort()
        start = None
        end = None
        for cycle, _, kind in items + [(None, None, "write")]:
            if kind == "write":
                if start is not None and end is not None:
                    for moment in range(max(start, first), min(end, last) + 1):
                        counts[file_index][moment - first] += 1
                start, end = cycle, None
            else:
                end = cycle
    return [max(row) if row else 0 for row in counts]
