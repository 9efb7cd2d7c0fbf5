# ----------------------------------------------------------------------------
# gen_cases.py  Writes the test vectors under tests/cases
# ----------------------------------------------------------------------------

import argparse
import dataclasses
import random
import re
import sys
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
    __package__ = "model"

from .cases import all_cases
from .cluster import Cluster, signed
from .isa import assemble
from .program import FLUSH
from .streams import check_inbound, check_outbound, pack_outbound

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "alc_pkg.sv"
META_WORDS = 16


class GenerationError(Exception):
    pass


def read_depth(path=PACKAGE):
    match = re.search(r"localparam\s+int\s+RF_DEPTH\s*=\s*(\d+)\s*;", Path(path).read_text())
    if not match:
        raise GenerationError(f"no RF_DEPTH in {path}")
    return int(match.group(1))


# ============================================================================
# Frame choice
# ============================================================================

def divisors(count, limit):
    return [value for value in range(1, min(count, limit) + 1) if count % value == 0]


def choose_frames(case, halfwords):
    settings = dataclasses.replace(case.settings)
    inbound = len(case.inbound)
    if case.frame_seed is not None:
        generator = random.Random(case.frame_seed)
        settings.in_frame = generator.choice(divisors(inbound, 65536)) if inbound else 65536
        settings.out_frame = generator.choice(divisors(halfwords, 65536)) if halfwords else 65536
    else:
        if case.auto_in_frame:
            settings.in_frame = inbound or 65536
        if case.auto_out_frame:
            settings.out_frame = halfwords or 65536
    return settings


# ============================================================================
# Model run
# ============================================================================

def simulate(case, depth, settings):
    cluster = Cluster(depth, case.inbound, settings, case.update_point, case.second)
    result = cluster.run(case.words)
    if cluster.pending():
        raise GenerationError(f"{case.name}: results still in flight at the end")
    return cluster, result


def extend_frames(case, depth):
    """Add OUT words until the last outbound frame is complete."""
    cluster, result = simulate(case, depth, case.settings)
    outbound = pack_outbound(result.halfwords, cluster.settings_at)
    missing = outbound.open_halfwords
    if missing:
        body = case.words[:-FLUSH]
        filler = [assemble(f"alu1 mov {index % 8} -> out") for index in range(missing)]
        case.words = body + filler + case.words[-FLUSH:]


def build(case, depth):
    """Run one case through the model and return its files."""
    if any(word.pack() for word in case.words[-FLUSH:]):
        raise GenerationError(f"{case.name}: program must end with {FLUSH} NOP words")
    if case.extend_frames:
        extend_frames(case, depth)

    _, first = simulate(case, depth, case.settings)
    settings = choose_frames(case, len(first.halfwords))
    cluster, result = simulate(case, depth, settings)
    if result.unwritten:
        cycle, bank, halfword = result.unwritten[0]
        raise GenerationError(f"{case.name}: word {cycle} reads halfword {halfword} of "
                              f"scratchpad bank {bank} before any write")

    check_inbound(len(case.inbound), result.pops, settings, case.second)
    outbound = pack_outbound(result.halfwords, cluster.settings_at)
    check_outbound(outbound)

    if case.reference is not None:
        produced = [signed(value) for _, value in result.halfwords]
        if produced != case.reference:
            raise GenerationError(f"{case.name}: model differs from the plain FIR reference")

    second = case.second.meta_words() if case.second else [0, 0, 0]
    meta = ([len(case.words), len(case.inbound), len(outbound.words), result.flags]
            + settings.meta_words() + [depth, case.update_point] + second
            + list(case.window) + [0, 0])
    assert len(meta) == META_WORDS
    return {
        "program.hex": [f"{word.pack():028x}" for word in case.words],
        "in.hex": [f"{value:08x}" for value in case.inbound],
        "out.hex": [f"{value:08x}" for value in outbound.words],
        "meta.hex": [f"{value:08x}" for value in meta],
    }, result, outbound


def write_case(folder, files):
    folder.mkdir(parents=True, exist_ok=True)
    for name, lines in files.items():
        text = "".join(line + "\n" for line in lines)
        (folder / name).write_text(text)


def generate(target, depth, names=None):
    summary = []
    for case in all_cases(depth):
        if names and case.name not in names:
            continue
        files, result, outbound = build(case, depth)
        write_case(target / case.name, files)
        summary.append((case.name, len(case.words), len(case.inbound),
                        len(outbound.words), result.flags))
    return summary


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the test vectors.")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--depth", type=int, help="RF_DEPTH, default from rtl/alc_pkg.sv")
    parser.add_argument("cases", nargs="*", help="case names, default all")
    args = parser.parse_args(argv)
    depth = args.depth or read_depth()
    for name, words, inbound, outbound, flags in generate(args.out, depth, args.cases):
        print(f"{name:16s} {words:6d} words {inbound:5d} in {outbound:5d} out  flags {flags}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
