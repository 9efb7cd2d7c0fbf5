#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_sdc.py  Clocks and port budgets of both modes in one SDC
# ----------------------------------------------------------------------------
import argparse
import re
import sys

KEPT = ("create_clock", "set_clock_uncertainty", "set_input_delay", "set_output_delay")
PORT = re.compile(r"^(.*)\[get_ports \{([^}]+)\}\]$")
BIT = re.compile(r"^(\w+)\[(\d+)\]$")


def read_mode(path):
    """Kept commands of one written SDC, with the ports of equal lines joined."""
    groups = {}
    with open(path) as sdc:
        for line in sdc:
            line = line.strip()
            if not line.startswith(KEPT):
                continue
            line = line.replace(" -add_delay", "")
            match = PORT.match(line)
            if match and not line.startswith("create_clock"):
                groups.setdefault(match.group(1), []).append(match.group(2))
            else:
                groups.setdefault(line, None)
    if not any(key.startswith("create_clock") for key in groups):
        sys.exit(f"handoff_sdc: {path} creates no clock")
    if not any(key.startswith("set_input_delay") for key in groups):
        sys.exit(f"handoff_sdc: {path} sets no input delay")
    return groups


def bus_widths(modes):
    widths = {}
    for groups in modes.values():
        for ports in groups.values():
            for port in ports or []:
                match = BIT.match(port)
                if match:
                    widths.setdefault(match.group(1), set()).add(int(match.group(2)))
    return widths


def port_list(ports, widths):
    """Whole buses as name[*], the rest bit by bit."""
    names = []
    bits = {}
    for port in ports:
        match = BIT.match(port)
        if match:
            bits.setdefault(match.group(1), set()).add(int(match.group(2)))
        else:
            names.append(port)
    for bus, indices in bits.items():
        if indices == widths[bus]:
            names.append(f"{bus}[*]")
        else:
            names.extend(f"{bus}[{index}]" for index in sorted(indices))
    return sorted(names)


def main():
    parser = argparse.ArgumentParser(description="Joins the written SDC of each mode into one file.")
    parser.add_argument("--mode", nargs=2, action="append", metavar=("NAME", "SDC"), required=True)
    parser.add_argument("--latency", nargs=2, action="append", metavar=("CLOCK", "TEXT"), default=[],
                        help="mean clock arrival by corner, for the notes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modes = {name: read_mode(path) for name, path in args.mode}
    widths = bus_widths(modes)
    names = list(modes)

    lines = [
        "# " + "-" * 76,
        "# alc_cluster.sdc  Clocks and port budgets of alc_cluster by mode",
        "# " + "-" * 76,
        "",
        "# Every port delay counts from the mean clock arrival at the block's",
        "# registers, which lies after the clock pin by, in ns:",
    ]
    lines += [f"#   {clock:<9} {text}" for clock, text in args.latency]
    lines += [
        "",
        f"set alc_mode {names[0]}",
        'if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {',
        "    set alc_mode $::env(SIGNOFF_MODE)",
        "}",
    ]
    lines.append("")
    for index, name in enumerate(names):
        lines.append(("if" if index == 0 else "} elseif") + f' {{$alc_mode eq "{name}"}} {{')
        for command, ports in modes[name].items():
            if ports is None:
                lines.append(f"    {command}")
            else:
                lines.append(f"    {command}[get_ports {{{' '.join(port_list(ports, widths))}}}]")
    lines += ["} else {", '    error "alc_cluster.sdc: unknown mode $alc_mode"', "}"]
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"handoff_sdc: modes {' '.join(names)} written to {args.out}")


if __name__ == "__main__":
    main()
