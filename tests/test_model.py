# ----------------------------------------------------------------------------
# test_model.py  Tests of the reference model and assembler
# ----------------------------------------------------------------------------

import random
import re
from pathlib import Path

import pytest

from model import fir
from model.cluster import (CONFLICT, DIVIDE_BY_ZERO, OVERFLOW, Cluster, advance, alu_result,
                           div_result, live_values, mul_result, signed)
from model.isa import LAYOUT, Word, assemble, assemble_program, disassemble, nop
from model.settings import RING_BITS, Settings, layout

ROOT = Path(__file__).resolve().parent.parent


def run(text, depth=16, inbound=(), settings=None, flush=20, **options):
    words = assemble_program(text) + [nop()] * flush
    cluster = Cluster(depth, inbound, settings, **options)
    result = cluster.run(words)
    return cluster, result


def outputs(result):
    return [value for _, value in result.halfwords]


def h(value):
    return value & 0xFFFF


# ============================================================================
# ALU
# ============================================================================

ALU_CASES = [
    # op      a        b        result   overflow
    ("add",   32767,   1,       -32768,  False),
    ("add",   -32768,  -1,      32767,   False),
    ("sub",   -32768,  1,       32767,   False),
    ("adds",  32767,   1,       32767,   True),
    ("adds",  -32768,  -1,      -32768,  True),
    ("adds",  -32768,  32767,   -1,      False),
    ("adds",  100,     23,      123,     False),
    ("subs",  -32768,  1,       -32768,  True),
    ("subs",  32767,   -1,      32767,   True),
    ("subs",  0,       -32768,  32767,   True),
    ("subs",  -1,      32767,   -32768,  False),
    ("shl",   0x8001,  1,       0x0002,  False),
    ("shl",   1,       15,      -32768,  False),
    ("shl",   1,       0x13,    8,       False),
    ("shl",   0x1234,  0,       0x1234,  False),
    ("sra",   -32768,  15,      -1,      False),
    ("sra",   0x4000,  0xFFF2,  0x1000,  False),
    ("sra",   -32768,  0x8010,  -32768,  False),
    ("srl",   -32768,  15,      1,       False),
    ("srl",   -1,      0x00F4,  0x0FFF,  False),
    ("min",   -32768,  32767,   -32768,  False),
    ("min",   32767,   -32768,  -32768,  False),
    ("max",   -32768,  32767,   32767,   False),
    ("max",   -1,      0,       0,       False),
    ("cmplt", -32768,  32767,   1,       False),
    ("cmplt", 32767,   -32768,  0,       False),
    ("cmplt", 5,       5,       0,       False),
    ("cmpeq", -32768,  -32768,  1,       False),
    ("cmpeq", -32768,  32767,   0,       False),
    ("mov",   -5,      7,       -5,      False),
]


@pytest.mark.parametrize("op, a, b, expected, overflow", ALU_CASES)
def test_alu_edges(op, a, b, expected, overflow):
    code = assemble(f"alu0 {op} 0 0").alu0.op
    value, flag, _ = alu_result(code, h(a), h(b), 0)
    assert value == h(expected)
    assert flag == overflow


def test_alu_select_and_reserved():
    assert alu_result(12, 1, 2, 1)[0] == 1
    assert alu_result(12, 1, 2, 0)[0] == 2
    assert alu_result(10, h(-1), 0, 0)[2] == 1
    for code in (0, 14, 15):
        assert alu_result(code, 1, 2, 0) == (None, False, None)


# ============================================================================
# Multiplier and divider
# ============================================================================

MUL_CASES = [
    # op     a        b        result   overflow
    ("mulq", 1,       16384,   1,       False),
    ("mulq", 1,       16383,   0,       False),
    ("mulq", -1,      16384,   0,       False),
    ("mulq", -1,      16385,   -1,      False),
    ("mulq", 3,       16384,   2,       False),
    ("mulq", -3,      16384,   -1,      False),
    ("mulq", -32768,  -32768,  32767,   True),
    ("mulq", -32768,  32767,   -32767,  False),
    ("mulq", 32767,   32767,   32766,   False),
    ("mull", -32768,  -32768,  0,       False),
    ("mull", 0x1234,  0x10,    0x2340,  False),
    ("mull", -1,      1,       -1,      False),
    ("mulh", -32768,  -32768,  0x4000,  False),
    ("mulh", -1,      1,       -1,      False),
    ("mulh", 0x4000,  4,       1,       False),
]


