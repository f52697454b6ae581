#!/usr/bin/env python3
import csv
import re
import sys

# A copy of a stitched netlist with one fault in each of the first three chains, each named by a line of
# expected.txt. Chain 3 is left whole.
source, chain_file, target = sys.argv[1:4]
lines = open(source).read().split("\n")
chains = {}
with open(chain_file) as handle:
    for row in csv.DictReader(handle):
        chains.setdefault(int(row["chain"]), {})[int(row["position"])] = row["flop"]

# pin lines of every instance
pins = {}
instance = None
for number, line in enumerate(lines):
    start = re.match(r"^\s*\w+\s+\\?(\S+)\s*\(", line)
    if start:
        instance = start.group(1)
    for pin in re.findall(r"\.(\w+)\(", line):
        if instance:
            pins.setdefault(instance, {})[pin] = number
    if line.rstrip().endswith(");"):
        instance = None


def net(flop, pin):
    return re.search(rf"\.{pin}\((.*?)\)", lines[pins[flop][pin]]).group(1)


def connect(flop, pin, name):
    number = pins[flop][pin]
    lines[number] = re.sub(rf"\.{pin}\(.*?\)", f".{pin}({name})", lines[number])


# chain 0 cut at position 100: the scan input floats
connect(chains[0][100], "SI", "")

# chain 1 with the scan inputs of positions 200 and 500 swapped: 300 flops leave the chain as a loop
first, second = chains[1][200], chains[1][500]
first_net, second_net = net(first, "SI"), net(second, "SI")
connect(first, "SI", second_net)
connect(second, "SI", first_net)

# chain 2 with positions 300 to 315 stitched in reverse: its length stays, its order does not
segment = [chains[2][position] for position in range(300, 316)]
after = chains[2][316]
head = net(segment[0], "SI")
connect(segment[-1], "SI", head)
for upstream, downstream in zip(segment[1:], segment[:-1]):
    connect(downstream, "SI", net(upstream, "QN"))
connect(after, "SI", net(segment[0], "QN"))

open(target, "w").write("\n".join(lines))
