#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fill_capacitance.py  Net capacitance added by fill, by class
# ----------------------------------------------------------------------------
import argparse
import re
import sys

# Classes in order: the first that a net matches takes it
CLASSES = [
    ("clock", "clock tree, trunks and leaves"),
    ("ports", "nets on a block pin"),
    ("alu", "ALU operands, results and bypass"),
    ("files", "register-file write data and enables"),
    ("multipliers", "multiplier pipelines"),
    ("other", "all other signal nets"),
]


def read_def_classes(path):
    classes = {}
    in_nets = False
    net, text = None, []
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                net = stripped.split()[1]
                text = [stripped]
            elif net is not None:
                text.append(stripped)
            if net is not None and stripped.endswith(";"):
                classes[net.replace("\\", "")] = classify(" ".join(text))
                net = None
    return classes


def classify(text):
    head = text.split("+ ROUTED")[0]
    if "+ USE CLOCK" in text:
        return "clock"
    if "( PIN " in head:
        return "ports"
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    instances = [instance.replace("\\", "") for instance, _ in pins]
    if any(instance.startswith(("u_datapath.u_alu0.", "u_datapath.u_alu1.")) for instance in instances):
        return "alu"
    if any(instance.startswith("u_datapath.u_rf_") and pin in ("D", "E") for instance, pin in
           zip(instances, [pin for _, pin in pins])):
        return "files"
    if any(instance.startswith(("u_datapath.u_mul0.", "u_datapath.u_mul1.")) for instance in instances):
        return "multipliers"
    return "other"


def read_spef(path):
    names, totals = {}, {}
    with open(path) as spef:
        in_map = False
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map and line.startswith("*") and re.match(r"^\*\d+ ", line):
                key, name = line.split()[:2]
                names[key] = name.replace("\\", "")
                continue
            if line.startswith("*D_NET"):
                in_map = False
                _, key, total = line.split()[:3]
                totals[names.get(key, key)] = float(total)
    return totals


def main():
    parser = argparse.ArgumentParser(description="Sorts the capacitance that fill adds by class of net.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--before", required=True, help="parasitics without fill")
    parser.add_argument("--after", required=True, help="parasitics with fill, same corner and rules")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    classes = read_def_classes(args.def_file)
    before = read_spef(args.before)
    after = read_spef(args.after)
    common = sorted(set(before) & set(after))
    if not common or len(common) < 0.99 * len(before):
        sys.exit(f"fill_capacitance: {len(common)} nets in both of {len(before)} and {len(after)}")
    unclassed = [net for net in common if net not in classes]
    if len(unclassed) > 0.01 * len(common):
        sys.exit(f"fill_capacitance: {len(unclassed)} nets not found in {args.def_file}, such as {unclassed[:3]}")

    lines = [f"Net capacitance with fill ({args.after}) against without ({args.before}), pF", "",
             f"{'class':<12} {'nets':>6} {'before':>9} {'after':>9} {'added':>8} {'added %':>8} "
             f"{'median %':>9} {'largest %':>10}  description"]
    totals = [0.0, 0.0]
    for name, description in CLASSES:
        nets = [net for net in common if classes.get(net, "other") == name]
        if not nets:
            continue
        low = sum(before[net] for net in nets)
        high = sum(after[net] for net in nets)
        rises = sorted((after[net] - before[net]) / before[net] for net in nets if before[net] > 0)
        median = rises[len(rises) // 2] if rises else 0.0
        largest = rises[-1] if rises else 0.0
        totals[0] += low
        totals[1] += high
        lines.append(f"{name:<12} {len(nets):6d} {low:9.3f} {high:9.3f} {high - low:8.3f} "
                     f"{100 * (high - low) / low:8.2f} {100 * median:9.2f} {100 * largest:10.2f}  {description}")
    lines.append(f"{'all':<12} {len(common):6d} {totals[0]:9.3f} {totals[1]:9.3f} {totals[1] - totals[0]:8.3f} "
                 f"{100 * (totals[1] - totals[0]) / totals[0]:8.2f}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
