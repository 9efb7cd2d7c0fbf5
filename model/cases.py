# ----------------------------------------------------------------------------
# cases.py  Directed, workload and random test programs
# ----------------------------------------------------------------------------

import random
from dataclasses import dataclass

from . import fir
from .isa import (ALU_NAMES, DEST_NAMES, MEM_NAMES, MOVE_NAMES, MUL_NAMES, RF_NAMES, SP0,
                  assemble, nop)
from .program import FLUSH, ONE, ZERO, Schedule
from .settings import HALFWORDS, Settings


@dataclass
class Case:
    name: str
    words: list
    inbound: list
    settings: Settings
    update_point: int = 0
    second: Settings = None
    window: tuple = (0, 0)
    # Frame lengths left at None are set to the whole stream
    auto_in_frame: bool = True
    auto_out_frame: bool = True
    extend_frames: bool = False
    frame_seed: int = None
    reference: list = None


def h16(value):
    return value & 0xFFFF


# ============================================================================
# Workload
# ============================================================================

def fir_case(name, outputs, seed, halfwords=HALFWORDS):
    words, window = fir.kernel(outputs)
    values = fir.samples(outputs, seed)
    inbound = fir.inbound_words(fir.COEFFS, values)
    settings = Settings(in_threshold=16, out_threshold=8, halfwords=halfwords)
    case = Case(name, words + [nop() for _ in range(FLUSH)], inbound, settings,
                window=window)
    case.reference = fir.reference(fir.COEFFS, values)
    return case


# ============================================================================
# ALU
# ============================================================================

ARITH_VALUES = [0, 1, -1, 32767, -32768, 0x4000, -0x4000, 12345]
SHIFT_VALUES = [0x8001, 0x1234, -1, 1, 0x7FFF, -32768]
LOW_AMOUNTS = list(range(12))
HIGH_AMOUNTS = [12, 13, 14, 15, 0x13, 0xFFF5, 0x8010, 0x7FFF, 0x00F0, 0x1234]


def alu_ops(depth, halfwords=HALFWORDS):
    s = Schedule()
    targets = []
    for file_name in ("alu0_a", "alu0_b", "alu1_a", "alu1_b"):
        targets += [(f"{file_name} {e}", v) for e, v in enumerate(ARITH_VALUES)]
    w = s.load(0, targets)

    # Predicates are 0 after reset
    s.put(w, "alu0 sel 1 2 -> out")
    s.put(w + 1, "alu1 sel 1 2 -> out")
    w += 2

    # Every pair of edge values, alternating ALUs
    for op in ("add", "sub", "adds", "subs", "min", "max", "cmplt", "cmpeq", "mov"):
        for i in range(len(ARITH_VALUES)):
            for j in range(len(ARITH_VALUES)):
                unit = "alu0" if (i + j) % 2 == 0 else "alu1"
                s.put(w, f"{unit} {op} {i} {j} -> out")
                w += 1

    # Reserved codes and NOP write nothing
    s.put(w, "alu0 op14 3 3 -> out ; alu1 op15 3 3 -> out")
    s.put(w + 1, "alu0 nop 3 4 -> alu0_a 9 ; alu1 op14 4 4 -> alu1_a 9")
    s.put(w + 2, "alu0 op15 3 4 -> alu0_a 10 ; alu1 nop 4 3 -> out")
    s.put(w + 4, "alu0 mov 9 -> out")
    s.put(w + 5, "alu1 mov 9 -> out")
    s.put(w + 6, "alu0 mov 10 -> out")
    w += 8

    # Compare then select on both ALUs with opposite predicates
    pairs = [("cmplt 4 3", "cmplt 3 4"), ("cmpeq 4 4", "cmpeq 4 3"),
             ("cmpeq 0 1", "cmplt 4 0"), ("cmplt 2 0", "cmplt 0 2"),
             ("cmplt 3 3", "cmpeq 3 3")]
    for index, (first, second) in enumerate(pairs):
        dest = ["none", "alu0_a 11", "none", "alu0_a 11", "none"][index]
        other = ["none", "none", "alu1_a 11", "alu1_a 11", "none"][index]
        s.put(w, f"alu0 {first} -> {dest} ; alu1 {second} -> {other}")
        s.put(w + 1, "alu0 sel 1 2 -> out")
        s.put(w + 2, "alu1 sel 3 4 -> out")
        s.put(w + 3, "alu0 sel 3 2 -> out")
        s.put(w + 4, "alu1 sel 1 7 -> out")
        w += 5
    s.put(w, "alu0 mov 11 -> out")
    s.put(w + 1, "alu1 mov 11 -> out")
    w += 3

    # Shifts by every amount, plain and with high bits set
    targets = []
    for file_name in ("alu0_a", "alu1_a"):
        targets += [(f"{file_name} {e}", v) for e, v in enumerate(SHIFT_VALUES)]
    targets += [(f"alu0_b {e}", v) for e, v in enumerate(LOW_AMOUNTS)]
    targets += [(f"alu1_b {e}", v) for e, v in enumerate(HIGH_AMOUNTS)]
    w = s.load(w, targets)
    for op in ("shl", "sra", "srl"):
        for i in range(len(SHIFT_VALUES)):
            for j in range(len(LOW_AMOUNTS)):
                s.put(w, f"alu0 {op} {i} {j} -> out")
                w += 1
            for j in range(len(HIGH_AMOUNTS)):
                s.put(w, f"alu1 {op} {i} {j} -> out")
                w += 1
    settings = Settings(in_threshold=8, out_threshold=32, halfwords=halfwords)
    return Case("alu_ops", s.words(), s.inbound(), settings)


