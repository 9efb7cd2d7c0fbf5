# ----------------------------------------------------------------------------
# isa.py  VLIW word fields, assembler and disassembler
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field, fields

WORD_BITS = 112

# ============================================================================
# Codes
# ============================================================================

DEST_NAMES = ["none", "alu0_a", "alu0_b", "alu1_a", "alu1_b", "mul0_a",
              "mul0_b", "mul1_a", "mul1_b", "div_a", "div_b", "out", "sp0",
              "sp1", "sp0ptr", "sp1ptr"]
DEST = {name: code for code, name in enumerate(DEST_NAMES)}
NONE, OUT, SP0, SP1, SP0PTR, SP1PTR = 0, 11, 12, 13, 14, 15
RF_NAMES = DEST_NAMES[1:11]

ALU_NAMES = ["nop", "add", "sub", "adds", "subs", "shl", "sra", "srl", "min",
             "max", "cmplt", "cmpeq", "sel", "mov", "op14", "op15"]
ALU_OP = {name: code for code, name in enumerate(ALU_NAMES)}

MUL_NAMES = ["nop", "mulq", "mull", "mulh"]
MUL_OP = {name: code for code, name in enumerate(MUL_NAMES)}

MEM_NAMES = ["none", "pop", "sprd0", "sprd1"]
MEM_OP = {name: code for code, name in enumerate(MEM_NAMES)}
POP, SPRD0, SPRD1 = 1, 2, 3

MOVE_NAMES = ["lo", "hi", "spad", "quot"]
MOVE_SRC = {name: code for code, name in enumerate(MOVE_NAMES)}

# ============================================================================
# Field positions (name, low bit, width)
# ============================================================================

UNIT_FIELDS = ("op", "a", "b", "dest", "waddr")

LAYOUT = {
    "alu0": [("op", 0, 4), ("a", 4, 5), ("b", 9, 5), ("dest", 14, 4), ("waddr", 18, 5)],
    "alu1": [("op", 23, 4), ("a", 27, 5), ("b", 32, 5), ("dest", 37, 4), ("waddr", 41, 5)],
    "mul0": [("op", 46, 2), ("a", 48, 5), ("b", 53, 5), ("dest", 58, 4), ("waddr", 62, 5)],
    "mul1": [("op", 67, 2), ("a", 69, 5), ("b", 74, 5), ("dest", 79, 4), ("waddr", 83, 5)],
    "div":  [("op", 88, 1), ("a", 89, 5), ("b", 94, 5)],
    "mem":  [("op", 99, 2)],
    "move": [("src", 101, 2), ("dest", 103, 4), ("waddr", 107, 5)],
}
SLOTS = tuple(LAYOUT)


# ============================================================================
# Word
# ============================================================================

@dataclass
class Slot:
    op: int = 0
    a: int = 0
    b: int = 0
    dest: int = 0
    waddr: int = 0
    src: int = 0


@dataclass
class Word:
    alu0: Slot = field(default_factory=Slot)
    alu1: Slot = field(default_factory=Slot)
    mul0: Slot = field(default_factory=Slot)
    mul1: Slot = field(default_factory=Slot)
    div: Slot = field(default_factory=Slot)
    mem: Slot = field(default_factory=Slot)
    move: Slot = field(default_factory=Slot)

    def pack(self):
        value = 0
        for slot_name, layout in LAYOUT.items():
            slot = getattr(self, slot_name)
            for name, low, width in layout:
                item = getattr(slot, name)
                if not 0 <= item < (1 << width):
                    raise ValueError(f"{slot_name}.{name} = {item} does not fit {width} bits")
                value |= item << low
        return value

    @classmethod
    def unpack(cls, value):
        if not 0 <= value < (1 << WORD_BITS):
            raise ValueError("word wider than 112 bits")
        word = cls()
        for slot_name, layout in LAYOUT.items():
            slot = getattr(word, slot_name)
            for name, low, width in layout:
                setattr(slot, name, (value >> low) & ((1 << width) - 1))
        return word

    def hex(self):
        return f"{self.pack():028x}"


def nop():
    return Word()


# ============================================================================
# Assembler
# ============================================================================
# One word per line, slots separated by ';':
#   alu0 adds 3 4 -> alu0_a 2 ; mul1 mulq 0 5 -> out ; div 2 3 ; mem pop ;
#   move hi -> mul0_a 1
# A bare 'nop' is the empty word. '#' starts a comment.

