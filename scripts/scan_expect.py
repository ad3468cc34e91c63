#!/usr/bin/env python3
import re
import sys
from pathlib import Path

CHAIN_COUNT = 16
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


def fail(message):
    print(f"scan expect: {message}", file=sys.stderr)
    sys.exit(1)


# CHAIN LIST
def read_chains(path):
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            header = re.fullmatch(r"chain (\d+) (\S+) (\S+) (\d+)", line.strip())
            if not header or int(header.group(1)) != len(chains):
                fail(f"{path}:{number}: bad chain header: {line}")
            chains.append({
                "scan_in": header.group(2),
                "scan_out": header.group(3),
                "length": int(header.group(4)),
                "flops": [],
            })
        elif len(words) == 1 and chains:
            chains[-1]["flops"].append(re.sub(r"\\(.)", r"\1", words[0]))  # the layout database escapes brackets
        else:
            fail(f"{path}:{number}: line not understood: {line}")
    if len(chains) != CHAIN_COUNT:
        fail(f"{path}: {len(chains)} chains, expected {CHAIN_COUNT}")
    for index, chain in enumerate(chains):
        if len(chain["flops"]) != chain["length"]:
            fail(f"{path}: chain {index} lists {len(chain['flops'])} flops under length {chain['length']}")
    return chains


# NETLIST
def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    cells = {}
    drivers = {}
    ports = set()
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("module", "wire"):
            continue
        if keyword in ("input", "output", "inout"):
            ports.update(unescape(word) for word in statement.split()[1:] if not word.startswith("["))
            continue
        if keyword == "assign":
            assignment = re.fullmatch(r"assign\s+(\S+)\s*=\s*(\S+)", statement)
            if not assignment:
                fail(f"assignment not understood: {statement[:120]}")
            drivers[unescape(assignment.group(1))] = ("assign", unescape(assignment.group(2)))
            continue
        instance = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, flags=re.S)
        if not instance:
            fail(f"statement not understood: {statement[:120]}")
        master, name = instance.group(1), unescape(instance.group(2))
        pins = {pin: unescape(net.strip()) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", instance.group(3))}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = ("cell", name)
    return cells, drivers, ports


# POLARITY
# Walk back from a scan input or a scan port through buffers and inverters to
# the flop or port that feeds it, counting the inversions on the way.
def trace(net, cells, drivers, ports):
    inversions = 0
    for _ in range(64):
        if net.split("[")[0] in ports and net not in drivers:
            return net, inversions
        if net not in drivers:
            fail(f"net {net} has no driver")
        kind, source = drivers[net]
        if kind == "assign":
            net = source
            continue
        master, pins = cells[source]
        if master.startswith("SDF"):
            return source, inversions
        if master.startswith("INV") or master.startswith("CKINVDC"):
            inversions += 1
        elif not re.match(r"(BUF|HB)", master):
            fail(f"net {net} is driven by {source} ({master}), not by a flop, buffer or inverter")
        net = pins["A"]
    fail(f"no flop or port within 64 cells of net {net}")


def main():
    if len(sys.argv) != 4:
        fail("usage: scan_expect.py NETLIST CHAIN_LIST OUTPUT")
    netlist, chain_list, output = (Path(argument) for argument in sys.argv[1:])
    for path in (netlist, chain_list):
        if not path.is_file():
            fail(f"{path} is missing")
    chains = read_chains(chain_list)
    cells, drivers, ports = read_netlist(netlist)

    words = []
    for index, chain in enumerate(chains):
        inversions = 0
        previous = chain["scan_in"]
        for flop in chain["flops"]:
            if flop not in cells or not cells[flop][0].startswith("SDF"):
                fail(f"chain {index}: {flop} is not a scan flop of the netlist")
            source, count = trace(cells[flop][1]["SI"], cells, drivers, ports)
            if source != previous:
                print(f"scan expect: chain {index}: SI of {flop} comes from {source}, the list has {previous}")
            inversions += count + 1
            previous = flop
        source, count = trace(chain["scan_out"], cells, drivers, ports)
        if source != previous:
            print(f"scan expect: chain {index}: {chain['scan_out']} comes from {source}, the list has {previous}")
        inversions += count
        inverting = inversions % 2
        print(f"scan expect: chain {index} length {chain['length']}, {inversions} inversions, "
              f"{'inverting' if inverting else 'true'}")
        words.append(f"{(inverting << 16) | chain['length']:05x}")
    output.write_text("\n".join(words) + "\n")


if __name__ == "__main__":
    main()
