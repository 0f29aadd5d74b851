#!/usr/bin/env python3
# Ring input cells

import argparse
import collections
import re
import sys
from pathlib import Path

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def say(text):
    print(f"ring_input_cells: {text}", flush=True)


def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index(");", text.index("module ")) + 2:]
    drivers = {}
    loads = collections.defaultdict(list)
    cells = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        connections = dict(CONNECTION.findall(pins))
        cells[name] = (master, connections)
        for pin, net in connections.items():
            if not net:
                continue
            if pin in ("Y", "QN", "Q", "CON", "SN", "GCLK"):
                drivers[net] = name
            else:
                loads[net].append((name, pin))
    return cells, loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--ports", default=r"ring_in_(data|hdr)\[\d+\]")
    arguments = parser.parse_args()

    # Follow each port to its register, counting the buffers and delay cells on the way
    cells, loads = read_netlist(arguments.netlist)
    ports = sorted({net for net in loads if re.fullmatch(arguments.ports, net)})
    if not ports:
        say(f"no port matches {arguments.ports} in {arguments.netlist}")
        return 1
    counts = collections.Counter()
    masters = collections.Counter()
    problems = []
    for port in ports:
        net = port
        chain = []
        while True:
            fanout = loads.get(net, [])
            if len(fanout) != 1:
                problems.append(f"{port}: {len(fanout)} loads on {net}")
                break
            name, pin = fanout[0]
            master, connections = cells[name]
            if "DFF" in master or master.startswith("SDF"):
                break
            if "Y" not in connections:
                problems.append(f"{port}: reaches {master} {name}.{pin}, which has no output Y")
                break
            if BUFFER.match(master):
                chain.append(master)
            net = connections["Y"]
        counts[len(chain)] += 1
        masters.update(chain)
    for problem in problems[:10]:
        say(problem)
    if problems:
        say(f"{len(problems)} ports not traced to a register")
        return 1

    # Report the chains
    say(f"{len(ports)} ports traced to their registers")
    for length, number in sorted(counts.items()):
        say(f"{number} ports through {length} buffer or delay cells")
    for master, number in masters.most_common():
        say(f"{number:5d} {master}")
    say(f"{sum(masters.values())} cells in all, {sum(masters.values()) / len(ports):.2f} a port")
    return 0


if __name__ == "__main__":
    sys.exit(main())
