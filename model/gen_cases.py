# ----------------------------------------------------------------------------
# gen_cases.py  Writes the test vectors under tests/cases or sp512/cases
# ----------------------------------------------------------------------------

import argparse
import dataclasses
import random
import re
import sys
import textwrap
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
    __package__ = "model"

from .cases import all_cases
from .cluster import Cluster, signed
from .isa import assemble
from .program import FLUSH
from .settings import BANK_DEPTHS, HALFWORDS, Settings
from .streams import check_inbound, check_outbound, pack_outbound

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "alc_pkg.sv"
META_WORDS = 16
# Vector folders by bank depth in halfwords
FOLDERS = {512: ROOT / "tests" / "cases", 1024: ROOT / "sp512" / "cases"}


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


def choose_frames(case, outbound):
    """Frame lengths for a case of outbound halfwords."""
    settings = dataclasses.replace(case.settings)
    inbound = len(case.inbound)
    if case.frame_seed is not None:
        generator = random.Random(case.frame_seed)
        settings.in_frame = generator.choice(divisors(inbound, 65536)) if inbound else 65536
        settings.out_frame = generator.choice(divisors(outbound, 65536)) if outbound else 65536
    else:
        if case.auto_in_frame:
            settings.in_frame = inbound or 65536
        if case.auto_out_frame:
            settings.out_frame = outbound or 65536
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
    # Word 14 holds the bank depth of the derivative and stays 0 in the
    # released vectors
    halfwords = settings.halfwords
    meta = ([len(case.words), len(case.inbound), len(outbound.words), result.flags]
            + settings.meta_words() + [depth, case.update_point] + second
            + list(case.window) + [0 if halfwords == HALFWORDS else halfwords, 0])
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


def generate(target, depth, names=None, halfwords=HALFWORDS):
    summary = []
    target = Path(target)
    for case in all_cases(depth, halfwords):
        if names and case.name not in names:
            continue
        files, result, outbound = build(case, depth)
        write_case(target / case.name, files)
        summary.append((case.name, len(case.words), len(case.inbound),
                        len(outbound.words), result.flags))
    if halfwords != HALFWORDS:
        (target / "README.rst").write_text(derivative_readme(halfwords))
    return summary


# ============================================================================
# Derivative
# ============================================================================

# Cases whose expected outbound words or flags differ between banks of 512
# and 1,024 halfwords, with the reason. The tests check this list against the
# committed vectors.
RANDOM_REASON = (
    "The bounds and the window starts are drawn over 1,024 halfwords (the "
    "bounds come out about twice the released ones), so the fill start "
    "pointers and the windows differ, and the pointer loads of the random "
    "words take bit 9. The random words are those of the released case. In "
    "random_5 the draw also changes the thresholds (255 and 32, not 5 and 1), "
    "the fill steps and the first 22 register values.")
DEPTH_DEPENDENT = {
    "collide": (
        "The pointer load of 0x0A11 on bank 1 takes bit 9 (529, not 17), so "
        "the second read after it returns the fill value of halfword 530, not "
        "18 (out.hex word 60, bits 31:16). The other loads of 0x0A00, 0x0A11, "
        "0x0B00 and 0x0B11 also move to 512, 529, 768 and 785 with the same "
        "results."),
    "scratch": (
        "Two reads one past the written halfwords return fill values: bank 1's "
        "second run starts at 510, not 20, and crosses from 511 to 512 (out.hex "
        "word 10, bits 15:0), and the pointer above the bounds on bank 0 starts "
        "at 1,022, not 300, takes bit 9 and wraps from 1,023 to 0 (word 12, "
        "bits 15:0). Bank 1 also wraps from 1,023, not 511, and the load with "
        "high bits ignored is 0xFC05, not 0xFE05, with the same results."),
}
DEPTH_DEPENDENT.update({f"random_{index}": RANDOM_REASON for index in range(6)})


def derivative_readme(halfwords):
    bits = halfwords.bit_length() - 1
    ring = Settings(halfwords=halfwords).layout.ring_bits
    title = f"alc_cluster_sp512 test vectors ({halfwords:,} halfwords a bank)"
    reasons = [(name, reason) for name, reason in DEPTH_DEPENDENT.items()
               if not name.startswith("random_")] + [("random_0 to random_5", RANDOM_REASON)]
    lines = [
        "=" * len(title), title, "=" * len(title), "",
        "These folders are generated by ``model/gen_cases.py`` and must not be",
        "edited by hand. They are regenerated from the project root with either",
        "of the following commands::", "",
        "    make cases-sp512",
        f"    python3 model/gen_cases.py --halfwords {halfwords} --out sp512/cases", "",
        "The case set, the files and the meta words are those of",
        "``tests/cases/README.rst``, for the scratchpad of ``doc/plan.rst``,",
        f"section 17.2: banks of {halfwords:,} halfwords, {bits}-bit pointers and bounds,",
        f"pointer loads of bits {bits - 1}:0 and upper bounds that reset to {halfwords - 1:,}.",
        "They differ from ``tests/cases`` in the following points.", "",
        f"- Meta words 4 to 6 and 9 to 11 hold the {ring}-bit settings, bits 31:0,",
        f"  63:32 and {ring - 1}:64. Every field from ``in_threshold`` up is four bits",
        "  higher than in the released map.",
        f"- Meta word 14 is {halfwords}, the bank depth. It is 0 in ``tests/cases``.",
        "- collide, scratch, random_0 to random_5 and midupdate first write",
        f"  all {halfwords:,} halfwords of both banks, so their programs are",
        f"  {halfwords:,} words longer, and the update point of midupdate (meta",
        "  word 8) moves with its program.",
        "- The flags of every case are the same. The expected outbound words",
        "  differ only in the following cases.", "",
    ]
    for name, reason in reasons:
        lines.append(name)
        lines += ["    " + line for line in textwrap.wrap(reason, 72)]
        lines.append("")
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the test vectors.")
    parser.add_argument("--out", type=Path,
                        help="folder, default tests/cases (512) or sp512/cases (1024)")
    parser.add_argument("--depth", type=int, help="RF_DEPTH, default from rtl/alc_pkg.sv")
    parser.add_argument("--halfwords", type=int, default=HALFWORDS, choices=BANK_DEPTHS,
                        help="scratchpad bank depth in halfwords, default 512")
    parser.add_argument("cases", nargs="*", help="case names, default all")
    args = parser.parse_args(argv)
    depth = args.depth or read_depth()
    target = args.out or FOLDERS[args.halfwords]
    for name, words, inbound, outbound, flags in generate(target, depth, args.cases,
                                                          args.halfwords):
        print(f"{name:16s} {words:6d} words {inbound:5d} in {outbound:5d} out  flags {flags}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
