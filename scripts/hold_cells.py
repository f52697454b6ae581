#!/usr/bin/env python3
"""Count a routed top's hold buffers by where they sit.

Reads a DEF, takes every component whose name starts with 'hold' (the cells that hold repair inserts), follows each
chain of them forward to the first cells that are not hold cells, and counts each hold cell under the class of the
cells that its chain ends at. A chain that ends at more than one class counts under each class's name joined by
'+'. Prints one line a class and the total, or an RST table with --rst.

Classes, tried in order on the instance name of each end cell (the DEF's escapes removed):
  tile inputs        a pin of a tile instance (g_tile[k].u_tile)
  gather registers   the exchange's gather registers (R2, u_xchg.g_gather[k].*)
  broadcast          the exchange's broadcast registers (R4)
  exchange centre    the exchange's centre registers (R3)
  ingress, egress, sequencer, register ring, reset synchronizers
  output ports       a pin of the top (PIN)
  other              anything else: logic gates (the netlist's _NNNNN_ cells) and repair buffers ahead of registers
"""
import argparse
import re
import sys
from collections import Counter, defaultdict

CLASSES = [
    ("tile inputs", re.compile(r"^g_tile\[\d+\]\.u_tile$")),
    ("gather registers", re.compile(r"u_xchg\.g_gather\[")),
    ("broadcast", re.compile(r"u_xchg\.g_broadcast\[")),
    ("exchange centre", re.compile(r"u_xchg\.")),
    ("ingress", re.compile(r"u_ingress\.")),
    ("egress", re.compile(r"u_egress\.")),
    ("sequencer", re.compile(r"u_seq\.")),
    ("register ring", re.compile(r"u_cfg_ring\.")),
    ("reset synchronizers", re.compile(r"reset.*sync")),
]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Return (hold cell names, net -> list of (instance, pin)) from a DEF's COMPONENTS and NETS."""
    holds = set()
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            joined = " ".join(statement)
            statement = []
            if not joined.startswith("- "):
                continue
            fields = joined.split()
            if section == "components":
                if fields[1].startswith("hold"):
                    holds.add(unescape(fields[1]))
            else:
                # only the connection list before the first '+' or the routing
                body = joined.split(" + ")[0]
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
                nets[unescape(fields[1])] = [(unescape(inst), pin) for inst, pin in pins]
    if section is not None:
        sys.exit(f"hold_cells: {path} ends inside its {section} section")
    if not nets:
        sys.exit(f"hold_cells: {path} has no NETS section")
    return holds, nets


def classify(instance, pin):
    if instance == "PIN":
        return "output ports"
    for name, pattern in CLASSES:
        if pattern.search(instance):
            return name
    return "other"


def split(path):
    holds, nets = read_def(path)
    output_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst in holds and pin == "Y":
                output_net[inst] = net
    missing = sorted(holds - set(output_net))
    if missing:
        sys.exit(f"hold_cells: {len(missing)} hold cells drive no net, first {missing[0]}")
    ends = {}

    def chain_ends(cell, seen):
        if cell in ends:
            return ends[cell]
        if cell in seen:
            sys.exit(f"hold_cells: hold cells form a loop at {cell}")
        seen.add(cell)
        found = set()
        for inst, pin in nets[output_net[cell]]:
            if inst == cell:
                continue
            if inst in holds:
                found |= chain_ends(inst, seen)
            else:
                found.add(classify(inst, pin))
        if not found:
            sys.exit(f"hold_cells: hold cell {cell} drives nothing")
        ends[cell] = frozenset(found)
        return ends[cell]

    counts = Counter()
    for cell in sorted(holds):
        counts["+".join(sorted(chain_ends(cell, set())))] += 1
    return counts, len(holds)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("defs", nargs="+", help="label=path of each routed DEF, one column each")
    parser.add_argument("--rst", help="write an RST list table here")
    args = parser.parse_args()
    columns = []
    for item in args.defs:
        label, _, path = item.rpartition("=")
        counts, total = split(path)
        columns.append((label or path, counts, total))
    names = sorted({name for _, counts, _ in columns for name in counts},
                   key=lambda name: -max(counts.get(name, 0) for _, counts, _ in columns))
    for label, counts, total in columns:
        print(f"{label}: {total} hold cells")
        for name in names:
            if counts.get(name):
                print(f"  {name:40s} {counts[name]:6d}")
    if args.rst:
        with open(args.rst, "w") as handle:
            handle.write(".. list-table::\n   :header-rows: 1\n\n   * - hold cells before\n")
            for label, _, _ in columns:
                handle.write(f"     - {label}\n")
            for name in names:
                handle.write(f"   * - {name}\n")
                for _, counts, _ in columns:
                    handle.write(f"     - {counts.get(name, 0):,}\n")
            handle.write("   * - all\n")
            for _, _, total in columns:
                handle.write(f"     - {total:,}\n")


if __name__ == "__main__":
    main()
