# ----------------------------------------------------------------------------
# explain.py  Origin of every expected outbound word of a case
# ----------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
    __package__ = "model"

from .cases import all_cases
from .gen_cases import choose_frames, read_depth, simulate
from .isa import disassemble
from .settings import BANK_DEPTHS, HALFWORDS
from .streams import pack_outbound


def explain(name, depth, first=0, last=None, halfwords=HALFWORDS):
    cases = {case.name: case for case in all_cases(depth, halfwords)}
    if name not in cases:
        raise SystemExit(f"unknown case {name}")
    case = cases[name]
    _, result = simulate(case, depth, case.settings)
    settings = choose_frames(case, len(result.halfwords))
    cluster, result = simulate(case, depth, settings)
    outbound = pack_outbound(result.halfwords, cluster.settings_at)

    halfword = 0
    for index, (word, count) in enumerate(zip(outbound.words, outbound.halves)):
        parts = range(halfword, halfword + count)
        halfword += count
        if index < first or (last is not None and index > last):
            continue
        print(f"word {index} = {word:08x}")
        for part in parts:
            issued, unit = result.sources[part]
            print(f"  halfword {part}: {unit} of word {issued}: "
                  f"{disassemble(case.words[issued])}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Show where expected outbound words come from.")
    parser.add_argument("case")
    parser.add_argument("first", type=int, nargs="?", default=0)
    parser.add_argument("last", type=int, nargs="?")
    parser.add_argument("--depth", type=int)
    parser.add_argument("--halfwords", type=int, default=HALFWORDS, choices=BANK_DEPTHS,
                        help="scratchpad bank depth in halfwords, default 512")
    args = parser.parse_args(argv)
    explain(args.case, args.depth or read_depth(), args.first, args.last, args.halfwords)


if __name__ == "__main__":
    main()