@pytest.mark.parametrize("op, a, b, expected, overflow", MUL_CASES)
def test_mul_edges(op, a, b, expected, overflow):
    code = assemble(f"mul0 {op} 0 0").mul0.op
    assert mul_result(code, h(a), h(b)) == (h(expected), overflow)


DIV_CASES = [
    # a       b       quotient  flags
    (7,       2,      3,        0),
    (-7,      2,      -3,       0),
    (7,       -2,     -3,       0),
    (-7,      -2,     3,        0),
    (-1,      2,      0,        0),
    (5,       0,      32767,    DIVIDE_BY_ZERO),
    (0,       0,      32767,    DIVIDE_BY_ZERO),
    (-5,      0,      -32768,   DIVIDE_BY_ZERO),
    (-32768,  -1,     32767,    OVERFLOW),
    (-32768,  1,      -32768,   0),
    (32767,   -32768, 0,        0),
]


@pytest.mark.parametrize("a, b, quotient, flags", DIV_CASES)
def test_div_edges(a, b, quotient, flags):
    assert div_result(h(a), h(b)) == (h(quotient), flags)


def test_div_busy_rule():
    program = """
        alu0 cmpeq 31 31 -> div_b 0 ; alu1 cmpeq 31 31 -> div_a 0
        nop
        div 0 0
        div 1 1
    """ + "nop\n" * 13 + """
        div 1 1
        div 0 1 ; move quot -> out
        move quot -> out
    """ + "nop\n" * 14 + """
        move quot -> out
        move quot -> out
    """
    _, result = run(program)
    # 1 / 1 from word 2, ignored at 3 and 17, then 1 / 0 from word 18
    assert outputs(result) == [0, 1, 1, 32767]
    assert result.flags == CONFLICT | DIVIDE_BY_ZERO


def test_div_result_moves():
    program = """
        mem pop
        nop
        move lo -> div_a 0
        move hi -> div_b 0
        div 0 0
    """ + "nop\n" * 15 + """
        move quot -> out
        move quot -> out
    """
    _, result = run(program, inbound=[h(-100) | (7 << 16)])
    assert outputs(result) == [0, h(-14)]


# ============================================================================
# Latencies and bypass
# ============================================================================

def test_alu_bypass_and_file():
    program = """
        alu0 cmpeq 31 31 -> alu0_b 0
        alu1 add 31 0 -> alu0_a 3 ; alu0 add 0 0 -> alu0_a 1
        alu0 mov 3 -> out
        alu0 mov 3 -> out
        alu0 add 1 0 -> alu0_a 3
        alu0 mov 3 -> out
    """
    _, result = run(program)
    # alu1_b[0] is 0, so alu1 writes 0; alu0_a[1] = 0 + 1
    assert outputs(result) == [0, 0, 2]


def test_multiplier_visible_at_k5():
    program = """
        alu0 cmpeq 31 31 -> mul0_a 0 ; alu1 cmpeq 31 31 -> mul0_b 0
        nop
        mul0 mull 0 0 -> alu0_a 2
        nop
        nop
        nop
        alu0 mov 2 -> out
        alu0 mov 2 -> out
    """
    _, result = run(program)
    assert outputs(result) == [0, 1]


def test_move_and_pop_timing():
    program = """
        mem pop
        move lo -> out
        move lo -> alu0_a 0
        alu0 mov 0 -> out
    """
    _, result = run(program, inbound=[0x00020001])
    assert outputs(result) == [0, 1]


def test_scratchpad_read_timing():
    program = """
        alu0 cmpeq 31 31 -> sp0
        nop
        alu0 mov 31 -> sp0ptr
        nop
        mem sprd0
        move spad -> out
        move spad -> out
    """
    _, result = run(program)
    assert outputs(result) == [0, 1]