# ============================================================================
# Multiplier
# ============================================================================

MUL_A = [1, -1, 3, -3, -32768, 32767, 0x1234, -0x1235, 2, 0]
MUL_B = [16384, 16383, 16385, -32768, 32767, -1, 1, 0x5A5A, -16384, 0x7001]


def mul_ops(depth, halfwords=HALFWORDS):
    s = Schedule()
    targets = []
    for unit in ("mul0", "mul1"):
        targets += [(f"{unit}_a {e}", v) for e, v in enumerate(MUL_A)]
        targets += [(f"{unit}_b {e}", v) for e, v in enumerate(MUL_B)]
    w = s.load(0, targets)
    count = 0
    for op in ("mulq", "mull", "mulh"):
        for i in range(len(MUL_A)):
            for j in range(len(MUL_B)):
                unit = "mul0" if count % 2 == 0 else "mul1"
                s.put(w, f"{unit} {op} {i} {j} -> out")
                w += 1
                count += 1

    # Products into register files, read back after k+5
    s.put(w, "mul0 mulq 4 3 -> alu0_a 0 ; mul1 mulh 5 4 -> alu1_b 0")
    s.put(w + 1, "mul0 mull 6 7 -> mul1_a 11 ; mul1 mulq 7 0 -> mul0_b 11")
    s.put(w + 5, "alu0 mov 0 -> out")
    s.put(w + 6, "alu1 add 31 0 -> out")
    s.put(w + 7, "mul1 mull 11 6 -> out")
    s.put(w + 8, "mul0 mull 6 11 -> out")
    settings = Settings(in_threshold=4, out_threshold=16, halfwords=halfwords)
    return Case("mul_ops", s.words(), s.inbound(), settings)


# ============================================================================
# Divider
# ============================================================================

DIV_PAIRS = [(7, 2), (-7, 2), (7, -2), (-7, -2), (1, 2), (-1, 2), (32767, 1),
             (-32768, 1), (-32768, -1), (5, 0), (-5, 0), (0, 0), (-32768, 2),
             (32767, -32768), (-32768, -32768), (100, 7), (-100, 7), (32767, 3)]


def div_ops(depth, halfwords=HALFWORDS):
    s = Schedule()
    targets = []
    for e, (a, b) in enumerate(DIV_PAIRS[:12]):
        targets += [(f"div_a {e}", a), (f"div_b {e}", b)]
    w = s.load(0, targets)
    for e in range(12):
        s.put(w, f"div {e} {e}")
        s.put(w + 17, "move quot -> out")
        w += 17
    targets = []
    for e, (a, b) in enumerate(DIV_PAIRS[12:]):
        targets += [(f"div_a {e}", a), (f"div_b {e}", b)]
    w = s.load(w + 1, targets)
    for e in range(len(DIV_PAIRS) - 12):
        s.put(w, f"div {e} {e}")
        s.put(w + 17, "move quot -> out")
        w += 17

    # Busy rule: k+1 and k+15 ignored, k+16 accepted
    s.put(w, "div 0 0")                        # -32768 / 2
    s.put(w + 1, "div 1 1")
    s.put(w + 15, "div 2 2")
    s.put(w + 16, "div 3 3 ; move quot -> out")  # old quotient
    s.put(w + 17, "move quot -> out")           # -16384
    s.put(w + 32, "move quot -> out")
    s.put(w + 33, "move quot -> out")
    w += 34

    # Operands through the bypass, result moved into a register file
    s.put(w, "alu0 cmpeq 31 31 -> div_a 5 ; alu1 cmpeq 31 31 -> div_b 5")
    s.put(w + 1, "div 5 5")
    s.put(w + 18, "move quot -> alu0_a 0")
    s.put(w + 19, "alu0 mov 0 -> out")
    settings = Settings(in_threshold=2, out_threshold=4, halfwords=halfwords)
    return Case("div_ops", s.words(), s.inbound(), settings)


