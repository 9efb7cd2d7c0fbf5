# ----------------------------------------------------------------------------
# program.py  Word placement with landing and slot checks
# ----------------------------------------------------------------------------

from .isa import DEST, assemble, nop

LANDING = {"alu0": 1, "alu1": 1, "mul0": 4, "mul1": 4, "move": 0}
FLUSH = 20
ONE = 11                            # entry that holds 1 in the mul and div files
ZERO = 31                           # reads 0 at every legal depth

READER = {
    "alu0_a": ("alu0", "alu0 mov {e} 0 -> out"),
    "alu0_b": ("alu0", "alu0 add 31 {e} -> out"),
    "alu1_a": ("alu1", "alu1 mov {e} 0 -> out"),
    "alu1_b": ("alu1", "alu1 add 31 {e} -> out"),
    "mul0_a": ("mul0", "mul0 mull {e} 11 -> out"),
    "mul0_b": ("mul0", "mul0 mull 11 {e} -> out"),
    "mul1_a": ("mul1", "mul1 mull {e} 11 -> out"),
    "mul1_b": ("mul1", "mul1 mull 11 {e} -> out"),
}


class Schedule:
    def __init__(self):
        self.slots = []
        self.landings = {}
        self.pops = {}

    # ------------------------------------------------------------------------
    # Placement
    # ------------------------------------------------------------------------

    def put(self, word, text, collide=False):
        """Place one or more ';'-separated slots in a word."""
        while len(self.slots) <= word:
            self.slots.append({})
        for part in text.split(";"):
            part = part.strip()
            if not part:
                continue
            unit = part.split()[0]
            if unit in self.slots[word]:
                raise ValueError(f"word {word}: slot {unit} used twice")
            slot = getattr(assemble(part), unit)
            self.slots[word][unit] = part
            writes = slot.dest and (unit == "move" or (unit.startswith("alu") and 1 <= slot.op <= 13)
                                    or (unit.startswith("mul") and slot.op))
            if unit in LANDING and writes:
                key = (word + LANDING[unit], slot.dest)
                if key in self.landings and not collide:
                    raise ValueError(f"word {word}: {unit} lands on {self.landings[key]} "
                                     f"at cycle {key[0]}")
                self.landings.setdefault(key, f"{unit} of word {word}")

    def pop(self, word, value):
        self.put(word, "mem pop")
        self.pops[word] = value & 0xFFFFFFFF

    def free(self, word, unit):
        return word >= len(self.slots) or unit not in self.slots[word]

    def out_free(self, cycle):
        return (cycle, DEST["out"]) not in self.landings

    @property
    def end(self):
        return len(self.slots)

    # ------------------------------------------------------------------------
    # Common sequences
    # ------------------------------------------------------------------------

    def load(self, word, targets):
        """Load (destination, value) pairs through POP and the move lane.

        Returns the first word after the last move.
        """
        targets = list(targets)
        if len(targets) % 2:
            targets.append(("none", 0))
        for index in range(0, len(targets), 2):
            low, high = targets[index], targets[index + 1]
            self.pop(word, (low[1] & 0xFFFF) | ((high[1] & 0xFFFF) << 16))
            if low[0] != "none":
                self.put(word + 2, f"move lo -> {low[0]}")
            if high[0] != "none":
                self.put(word + 3, f"move hi -> {high[0]}")
            word += 2
        return word + 2

    def ones(self, word):
        """Put 1 into entry ONE of the multiplier files and div_b."""
        targets = [(f"{name} {ONE}", 1) for name in
                   ("mul0_a", "mul0_b", "mul1_a", "mul1_b", "div_b")]
        targets.append((f"div_a {ONE}", 32767))
        return self.load(word, targets)

    def fill_scratchpad(self, word, settings, steps=(0x9E37, 0x7F4B)):
        """Write every halfword of both banks. Returns the next free word.

        The bank depth is that of the settings (512 or 1,024 halfwords).
        Starting one above the upper bound, one access per halfword visits
        every halfword once whatever the lower bound. Each bank gets a
        counter that moves by an odd step, so all values differ. The
        pointers end at the lower bounds.
        """
        halfwords = settings.halfwords
        starts = [(settings.bounds(bank)[1] + 1) % halfwords for bank in (0, 1)]
        self.pop(word, starts[0] | starts[1] << 16)
        self.put(word + 2, "move lo -> sp0ptr")
        self.put(word + 3, "move hi -> sp1ptr")
        self.pop(word + 2, steps[0] | steps[1] << 16)
        self.put(word + 4, "move lo -> alu0_b 0")
        self.put(word + 5, "move hi -> alu1_b 0")
        word += 6
        for _ in range(halfwords):
            self.put(word, "alu0 add 0 0 -> alu0_a 0 ; alu1 add 0 0 -> alu1_a 0")
            self.put(word + 1, "alu0 mov 0 -> sp0 ; alu1 mov 0 -> sp1")
            word += 2
        return word + 1

    def show(self, word, name, entry):
        """Read one entry to OUT. Returns the word after the read."""
        if name in READER:
            unit, text = READER[name]
            self.put(word, text.format(e=entry))
            return word + 1
        if name == "div_a":
            self.put(word, f"div {entry} {ONE}")
        elif name == "div_b":
            self.put(word, f"div {ONE} {entry}")
        else:
            raise ValueError(f"no reader for {name}")
        self.put(word + 17, "move quot -> out")
        return word + 17

    # ------------------------------------------------------------------------
    # Output
    # ------------------------------------------------------------------------

    def words(self, flush=FLUSH):
        words = [assemble(" ; ".join(slot.values())) for slot in self.slots]
        return words + [nop() for _ in range(flush)]

    def inbound(self):
        return [self.pops[word] for word in sorted(self.pops)]