# ============================================================================
# Crossbar priority and DR-6
# ============================================================================

SOURCE_WORDS = {
    "alu0": (3, "alu0 mov 0 -> {d}"),
    "alu1": (3, "alu1 mov 0 -> {d}"),
    "mul0": (0, "mul0 mull 0 0 -> {d}"),
    "mul1": (0, "mul1 mull 0 0 -> {d}"),
    "move": (4, "move lo -> {d}"),
}
VALUES = {"alu0": 10, "alu1": 11, "mul0": 12, "mul1": 13, "move": 14}


def collision(sources, dest):
    setup = """
        mem pop
        nop
        move lo -> alu0_a 0
        move lo -> alu1_a 0
        move hi -> mul0_a 0
        move hi -> mul1_a 0
        alu0 cmpeq 31 31 -> mul0_b 0 ; alu1 cmpeq 31 31 -> mul1_b 0
        mem pop
        nop
        nop
    """
    slots = [[] for _ in range(5)]
    for source in sources:
        word, text = SOURCE_WORDS[source]
        slots[word].append(text.format(d=dest))
    body = "\n".join(" ; ".join(parts) or "nop" for parts in slots)
    return setup + body


@pytest.mark.parametrize("first, second", [
    ("alu0", "alu1"), ("alu0", "mul0"), ("alu1", "mul1"), ("mul0", "mul1"),
    ("mul1", "move"), ("alu0", "move"),
])
def test_priority_on_out(first, second):
    # alu sources read 0x000A, mul sources 0x000C, the move reads 0x000E
    inbound = [0x000C000A, 0x0000000E]
    _, result = run(collision([first, second], "out"), inbound=inbound)
    expected = {"alu0": 0xA, "alu1": 0xA, "mul0": 0xC, "mul1": 0xC, "move": 0xE}
    assert outputs(result) == [expected[first]]
    assert result.flags == CONFLICT


def test_priority_on_register_file():
    program = """
        alu0 cmpeq 31 31 -> alu0_a 1
        alu0 add 1 31 -> alu0_a 2 ; alu1 cmpeq 31 31 -> alu0_a 3
        alu0 mov 3 -> out
        alu0 mov 3 -> out
        alu0 mov 2 -> out
    """
    _, result = run(program)
    # alu1 loses the port: its entry keeps 0 and is not bypassed
    assert outputs(result) == [0, 0, 1]
    assert result.flags == CONFLICT


@pytest.mark.parametrize("depth", [12, 20])
def test_out_of_range_write_is_not_bypassed(depth):
    program = f"""
        alu0 cmpeq 31 31 -> alu0_b 0
        alu0 add 31 0 -> alu0_a {depth}
        alu0 mov {depth} -> out
        alu0 mov {depth} -> out
        alu0 add 31 0 -> alu0_a 13
        alu0 mov 13 -> out
        alu0 mov 13 -> out
    """
    _, result = run(program, depth=depth)
    visible = 1 if 13 < depth else 0
    assert outputs(result) == [0, 0, visible, visible]
    assert result.flags == 0


@pytest.mark.parametrize("depth", [12, 20])
def test_out_of_range_write_holds_the_port(depth):
    program = f"""
        alu0 cmpeq 31 31 -> alu0_b 0
        alu0 add 31 0 -> alu0_a {depth} ; alu1 cmpeq 31 31 -> alu0_a 4
        alu0 mov 4 -> out
        alu0 mov 4 -> out
    """
    _, result = run(program, depth=depth)
    assert outputs(result) == [0, 0]
    assert result.flags == CONFLICT


def test_alu_write_wins_over_multiplier():
    program = """
        alu0 cmpeq 31 31 -> mul0_a 0 ; alu1 cmpeq 31 31 -> mul0_b 0
        alu0 cmpeq 31 31 -> alu0_b 0
        mul0 mull 0 0 -> alu0_a 5
        nop
        nop
        alu0 add 0 0 -> alu0_a 6
        alu0 mov 5 -> out
        alu0 mov 6 -> out
    """
    _, result = run(program)
    # The multiplier loses to alu0, whose result is 1
    assert outputs(result) == [0, 1]
    assert result.flags == CONFLICT