# ============================================================================
# Latency
# ============================================================================

def latency(depth, halfwords=HALFWORDS):
    s = Schedule()
    w = s.ones(0)
    w = s.load(w, [("alu0_a 0", 100), ("alu0_b 0", 23), ("alu1_a 0", 1000),
                   ("alu1_b 0", 7), ("alu0_a 3", 0x1111), ("alu0_a 4", 0x2222),
                   ("alu0_a 5", 0x3333), ("alu0_a 6", 0x4444), ("alu0_a 7", 0x5555),
                   ("mul0_a 2", 0x0666), ("div_a 2", 0x0777), ("alu0_a 8", 0x6666)])

    # ALU result: old in k, bypass in k+1, file in k+2
    s.put(w, "alu1 add 0 0 -> alu0_a 4 ; alu0 mov 4 -> out")
    s.put(w + 1, "alu0 mov 4 -> out")
    s.put(w + 2, "alu0 mov 4 -> out")
    w += 4
    s.put(w, "alu0 add 0 0 -> alu0_a 3")
    s.put(w + 1, "alu0 mov 3 -> out")
    s.put(w + 2, "alu0 mov 3 -> out")
    w += 4

    # Bypass into the multiplier and divider read ports
    s.put(w, "alu0 add 0 0 -> mul0_a 2 ; mul0 mull 2 11 -> out")
    s.put(w + 1, "mul0 mull 2 11 -> out ; alu1 add 0 0 -> div_a 2")
    s.put(w + 2, "div 2 11")
    s.put(w + 19, "move quot -> out")
    w += 21

    # Multiplier: old at k+4, new at k+5
    s.put(w, "mul0 mull 2 11 -> alu0_a 5")
    s.put(w + 3, "alu0 mov 5 -> out")
    s.put(w + 4, "alu0 mov 5 -> out")
    s.put(w + 5, "alu0 mov 5 -> out")
    w += 7

    # Move lane: new at k+1
    s.put(w, "move hi -> alu0_a 6 ; alu0 mov 6 -> out")
    s.put(w + 1, "alu0 mov 6 -> out")
    w += 3

    # POP: moved at k+2, used at k+3
    s.pop(w, 0xBEEFCAFE)
    s.put(w + 1, "move lo -> alu0_a 7 ; alu0 mov 7 -> out")
    s.put(w + 2, "move lo -> alu0_a 8 ; alu0 mov 7 -> out")
    s.put(w + 3, "alu0 mov 8 -> out ; move hi -> alu1_a 8")
    s.put(w + 4, "alu1 mov 8 -> out")
    w += 6

    # Scratchpad contents 0xA000.. at halfwords 0..5
    for index in range(6):
        s.pop(w, 0xA000 + index)
        s.put(w + 2, "move lo -> sp0")
        w += 2
    w += 2
    s.put(w, "move lo -> alu1_a 1")             # 0xA005
    s.put(w + 1, "alu0 mov 31 -> sp0ptr")
    w += 3

    # Scratchpad read: moved at k+2, used at k+3
    s.put(w, "mem sprd0 ; move spad -> alu0_a 9")
    s.put(w + 1, "move spad -> alu0_a 10")
    s.put(w + 2, "move spad -> alu0_a 11")
    s.put(w + 3, "alu0 mov 11 -> out")
    s.put(w + 4, "alu0 mov 10 -> out")
    s.put(w + 5, "alu0 mov 9 -> out")
    w += 7

    # Pointer load by an ALU lands at k+1, the access in k+1 uses the old one
    s.pop(w, 0x0004)
    s.put(w + 2, "move lo -> alu1_a 2")
    s.put(w + 3, "alu1 mov 2 -> sp0ptr")
    s.put(w + 4, "mem sprd0")                   # pointer 1, then 4
    s.put(w + 5, "mem sprd0 ; move spad -> out")
    s.put(w + 6, "move spad -> out")
    s.put(w + 7, "move spad -> out")
    w += 9

    # Pointer load by the move lane lands at k, wins over the read advance
    s.put(w, "mem sprd0 ; move spad -> sp0ptr")  # reads 5, pointer := 0xA004 & 0x1FF
    s.put(w + 2, "move spad -> out")
    s.put(w + 3, "alu1 mov 1 -> sp0ptr")        # 0xA005 & 0x1FF = 5
    s.put(w + 4, "mem sprd0")
    s.put(w + 5, "mem sprd0")
    s.put(w + 6, "move spad -> out")
    s.put(w + 7, "move spad -> out")
    w += 9

    # Write at 100 with the pointer reloaded, then read it on the next word
    s.put(w, "alu0 mov 0 -> sp1ptr")
    s.put(w + 2, "alu1 add 0 0 -> sp1 ; alu0 mov 0 -> sp1ptr")
    s.put(w + 4, "mem sprd1")
    s.put(w + 6, "move spad -> out")
    settings = Settings(in_threshold=1, out_threshold=2, halfwords=halfwords)
    return Case("latency", s.words(), s.inbound(), settings)


