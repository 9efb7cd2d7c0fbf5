#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_sim.py  Chain lengths for the scan shift testbench
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

CHAIN_CLOCKS = {chain: "clk" for chain in range(9)}
CHAIN_CLOCKS[9] = "clk_ring"


def fail(text):
    print(f"scan_sim: {text}", file=sys.stderr)
    sys.exit(1)


def read_chains(path):
    chains = defaultdict(list)
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read the chain file: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{path}:{number}: not 'chain position instance clock': {line}")
        chain, position, instance, clock = int(fields[0]), int(fields[1]), fields[2], fields[3]
        if chain not in CHAIN_CLOCKS:
            fail(f"{path}:{number}: no chain {chain}")
        if clock != CHAIN_CLOCKS[chain]:
            fail(f"{path}:{number}: chain {chain} is on {CHAIN_CLOCKS[chain]}, not {clock}")
        if position != len(chains[chain]):
            fail(f"{path}:{number}: position {position} of chain {chain} out of order")
        chains[chain].append(instance)
    missing = sorted(set(CHAIN_CLOCKS) - set(chains))
    if missing:
        fail(f"{path}: no flops listed for chains {missing}")
    return chains


# Instance names as the netlist writes them, with the escapes of the chain
# file taken off
def netlist_instances(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read the netlist: {error}")
    pattern = re.compile(r"^\s*(sg13g2_sdf\w+)\s+\\?(\S+)\s*\(", re.MULTILINE)
    return {match.group(2): match.group(1) for match in pattern.finditer(text)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True, help="hex file of the chain lengths")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    instances = netlist_instances(args.netlist)

    seen = {}
    for chain in sorted(chains):
        for position, name in enumerate(chains[chain]):
            plain = name.replace("\\", "")
            if plain not in instances:
                fail(f"chain {chain} position {position}: {plain} is no scan flop of the netlist")
            if plain in seen:
                fail(f"{plain} stands in chain {seen[plain]} and chain {chain}")
            seen[plain] = chain
    if len(seen) != len(instances):
        fail(f"{len(instances) - len(seen)} scan flops of the netlist are in no chain")

    with open(args.out, "w") as out:
        for chain in sorted(chains):
            out.write(f"{len(chains[chain]):x}\n")
    for chain in sorted(chains):
        print(f"scan_sim: chain {chain} on {CHAIN_CLOCKS[chain]:<8} {len(chains[chain]):4d} flops")


if __name__ == "__main__":
    main()