# ============================================================================
# Scratchpad
# ============================================================================

def test_scratchpad_wrap_and_bounds():
    settings = Settings(sp0_lower=5, sp0_upper=7)
    program = """
        mem pop
        nop
        move lo -> sp0ptr ; mem pop
        move hi -> sp0
        move lo -> sp0 ; mem pop
        move hi -> sp0
        move lo -> sp0
        mem sprd0
        mem sprd0
        mem sprd0 ; move spad -> out
        move spad -> out
        move spad -> out
    """
    inbound = [0x00010005, 0x00030002, 0x00000004]
    cluster, result = run(program, inbound=inbound, settings=settings)
    # Writes 1, 2, 3, 4 land at 5, 6, 7 and 5 again
    assert cluster.spad[0][5:8] == [4, 2, 3]
    assert outputs(result) == [2, 3, 4]
    assert cluster.pointer[0] == 6
    assert result.flags == 0


def test_scratchpad_read_write_meet():
    program = """
        alu0 cmpeq 31 31 -> sp1
        mem sprd1
        nop
        move spad -> out
        alu0 mov 31 -> sp1ptr
        nop
        mem sprd1
        mem sprd1
        nop
        move spad -> out
    """
    cluster, result = run(program)
    assert outputs(result) == [1, 0]
    assert cluster.pointer[1] == 2
    assert result.flags == CONFLICT


def test_pointer_load_with_access():
    program = """
        alu0 cmpeq 31 31 -> alu0_a 0 ; alu1 cmpeq 31 31 -> alu0_b 0
        alu0 add 0 0 -> alu0_a 1
        alu0 mov 1 -> sp0ptr ; alu1 cmpeq 31 31 -> sp0
    """
    cluster, result = run(program)
    # The write in the load cycle uses the old pointer 0, the load sets 2
    assert cluster.spad[0][0] == 1
    assert cluster.pointer[0] == 2
    assert result.flags == 0


# ============================================================================
# Scratchpad depth: 512 halfwords (released) and 1,024 (alc_cluster_sp512)
# ============================================================================

ADVANCE_CASES = [
    # halfwords  pointer  lower  upper  next
    (512,        511,     0,     511,   0),       # reset bounds
    (512,        510,     0,     511,   511),
    (512,        511,     5,     511,   5),
    (512,        511,     0,     300,   0),       # above the upper bound: modulo 512
    (512,        400,     0,     300,   401),
    (512,        300,     450,   300,   450),
    # doc/plan.rst, section 17.2
    (1024,       511,     0,     1023,  512),     # reset bounds
    (1024,       511,     0,     511,   0),
    (1024,       1023,    0,     1023,  0),       # reset bounds
    (1024,       1023,    600,   1023,  600),
    (1024,       1023,    0,     700,   0),       # above the upper bound: modulo 1,024
    (1024,       800,     0,     700,   801),
    (1024,       700,     900,   700,   900),
    (1024,       1022,    0,     1023,  1023),
    (1024,       600,     550,   900,   601),     # lower bound above 511
    (1024,       0,       700,   512,   1),       # below the lower bound counts up
]


@pytest.mark.parametrize("halfwords, pointer, lower, upper, expected", ADVANCE_CASES)
def test_advance(halfwords, pointer, lower, upper, expected):
    assert advance(pointer, lower, upper, halfwords) == expected


def test_advance_default_is_released():
    assert advance(511, 0, 1023) == 0
    assert advance(511, 0, 511) == 0


def access(value, halfwords, settings=None, reads=1):
    """Load the pointer of bank 0 with value, then read it reads times."""
    settings = settings or Settings(halfwords=halfwords)
    program = """
        mem pop
        nop
        move lo -> sp0ptr
    """ + "mem sprd0\n" * reads
    cluster = Cluster(16, [value], settings)
    cluster.run(assemble_program(program) + [nop()] * 20)
    return cluster


