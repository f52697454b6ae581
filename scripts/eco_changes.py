#!/usr/bin/env python3
"""Count what an ECO changed between two DEF files of one block: cells added, removed, resized and moved, and nets
whose wires differ. Fillers are counted apart, since every ECO takes them out and puts them back."""

import argparse
import re
import sys


def read_def(path):
    components = {}
    nets = {}
    supplies = []
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                fields = text.split()
                place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                components[fields[1]] = (fields[2], place.groups()[1:] if place else None)
            elif section == "NETS":
                name = text.split()[1]
                routed = text.split("+ ROUTED", 1)
                segments = routed[1].rstrip(" ;").split(" NEW ") if len(routed) > 1 else []
                nets[name] = frozenset(segment.strip() for segment in segments)
            else:
                supplies.append(text)
    if section is not None:
        sys.exit(f"eco_changes: {path} ends inside {section}")
    return components, nets, supplies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="DEF of the released layout")
    parser.add_argument("after", help="DEF after the ECO")
    parser.add_argument("--list", help="file that gets the names behind each figure")
    args = parser.parse_args()

    old_cells, old_nets, old_supplies = read_def(args.before)
    new_cells, new_nets, new_supplies = read_def(args.after)

    def filler(cells, name):
        return cells[name][0].startswith(("FILLER", "DECAP"))

    old_names = {name for name in old_cells if not filler(old_cells, name)}
    new_names = {name for name in new_cells if not filler(new_cells, name)}
    common = old_names & new_names
    figures = {
        "cells_added": sorted(new_names - old_names),
        "cells_removed": sorted(old_names - new_names),
        "cells_resized": sorted(name for name in common if old_cells[name][0] != new_cells[name][0]),
        "cells_moved": sorted(name for name in common if old_cells[name][1] != new_cells[name][1]),
        "nets_added": sorted(set(new_nets) - set(old_nets)),
        "nets_removed": sorted(set(old_nets) - set(new_nets)),
        "nets_rerouted": sorted(name for name in set(old_nets) & set(new_nets) if old_nets[name] != new_nets[name]),
    }
    fillers_before = len(old_cells) - len(old_names)
    fillers_after = len(new_cells) - len(new_names)

    print(f"layout changes, {args.before} to {args.after}:")
    for key, names in figures.items():
        print(f"  {key.replace('_', ' ')}: {len(names)}")
    print(f"  fillers: {fillers_before} before, {fillers_after} after")
    print(f"  supply nets changed: {'no' if old_supplies == new_supplies else 'yes'}")
    if args.list:
        with open(args.list, "w") as handle:
            for key, names in figures.items():
                for name in names:
                    handle.write(f"{key} {name}\n")


if __name__ == "__main__":
    main()