# ============================================================================
# Requests that meet
# ============================================================================

SOURCES = ["alu0", "alu1", "mul0", "mul1", "move"]
SOURCE_TEXT = {
    "alu0": (-1, "alu0 mov 0 -> {d}"),
    "alu1": (-1, "alu1 mov 0 -> {d}"),
    "mul0": (-4, "mul0 mull 0 11 -> {d}"),
    "mul1": (-4, "mul1 mull 0 11 -> {d}"),
    "move": (0, "move lo -> {d}"),
}


def collide(depth, halfwords=HALFWORDS):
    settings = Settings(in_threshold=3, out_threshold=5, halfwords=halfwords)
    s = Schedule()
    w = s.fill_scratchpad(0, settings)
    w = s.ones(w)
    w = s.load(w, [("alu0_a 0", 0x0A00), ("alu1_a 0", 0x0A11), ("mul0_a 0", 0x0B00),
                   ("mul1_a 0", 0x0B11), ("none", 0), ("none", 0x0C00)])
    pairs = [(p, q) for i, p in enumerate(SOURCES) for q in SOURCES[i + 1:]]
    groups = pairs + [tuple(SOURCES)]

    # Every pair, and all five, on one register file each
    for index, group in enumerate(groups):
        file_name = RF_NAMES[index % 10]
        cycle = w + 4
        for source in group:
            offset, text = SOURCE_TEXT[source]
            entry = 4 + SOURCES.index(source)
            s.put(cycle + offset, text.format(d=f"{file_name} {entry}"), collide=True)
        w = cycle + 2
        for entry in range(4, 9):
            w = s.show(w, file_name, entry)
        w += 4

    # Every pair on OUT
    for group in groups:
        cycle = w + 4
        for source in group:
            offset, text = SOURCE_TEXT[source]
            s.put(cycle + offset, text.format(d="out"), collide=True)
        w = cycle + 2

    # Pairs on a scratchpad bank and on a pointer. Each source first
    # writes its own value at the pointer that its value selects.
    for bank in (0, 1):
        for source in ("alu1", "mul0", "mul1", "move"):
            offset, text = SOURCE_TEXT[source]
            cycle = w + 4
            s.put(cycle + offset, text.format(d=f"sp{bank}ptr"))
            s.put(cycle + 1 + offset, text.format(d=f"sp{bank}"))
            w = cycle + 2
        w += 2
        for group in groups[:5] + groups[-1:]:
            cycle = w + 4
            s.put(cycle - 3, f"alu1 add 31 31 -> sp{bank}ptr")
            for source in group:
                offset, text = SOURCE_TEXT[source]
                s.put(cycle + offset, text.format(d=f"sp{bank}"), collide=True)
            s.put(cycle + 1, f"alu1 add 31 31 -> sp{bank}ptr")
            s.put(cycle + 3, f"mem sprd{bank}")
            s.put(cycle + 4, f"mem sprd{bank}")
            s.put(cycle + 5, "move spad -> out")
            s.put(cycle + 6, "move spad -> out")
            w = cycle + 8
        for group in groups[5:9]:
            cycle = w + 4
            for source in group:
                offset, text = SOURCE_TEXT[source]
                s.put(cycle + offset, text.format(d=f"sp{bank}ptr"), collide=True)
            s.put(cycle + 1, f"mem sprd{bank}")
            s.put(cycle + 3, "move spad -> out")
            w = cycle + 5

    # Out-of-range write address, read back at k+1 and k+2
    for waddr in (depth, 31):
        s.put(w, f"alu0 add 0 0 -> alu0_a {waddr}")
        s.put(w + 1, f"alu0 mov {waddr} -> out")
        s.put(w + 2, f"alu0 mov {waddr} -> out")
        w += 4
    s.put(w, f"alu0 add 0 0 -> alu0_a {depth} ; alu1 mov 0 -> alu0_a 2", collide=True)
    s.put(w + 1, "alu0 mov 2 -> out")
    s.put(w + 2, "alu0 mov 2 -> out")
    w += 4
    s.put(w, f"alu0 mov 0 -> mul0_a {depth} ; alu1 mov 0 -> mul0_a 3", collide=True)
    s.put(w + 1, "mul0 mull 3 11 -> out")
    s.put(w + 2, "mul0 mull 3 11 -> out")
    w += 7
    s.put(w, "alu0 mov 0 -> alu1_b 3 ; alu1 mov 0 -> alu1_b 5", collide=True)
    s.put(w + 1, "alu1 add 31 5 -> out")
    s.put(w + 2, "alu1 add 31 3 -> out")
    s.put(w + 3, "alu1 add 31 5 -> out")
    w += 5
    s.put(w, f"mul0 mull 0 11 -> alu0_b {depth}")
    s.put(w + 3, "alu0 mov 0 -> alu0_b 6", collide=True)
    s.put(w + 4, "alu0 add 31 6 -> out")
    s.put(w + 5, "alu0 add 31 6 -> out")
    w += 7

    # Scratchpad read and write on one bank, then the next halfword
    for bank in (0, 1):
        s.put(w, f"alu0 mov 31 -> sp{bank}ptr")
        s.put(w + 2, f"alu1 mov 0 -> sp{bank}")
        s.put(w + 3, f"alu0 mov 0 -> sp{bank} ; mem sprd{bank}", collide=True)
        s.put(w + 4, f"mem sprd{bank}")
        s.put(w + 5, f"move spad -> out ; mem sprd{bank}")
        s.put(w + 6, "move spad -> out")
        s.put(w + 7, "move spad -> out")
        w += 9

    # Pointer load with a read and with a write on the same bank
    s.put(w, "alu0 mov 31 -> sp1ptr")
    s.put(w + 2, "mem sprd1 ; move lo -> sp1ptr")
    s.put(w + 3, "mem sprd1")
    s.put(w + 4, "move spad -> out")
    s.put(w + 5, "move spad -> out")
    w += 7
    s.put(w, "alu1 mov 0 -> sp1ptr")
    s.put(w + 2, "alu0 mov 0 -> sp1")
    s.put(w + 3, "move lo -> sp1ptr")
    s.put(w + 4, "mem sprd1")
    s.put(w + 5, "alu1 mov 0 -> sp1ptr")
    s.put(w + 6, "move spad -> out")
    s.put(w + 7, "mem sprd1")
    s.put(w + 8, "mem sprd1")
    s.put(w + 9, "move spad -> out")
    s.put(w + 10, "move spad -> out")
    return Case("collide", s.words(), s.inbound(), settings)