def _number(text, what):
    try:
        return int(text, 0)
    except ValueError:
        raise ValueError(f"bad {what} '{text}'") from None


def _dest(tokens):
    if not tokens:
        return 0, 0
    if tokens[0] != "->" or len(tokens) not in (2, 3):
        raise ValueError(f"bad destination '{' '.join(tokens)}'")
    name = tokens[1].lower()
    if name not in DEST:
        raise ValueError(f"unknown destination '{tokens[1]}'")
    waddr = _number(tokens[2], "write address") if len(tokens) == 3 else 0
    return DEST[name], waddr


def _slot(text):
    tokens = text.split()
    unit = tokens[0].lower()
    rest = tokens[1:]
    slot = Slot()
    if unit in ("alu0", "alu1", "mul0", "mul1"):
        names = ALU_OP if unit.startswith("alu") else MUL_OP
        if not rest or rest[0].lower() not in names:
            raise ValueError(f"unknown {unit} operation in '{text}'")
        slot.op = names[rest[0].lower()]
        rest = rest[1:]
        specs = []
        while rest and rest[0] != "->":
            specs.append(_number(rest.pop(0), "specifier"))
        if len(specs) > 2:
            raise ValueError(f"too many specifiers in '{text}'")
        specs += [0] * (2 - len(specs))
        slot.a, slot.b = specs
        slot.dest, slot.waddr = _dest(rest)
    elif unit == "div":
        slot.op = 1
        if rest and rest[0].lower() in ("nop", "div"):
            slot.op = 0 if rest.pop(0).lower() == "nop" else 1
        if len(rest) > 2:
            raise ValueError(f"bad divide '{text}'")
        specs = [_number(item, "specifier") for item in rest] + [0, 0]
        slot.a, slot.b = specs[:2]
    elif unit == "mem":
        if len(rest) != 1 or rest[0].lower() not in MEM_OP:
            raise ValueError(f"bad memory operation '{text}'")
        slot.op = MEM_OP[rest[0].lower()]
    elif unit == "move":
        if not rest or rest[0].lower() not in MOVE_SRC:
            raise ValueError(f"bad move source in '{text}'")
        slot.src = MOVE_SRC[rest[0].lower()]
        slot.dest, slot.waddr = _dest(rest[1:])
    else:
        raise ValueError(f"unknown slot '{unit}'")
    return unit, slot


def assemble(line):
    text = line.split("#", 1)[0].strip()
    word = Word()
    if text.lower() in ("", "nop"):
        return word
    seen = set()
    for part in text.split(";"):
        if not part.strip():
            continue
        unit, slot = _slot(part)
        if unit in seen:
            raise ValueError(f"slot {unit} given twice in '{line}'")
        seen.add(unit)
        setattr(word, unit, slot)
    word.pack()
    return word


def assemble_program(text):
    words = []
    for line in text.splitlines():
        if line.split("#", 1)[0].strip():
            words.append(assemble(line))
    return words


# ============================================================================
# Disassembler
# ============================================================================

def _dest_text(slot):
    if slot.dest == 0 and slot.waddr == 0:
        return ""
    text = f" -> {DEST_NAMES[slot.dest]}"
    if slot.waddr or 1 <= slot.dest <= 10:
        text += f" {slot.waddr}"
    return text


def disassemble(word):
    if isinstance(word, int):
        word = Word.unpack(word)
    parts = []
    for unit in ("alu0", "alu1", "mul0", "mul1"):
        slot = getattr(word, unit)
        if slot == Slot():
            continue
        names = ALU_NAMES if unit.startswith("alu") else MUL_NAMES
        parts.append(f"{unit} {names[slot.op]} {slot.a} {slot.b}{_dest_text(slot)}")
    if word.div != Slot():
        prefix = "" if word.div.op else "nop "
        parts.append(f"div {prefix}{word.div.a} {word.div.b}")
    if word.mem.op:
        parts.append(f"mem {MEM_NAMES[word.mem.op]}")
    if word.move != Slot():
        parts.append(f"move {MOVE_NAMES[word.move.src]}{_dest_text(word.move)}")
    return " ; ".join(parts) if parts else "nop"


def main(argv=None):
    import argparse
    parser = argparse.ArgumentParser(description="Disassemble a program.hex file.")
    parser.add_argument("program")
    args = parser.parse_args(argv)
    with open(args.program) as handle:
        for index, line in enumerate(handle):
            if line.strip():
                print(f"{index:6d}  {disassemble(int(line, 16))}")


if __name__ == "__main__":
    main()
