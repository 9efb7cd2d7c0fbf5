#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# strip_ports.py  Copy of a netlist with output ports made inner wires
# ----------------------------------------------------------------------------
import re
import sys


def strip(text, module, ports):
    header = re.search(r"module\s+" + re.escape(module) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"strip_ports: no module {module}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"strip_ports: {module} has no port {port}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                                 re.M)
        if not declaration.search(text):
            sys.exit(f"strip_ports: no output declaration of {port}")
        text = declaration.sub(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text, count=1)
        duplicate = re.compile(r"^\s*wire(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;\n", re.M)
        found = duplicate.findall(text)
        if len(found) > 1:
            text = duplicate.sub("", text, count=1)
    return text


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: strip_ports.py IN OUT MODULE PORT...")
    source, target, module, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as netlist:
        text = netlist.read()
    with open(target, "w") as netlist:
        netlist.write(strip(text, module, ports))


if __name__ == "__main__":
    main()