# ============================================================================
# Scratchpad
# ============================================================================

def scratch(depth, halfwords=HALFWORDS):
    last = halfwords - 1
    settings = Settings(sp0_lower=5, sp0_upper=12, sp1_lower=3, sp1_upper=last,
                        in_threshold=6, out_threshold=3, halfwords=halfwords)
    s = Schedule()
    w = s.fill_scratchpad(0, settings)
    values = [0x1000 + 0x111 * index for index in range(12)]

    # Pointer values. In a bank of 512 they are 0xFE05, 510, 20 and 300. In a
    # bank of 1,024 the first has bits 15:10 set, the second run on bank 1
    # crosses from 511 to 512 and the pointer above the bounds on bank 0
    # needs bit 9 and wraps from 1,023 to 0.
    pointers = [(0xFFFF & ~last) | 5, last - 1, 20 if halfwords == 512 else 510,
                300 if halfwords == 512 else 1022, 11]
    w = s.load(w, [(f"alu0_a {e}", v) for e, v in enumerate(values)]
               + [(f"alu1_a {e}", v) for e, v in enumerate(pointers)])

    # Bank 0 wraps from 12 back to 5, bits above the pointer of a load ignored
    s.put(w, "alu1 mov 0 -> sp0ptr")
    w += 2
    for e in range(12):
        s.put(w + e, f"alu0 mov {e} -> sp0")
    w += 13
    s.put(w, "alu1 mov 0 -> sp0ptr")
    w += 2
    for index in range(10):
        s.put(w + index, "mem sprd0")
        s.put(w + index + 2, "move spad -> out")
    w += 13

    # Bank 1 wraps from its last halfword to 3
    s.put(w, "alu1 mov 1 -> sp1ptr")
    w += 2
    for e in range(6):
        s.put(w + e, f"alu0 mov {e} -> sp1")
    s.put(w + 6, "alu1 mov 2 -> sp1ptr")
    w += 8
    for e in range(6, 10):
        s.put(w, f"alu0 mov {e} -> sp1")
        w += 1
    s.put(w, "alu1 mov 1 -> sp1ptr")
    w += 2
    for index in range(6):
        s.put(w + index, "mem sprd1")
        s.put(w + index + 2, "move spad -> out")
    w += 8
    s.put(w, "alu1 mov 2 -> sp1ptr")
    w += 2
    for index in range(5):
        s.put(w + index, "mem sprd1")
        s.put(w + index + 2, "move spad -> out")
    w += 8

    # A pointer on bank 0 outside the bounds counts up modulo the bank
    s.put(w, "alu1 mov 3 -> sp0ptr")
    w += 2
    for e in range(3):
        s.put(w + e, f"alu0 add {e} {e} -> sp0")
    s.put(w + 3, "alu1 mov 3 -> sp0ptr")
    w += 5
    for index in range(4):
        s.put(w + index, "mem sprd0")
        s.put(w + index + 2, "move spad -> out")
    w += 7

    # Read after write: even and odd halfwords of one SRAM word
    for bank in (0, 1):
        s.put(w, f"alu1 mov 4 -> sp{bank}ptr")
        s.put(w + 2, f"alu0 sub 7 8 -> sp{bank}")
        s.put(w + 3, f"alu0 add 9 9 -> sp{bank} ; alu1 mov 4 -> sp{bank}ptr")
        s.put(w + 5, f"mem sprd{bank}")
        s.put(w + 6, f"mem sprd{bank}")
        s.put(w + 7, f"mem sprd{bank} ; move spad -> out")
        s.put(w + 8, "move spad -> out")
        s.put(w + 9, "move spad -> out")
        w += 11

    # Moves and multipliers as writers, then a last look at both banks
    s.put(w, "alu1 mov 0 -> sp0ptr ; move lo -> sp1")
    s.put(w + 1, "mul0 mulq 31 31 -> sp0 ; mul1 mull 31 31 -> sp1")
    s.put(w + 6, "alu1 mov 0 -> sp0ptr")
    s.put(w + 8, "mem sprd0")
    s.put(w + 9, "mem sprd1")
    s.put(w + 10, "move spad -> out")
    s.put(w + 11, "move spad -> out")
    return Case("scratch", s.words(), s.inbound(), settings)


