#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scale_spef.py  SPEF copy with every capacitance scaled
# ----------------------------------------------------------------------------
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scale_spef.py IN OUT FACTOR")
    source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
    section = None
    scaled = 0
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            words = line.split()
            if words and words[0].startswith("*"):
                section = words[0]
                if section == "*D_NET" and len(words) == 3:
                    line = f"*D_NET {words[1]} {float(words[2]) * factor:g}\n"
            elif section == "*CAP" and len(words) in (3, 4):
                words[-1] = f"{float(words[-1]) * factor:g}"
                line = " ".join(words) + "\n"
                scaled += 1
            out.write(line)
    if scaled == 0:
        sys.exit(f"scale_spef: no capacitance in {source}")
    print(f"scale_spef: {scaled} capacitances times {factor}")


if __name__ == "__main__":
    main()
