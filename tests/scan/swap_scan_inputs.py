#!/usr/bin/env python3
"""Scan input swap"""

import argparse
import re
import sys


def read_chains(path):
    chains = {}
    with open(path) as record:
        for line in record:
            fields = line.split()
            if len(fields) != 4 or not fields[0].isdigit():
                continue
            chain, position, _clock, name = fields
            chains.setdefault(int(chain), {})[int(position)] = name
    return chains


def plain(name):
    return name.replace("\\", "").strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("--first", type=int, default=1, help="first chain")
    parser.add_argument("--second", type=int, default=2, help="second chain")
    parser.add_argument("--position", type=int, default=10)
    arguments = parser.parse_args()

    # Pick two flops at the same position of two chains. Both chains keep their lengths and trade
    # their tails, so only a check that tells the chains apart can see the swap.
    chains = read_chains(arguments.chains)
    names = []
    for chain in (arguments.first, arguments.second):
        if arguments.position not in chains.get(chain, {}):
            sys.exit(f"chain {chain} has no flop at position {arguments.position}")
        names.append(plain(chains[chain][arguments.position]))

    text = open(arguments.netlist).read()
    instance = re.compile(r"(SDFHx\d+_ASAP7_75t_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S)
    found = {}
    for match in instance.finditer(text):
        name = plain(match.group(2))
        if name in names:
            pin = re.search(r"\.SI\(([^()]*)\)", match.group(3))
            if pin is None:
                sys.exit(f"{name} has no SI connection")
            found[name] = (match.start(3) + pin.start(1), match.start(3) + pin.end(1), pin.group(1))
    for name in names:
        if name not in found:
            sys.exit(f"{name} is not a scan flop of {arguments.netlist}")

    # Trade the two connections, the later one first so that the offsets stay valid
    first, second = found[names[0]], found[names[1]]
    edits = sorted([(first, second[2]), (second, first[2])], key=lambda edit: -edit[0][0])
    for (start, end, _net), net in edits:
        text = text[:start] + net + text[end:]
    open(arguments.output, "w").write(text)
    print(f"swapped SI of {names[0]} ({first[2].strip()}) and {names[1]} ({second[2].strip()})")


if __name__ == "__main__":
    main()