# ============================================================================
# Back-to-back reads
# ============================================================================

def backtoback(depth, halfwords=HALFWORDS):
    s = Schedule()
    generator = random.Random(7)
    w = 0

    # Scratchpad preload through the move lane
    for index in range(48):
        s.pop(w, 0xD000 + index | (0xE000 + index) << 16)
        s.put(w + 2, "move lo -> sp0")
        s.put(w + 3, "move hi -> sp1")
        w += 2
    w += 4
    s.put(w, "alu0 mov 31 -> sp0ptr ; alu1 mov 31 -> sp1ptr")
    w += 2

    def busy(word):
        s.put(word, f"alu0 add 0 1 -> alu0_b 1 ; alu1 adds 0 1 -> alu1_a 0 ; "
                    f"mul0 mull 0 0 -> mul0_a 0 ; mul1 mulq 0 0 -> mul1_b 0")

    # POP every word, one OUT per word
    for index in range(32):
        s.pop(w + index, generator.getrandbits(32))
        s.put(w + index + 2, f"move {'lo' if index % 2 else 'hi'} -> out")
        busy(w + index)
    w += 36

    # Scratchpad reads every word, alternating banks
    for index in range(32):
        s.put(w + index, f"mem sprd{index % 2}")
        s.put(w + index + 2, "move spad -> out")
        busy(w + index)
    w += 36

    # POP and scratchpad reads mixed, moves two words later
    for index in range(48):
        kind = index % 3
        if kind == 2:
            s.put(w + index, f"mem sprd{index % 2}")
            s.put(w + index + 2, "move spad -> out")
        else:
            s.pop(w + index, generator.getrandbits(32))
            s.put(w + index + 2, f"move {'lo' if kind else 'hi'} -> out")
    w += 52

    # ALU and multiplier results to OUT every word
    for index in range(32):
        if index % 2:
            s.put(w + index, "mem sprd0")
        else:
            s.put(w + index, "alu0 add 1 0 -> out ; mul1 mull 0 0 -> out")
            s.pop(w + index, generator.getrandbits(32))
        s.put(w + index + 2, "move lo -> alu0_a 1")
    w += 40
    for name, entry in (("alu0_b", 1), ("alu1_a", 0), ("mul0_a", 0), ("mul1_b", 0)):
        w = s.show(w, name, entry) + 1
    settings = Settings(in_threshold=5, out_threshold=7, halfwords=halfwords)
    return Case("backtoback", s.words(), s.inbound(), settings)


# ============================================================================
# Random programs
# ============================================================================

def _spec(generator, depth):
    if generator.random() < 0.85:
        return generator.randrange(depth)
    return generator.randrange(32)