@pytest.mark.parametrize("halfwords, value, pointer", [
    (512, 0x0211, 0x011), (1024, 0x0211, 0x211),     # bit 9 ignored, then taken
    (512, 0x03FF, 0x1FF), (1024, 0x03FF, 0x3FF),
    (512, 0xFE05, 0x005), (1024, 0xFC05, 0x005),     # bits above the pointer ignored
    (1024, 0xFE05, 0x205),
])
def test_pointer_load_width(halfwords, value, pointer):
    assert access(value, halfwords, reads=0).pointer[0] == pointer


@pytest.mark.parametrize("halfwords, value, bounds, expected", [
    (512, 511, None, 0),
    (1024, 511, None, 512),
    (1024, 1023, None, 0),
    (1024, 1023, (600, 1023), 600),           # lower bound above 511
    (1024, 700, (0, 700), 0),                 # upper bound above 511
    (1024, 800, (0, 700), 801),
    (1024, 1023, (0, 700), 0),
    (1024, 700, (900, 700), 900),
    (512, 0x2FF, (0, 300), 0x100),            # bit 9 ignored: 255 counts up
])
def test_advance_in_cluster(halfwords, value, bounds, expected):
    settings = Settings(halfwords=halfwords)
    if bounds:
        settings.sp0_lower, settings.sp0_upper = bounds
    assert access(value, halfwords, settings).pointer[0] == expected


def test_bank_holds_1024_halfwords():
    program = """
        mem pop
        nop
        move lo -> sp1ptr
        move hi -> sp1
        move lo -> sp1
        mem sprd1
        nop
        move spad -> out
    """
    inbound = [0xABCD03FF]
    cluster, result = run(program, inbound=inbound, settings=Settings(halfwords=1024))
    # 0xABCD lands at 1023, 0x03FF at 0, and the read returns halfword 1023 after
    # a load through bits 9:0
    assert len(cluster.spad[1]) == 1024
    assert cluster.spad[1][1023] == 0xABCD and cluster.spad[1][0] == 0x03FF
    assert cluster.pointer[1] == 2
    cluster, _ = run(program, inbound=inbound)
    assert len(cluster.spad[1]) == 512
    assert cluster.spad[1][511] == 0xABCD and cluster.spad[1][0] == 0x03FF


def test_cluster_takes_depth_of_settings():
    assert Cluster(16).halfwords == 512
    assert Cluster(16, settings=Settings(halfwords=1024)).halfwords == 1024
    assert Cluster(16, halfwords=1024).first == Settings(halfwords=1024)
    with pytest.raises(ValueError):
        Cluster(16, settings=Settings(), halfwords=1024)
    with pytest.raises(ValueError):
        Cluster(16, settings=Settings(halfwords=1024), second=Settings(), update_point=3)


# doc/plan.rst, sections 8.1 and 17.2: (name, high bit, low bit)
RING_MAPS = {
    512: [("sp0_lower", 8, 0), ("sp0_upper", 17, 9), ("sp1_lower", 26, 18),
          ("sp1_upper", 35, 27), ("in_threshold", 43, 36), ("out_threshold", 51, 44),
          ("in_frame", 67, 52), ("out_frame", 83, 68), ("clear", 86, 84)],
    1024: [("sp0_lower", 9, 0), ("sp0_upper", 19, 10), ("sp1_lower", 29, 20),
           ("sp1_upper", 39, 30), ("in_threshold", 47, 40), ("out_threshold", 55, 48),
           ("in_frame", 71, 56), ("out_frame", 87, 72), ("clear", 90, 88)],
}
OFFSETS = {"in_threshold": 1, "out_threshold": 1, "in_frame": 1, "out_frame": 1}


@pytest.mark.parametrize("halfwords, bits", [(512, 87), (1024, 91)])
def test_ring_map(halfwords, bits):
    map_ = layout(halfwords)
    assert map_.ring_bits == bits
    assert map_.pointer_bits == halfwords.bit_length() - 1
    assert [(name, low + width - 1, low) for name, low, width, _ in map_.fields] \
        == RING_MAPS[halfwords]
    assert RING_BITS == 87


@pytest.mark.parametrize("halfwords, name, high, low", [
    (halfwords, *field) for halfwords, fields in RING_MAPS.items() for field in fields])
