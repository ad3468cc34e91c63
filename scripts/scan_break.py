#!/usr/bin/env python3
import re
import sys
from pathlib import Path


def fail(message):
    print(f"scan break: {message}", file=sys.stderr)
    sys.exit(1)


def listed_flops(path, chain):
    flops = []
    current = None
    for line in path.read_text().splitlines():
        words = line.split()
        if words and words[0] == "chain":
            current = int(words[1])
        elif len(words) == 1 and current == chain:
            flops.append(re.sub(r"\\(.)", r"\1", words[0]))
    return flops


# The scan inputs of two flops of one chain are exchanged. The chain then runs
# from scan_in past the flops between them, which close into a loop of their own.
def main():
    if len(sys.argv) != 7:
        fail("usage: scan_break.py NETLIST CHAIN_LIST CHAIN FIRST SECOND OUTPUT")
    netlist, chain_list = Path(sys.argv[1]), Path(sys.argv[2])
    chain, first, second = (int(argument) for argument in sys.argv[3:6])
    output = Path(sys.argv[6])

    flops = listed_flops(chain_list, chain)
    if not 0 < first < second < len(flops):
        fail(f"chain {chain} has {len(flops)} flops, positions {first} and {second} do not fit")
    text = netlist.read_text()

    found = []
    for position in (first, second):
        name = re.escape("\\" + flops[position])
        pattern = re.compile(name + r"\s*\([^;]*?\.SI\(([^()]*)\)", re.S)
        match = pattern.search(text)
        if not match:
            fail(f"no scan input for {flops[position]} in {netlist}")
        found.append(match)

    (first_match, second_match) = sorted(found, key=lambda match: match.start(1))
    first_net, second_net = first_match.group(1), second_match.group(1)
    text = (text[:first_match.start(1)] + second_net + text[first_match.end(1):second_match.start(1)]
            + first_net + text[second_match.end(1):])
    output.write_text(text)
    print(f"scan break: chain {chain}, SI of flops {first} and {second} exchanged "
          f"({first_net.strip()} and {second_net.strip()})")


if __name__ == "__main__":
    main()