def _random_word(generator, depth):
    parts = []
    for unit in ("alu0", "alu1"):
        op = generator.randrange(16) if generator.random() < 0.9 else 0
        dest = 11 if generator.random() < 0.3 else generator.randrange(16)
        parts.append(f"{unit} {ALU_NAMES[op]} {_spec(generator, depth)} "
                     f"{_spec(generator, depth)} -> {DEST_NAMES[dest]} {_spec(generator, depth)}")
    for unit in ("mul0", "mul1"):
        op = generator.randrange(4) if generator.random() < 0.7 else 0
        dest = 11 if generator.random() < 0.3 else generator.randrange(16)
        parts.append(f"{unit} {MUL_NAMES[op]} {_spec(generator, depth)} "
                     f"{_spec(generator, depth)} -> {DEST_NAMES[dest]} {_spec(generator, depth)}")
    div = "div" if generator.random() < 0.15 else "nop"
    parts.append(f"div {div} {_spec(generator, depth)} {_spec(generator, depth)}")
    memory = generator.choices(range(4), weights=[5, 3, 2, 2])[0]
    if memory:
        parts.append(f"mem {MEM_NAMES[memory]}")
    dest = generator.choice([0, 0, 11, generator.randrange(16)])
    parts.append(f"move {MOVE_NAMES[generator.randrange(4)]} -> {DEST_NAMES[dest]} "
                 f"{_spec(generator, depth)}")
    return " ; ".join(parts)


def _edge(generator):
    if generator.random() < 0.3:
        return generator.choice([0, 1, 0xFFFF, 0x7FFF, 0x8000, 0x8001, 0x4000, 0xC000])
    return generator.getrandbits(16)


def _bounds(generator, halfwords):
    """Bounds over the whole bank, the lower above the upper at times."""
    if generator.random() < 0.15:
        return generator.randrange(halfwords), generator.randrange(halfwords)
    lower = generator.randrange(halfwords - 12)
    return lower, generator.randrange(lower, halfwords)


def random_case(index, depth, halfwords=HALFWORDS):
    generator = random.Random(1000 + index)
    sp0 = _bounds(generator, halfwords)
    sp1 = _bounds(generator, halfwords)
    settings = Settings(sp0_lower=sp0[0], sp0_upper=sp0[1], sp1_lower=sp1[0],
                        sp1_upper=sp1[1],
                        in_threshold=generator.choice([1, 2, 5, 16, 64, 255, 256,
                                                       generator.randint(1, 256)]),
                        out_threshold=generator.choice([1, 3, 8, 32, 128, 256,
                                                        generator.randint(1, 256)]),
                        halfwords=halfwords)
    s = Schedule()
    rows = min(depth, 12)
    w = s.fill_scratchpad(0, settings, (generator.getrandbits(15) * 2 + 1,
                                        generator.getrandbits(15) * 2 + 1))

    # Fill every file with random values
    targets = [(f"{name} {e}", _edge(generator)) for e in range(rows) for name in RF_NAMES]
    w = s.load(w, targets)

    # Random words; POP words are given random inbound values
    for _ in range(320):
        text = _random_word(generator, depth)
        word = assemble(text)
        while len(s.slots) <= w:
            s.slots.append({})
        for part in text.split(";"):
            part = part.strip()
            s.slots[w][part.split()[0]] = part
        if word.mem.op == 1:
            s.pops[w] = _edge(generator) | _edge(generator) << 16
        w += 1
    w += 20

    # Epilogue: data registers, then every register file
    for source in ("lo", "hi", "spad", "quot"):
        s.put(w, f"move {source} -> out")
        w += 1
    for name in RF_NAMES[:4]:
        for e in range(depth):
            w = s.show(w, name, e)
    w += 1
    for unit in ("mul0", "mul1"):
        s.put(w, f"alu0 cmpeq 31 31 -> {unit}_b 0")
        w += 2
        for e in range(depth):
            s.put(w, f"{unit} mull {e} 0 -> out")
            w += 1
        s.put(w, f"alu0 cmpeq 31 31 -> {unit}_a 0")
        w += 2
        for e in range(1, depth):
            s.put(w, f"{unit} mull 0 {e} -> out")
            w += 1
        w += 4
    s.put(w, "alu0 cmpeq 31 31 -> div_b 0")
    w += 2
    for e in range(depth):
        s.put(w, f"div {e} 0")
        s.put(w + 17, "move quot -> out")
        w += 17
    w += 1

    # A window of each scratchpad bank
    for bank in (0, 1):
        start = generator.randrange(halfwords)
        s.pop(w, start)
        s.put(w + 2, f"move lo -> sp{bank}ptr")
        w += 3
        for offset in range(16):
            s.put(w + offset, f"mem sprd{bank}")
            s.put(w + offset + 2, "move spad -> out")
        w += 19
    case = Case(f"random_{index}", s.words(), s.inbound(), settings)
    case.auto_in_frame = False
    case.auto_out_frame = False
    case.frame_seed = 2000 + index
    return case


# ============================================================================
# Streams, frames and thresholds
# ============================================================================