def test_pack_every_field(halfwords, name, high, low):
    width = high - low + 1
    offset = OFFSETS.get(name, 0)
    base = Settings(halfwords=halfwords).pack()
    clear = base & ~(((1 << width) - 1) << low)
    for item in (0, 1, (1 << width) - 1, 0x2AAAAAAA & ((1 << width) - 1)):
        settings = Settings(halfwords=halfwords)
        setattr(settings, name, item + offset)
        value = settings.pack()
        assert value == clear | item << low
        assert value >> layout(halfwords).ring_bits == 0
        assert Settings.unpack(value, halfwords) == settings
    settings = Settings(halfwords=halfwords)
    setattr(settings, name, (1 << width) + offset)
    with pytest.raises(ValueError):
        settings.pack()


def test_reset_words():
    released = Settings()
    derivative = Settings(halfwords=1024)
    assert (released.sp0_upper, released.sp1_upper) == (511, 511)
    assert (derivative.sp0_upper, derivative.sp1_upper) == (1023, 1023)
    assert released.pack() == 0xF_FFFF_FFFF_FFFF_F803_FE00
    assert derivative.pack() == 0xFF_FFFF_FFFF_FFFF_C00F_FC00
    assert derivative.meta_words() == [0xC00FFC00, 0xFFFFFFFF, 0x00FFFFFF]
    assert released.meta_words() == [0xF803FE00, 0xFFFFFFFF, 0x000FFFFF]
    assert Settings.unpack(derivative.pack(), 1024) == derivative
    assert Settings.unpack(released.pack()) == released


def test_meta_words_hold_bits_90_to_64():
    settings = Settings(out_frame=65536, clear=7, halfwords=1024)
    assert settings.meta_words()[2] == 0x7FFFFFF
    assert Settings(clear=7).meta_words()[2] == 0x7FFFFF


@pytest.mark.parametrize("halfwords", [512, 1024])
@pytest.mark.parametrize("name", ["sp0_lower", "sp0_upper", "sp1_lower", "sp1_upper"])
def test_bound_range(halfwords, name):
    settings = Settings(halfwords=halfwords)
    setattr(settings, name, halfwords - 1)
    assert Settings.unpack(settings.pack(), halfwords) == settings
    setattr(settings, name, halfwords)
    with pytest.raises(ValueError):
        settings.pack()
    setattr(settings, name, -1)
    with pytest.raises(ValueError):
        settings.pack()


def test_bank_depth_checks():
    for halfwords in (256, 511, 513, 2048):
        with pytest.raises(ValueError):
            Settings(halfwords=halfwords)
        with pytest.raises(ValueError):
            layout(halfwords)
    with pytest.raises(ValueError):
        Settings.unpack(1 << 87)
    assert Settings.unpack(1 << 90, 1024).clear == 4
    with pytest.raises(ValueError):
        Settings.unpack(1 << 91, 1024)


def test_ring_map_matches_package():
    text = (ROOT / "rtl" / "alc_pkg.sv").read_text()
    assert int(re.search(r"localparam int RING_BITS\s*=\s*(\d+);", text).group(1)) == RING_BITS
    lows = {name.lower(): int(value) for name, value in
            re.findall(r"localparam int RING_(\w+)\s*=\s*(\d+);", text)}
    lows["clear"] = lows.pop("flags")
    del lows["bits"]
    assert lows == {name: low for name, low, _, _ in layout(512).fields}


# ============================================================================
# Frames, padding and hand-over
# ============================================================================

def test_outbound_padding_and_frames():
    from model.streams import pack_outbound
    halfwords = [(t, 0x100 + t) for t in range(7)]
    packed = pack_outbound(halfwords, lambda cycle: Settings(out_frame=3, out_threshold=64))
    assert packed.words == [0x01010100, 0x00000102, 0x01040103, 0x00000105]
    assert packed.open_halfwords == 2


def test_frame_length_latched_at_frame_start():
    from model.streams import pack_outbound
    first = Settings(out_frame=3)
    second = Settings(out_frame=2)
    halfwords = [(t, t + 1) for t in range(7)]
    packed = pack_outbound(halfwords, lambda cycle: first if cycle < 2 else second)
    assert packed.frames == [3, 2, 2]
    assert packed.words == [0x00020001, 0x00000003, 0x00050004, 0x00070006]