def stream_program(samples, outputs, s=None, start=0):
    """Two samples per POP, each sample +1 on alu0 and -1 on alu1."""
    s = s or Schedule()
    s.put(start, "alu0 cmpeq 31 31 -> alu0_b 0 ; alu1 cmpeq 31 31 -> alu1_b 0")
    w = start + 2
    count = 0
    for index in range(0, len(samples), 2):
        slot = (index // 2) % 8
        s.pop(w, h16(samples[index]) | h16(samples[index + 1]) << 16)
        s.put(w + 2, f"move lo -> alu0_a {slot}")
        s.put(w + 3, f"move hi -> alu1_a {slot}")
        if count < outputs:
            s.put(w + 3, f"alu0 adds {slot} 0 -> out")
            count += 1
        if count < outputs:
            s.put(w + 4, f"alu1 subs {slot} 0 -> out")
            count += 1
        w += 2
    return s


def stream_samples(count, seed):
    generator = random.Random(seed)
    return [generator.choice([32767, -32768]) if generator.random() < 0.05
            else generator.randrange(-32768, 32768) for _ in range(count)]


def frames_case(name, in_frame, out_frame, frames, settings):
    samples = stream_samples(2 * in_frame * frames, len(name))
    outputs = (len(samples) // out_frame) * out_frame
    s = stream_program(samples, outputs)
    settings.in_frame = in_frame
    settings.out_frame = out_frame
    case = Case(name, s.words(), s.inbound(), settings)
    case.auto_in_frame = case.auto_out_frame = False
    return case


def thresholds_case(name, threshold, words, halfwords=HALFWORDS):
    samples = stream_samples(2 * words, threshold)
    s = stream_program(samples, len(samples))
    return Case(name, s.words(), s.inbound(),
                Settings(in_threshold=threshold, out_threshold=threshold,
                         halfwords=halfwords))


def midupdate(depth, halfwords=HALFWORDS):
    first = Settings(sp0_lower=0, sp0_upper=15, sp1_lower=40, sp1_upper=47,
                     in_threshold=8, out_threshold=16, in_frame=20, out_frame=60,
                     halfwords=halfwords)
    second = Settings(sp0_lower=16, sp0_upper=40, sp1_lower=2, sp1_upper=9,
                      in_threshold=64, out_threshold=5, in_frame=20, out_frame=34,
                      halfwords=halfwords)
    samples = stream_samples(2 * 118, 3)
    s = Schedule()
    start = s.fill_scratchpad(0, first)
    stream_program(samples, len(samples), s, start)

    # Scratchpad traffic across the update on both banks. The pattern is
    # placed by the word index of the released case, whose fill is shorter.
    shift = 2 * (halfwords - HALFWORDS)
    for index in range(start, s.end - 2):
        if (index - shift) % 3 == 0:
            s.put(index + 1, f"mul0 mull 31 31 -> sp{index % 2}")
        bank = (index // 4) % 2
        if index % 4 == 1 and s.free(index, "mem") and (index, SP0 + bank) not in s.landings:
            s.put(index, f"mem sprd{bank}")
            s.put(index + 2, "move spad -> mul0_a 0" if s.free(index + 2, "move") else "")
    w = s.end + 4
    for bank in (0, 1):
        for offset in range(12):
            s.put(w + offset, f"mem sprd{bank}")
            s.put(w + offset + 2, "move spad -> out")
        w += 15
    update_point = start + 97
    case = Case("midupdate", s.words(), s.inbound(), first, update_point=update_point,
                second=second)
    case.auto_in_frame = case.auto_out_frame = False
    case.extend_frames = True
    return case


# ============================================================================
# Case list
# ============================================================================

def all_cases(depth, halfwords=HALFWORDS):
    """Every case for RF_DEPTH depth and banks of the given halfwords."""
    cases = [
        fir_case("fir", 256, 11, halfwords),
        fir_case("fir_short", 32, 12, halfwords),
        alu_ops(depth, halfwords),
        mul_ops(depth, halfwords),
        div_ops(depth, halfwords),
        latency(depth, halfwords),
        collide(depth, halfwords),
        scratch(depth, halfwords),
        backtoback(depth, halfwords),
    ]
    cases += [random_case(index, depth, halfwords) for index in range(6)]
    cases += [
        frames_case("frames_100", 50, 100, 5,
                    Settings(in_threshold=64, out_threshold=64, halfwords=halfwords)),
        frames_case("frames_101", 51, 101, 4,
                    Settings(in_threshold=64, out_threshold=64, halfwords=halfwords)),
        thresholds_case("thresholds_1", 1, 64, halfwords),
        thresholds_case("thresholds_256", 256, 600, halfwords),
        midupdate(depth, halfwords),
    ]
    return cases