def test_banks_pass_at_threshold_or_frame_end():
    from model.streams import StreamError, check_inbound, inbound_banks
    banks = inbound_banks(150, lambda index: 64, lambda index: 50)
    assert [bank.words for bank in banks] == [50, 50, 50]
    banks = inbound_banks(130, lambda index: 64, lambda index: 65536)
    assert [bank.words for bank in banks] == [64, 64, 2]
    assert not banks[-1].passed
    with pytest.raises(StreamError):
        check_inbound(130, 130, Settings(in_threshold=64))
    with pytest.raises(StreamError):
        check_inbound(10, 9, Settings(in_frame=10))


def test_settings_packing():
    value = Settings().pack()
    assert (value >> 9) & 0x1FF == 511
    assert (value >> 36) & 0xFF == 255
    assert (value >> 68) & 0xFFFF == 65535
    assert value >> 84 == 0
    settings = Settings(sp1_lower=3, in_threshold=1, out_frame=101, clear=5)
    assert Settings.unpack(settings.pack()) == settings


def test_update_point_switches_bounds():
    first = Settings(sp0_lower=0, sp0_upper=1)
    second = Settings(sp0_lower=8, sp0_upper=9)
    program = """
        mem sprd0
        mem sprd0
        mem sprd0
    """
    cluster, _ = run(program, settings=first, update_point=2, second=second)
    # Pointer 0 -> 1 -> 0 under the first bounds, then 0 -> 1 under the second
    assert cluster.pointer[0] == 1


# ============================================================================
# FIR
# ============================================================================

@pytest.mark.parametrize("depth", [12, 16, 20])
def test_fir_matches_plain_reference(depth):
    values = fir.samples(64, 5)
    words, window = fir.kernel(64)
    cluster = Cluster(depth, fir.inbound_words(fir.COEFFS, values))
    cluster.trace = []
    result = cluster.run(words + [nop()] * 20)
    assert [signed(value) for _, value in result.halfwords] == fir.reference(fir.COEFFS, values)
    assert result.flags & CONFLICT == 0
    cycles = [cycle for cycle, _ in result.halfwords]
    assert all(b - a == fir.PERIOD for a, b in zip(cycles, cycles[1:]))
    assert max(live_values(cluster.trace, *window)) <= 9


def test_fir_reference_saturates():
    assert fir.reference([32767] * 16, [32767] * 3)[-1] == 32767
    # s_6 clamps at -32768 and the negative taps 0-4 then pull it back
    assert fir.reference(fir.COEFFS, [-32768] * 20)[-1] == -30543


# ============================================================================
# Assembler
# ============================================================================

def test_round_trip_random_words():
    generator = random.Random(3)
    for _ in range(2000):
        value = generator.getrandbits(112)
        text = disassemble(value)
        assert assemble(text).pack() == value, text


def test_round_trip_text():
    text = "alu0 adds 3 4 -> alu0_a 2 ; mul1 mulq 0 5 -> out ; div 2 3 ; mem pop ; move hi -> mul0_a 1"
    assert disassemble(assemble(text)) == text
    assert disassemble(nop()) == "nop"


def test_field_positions_match_package():
    text = (ROOT / "rtl" / "alc_pkg.sv").read_text()
    lows = {name.lower(): int(value) for name, value in
            re.findall(r"localparam int (\w+)_LSB\s*=\s*(\d+);", text)}
    assert lows == {unit: LAYOUT[unit][0][1] for unit in LAYOUT}
    assert Word.unpack(1 << 111).move.waddr == 16
    assert Word.unpack(1 << 88).div.op == 1


def test_assembler_rejects_bad_text():
    for text in ("alu0 frob 1 2", "mul0 mulq 1 2 -> nowhere", "mem jump",
                 "alu0 add 1 2 ; alu0 sub 1 2", "alu0 add 40 1"):
        with pytest.raises(ValueError):
            assemble(text)
