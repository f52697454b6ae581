#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CHECKS = ("setup_", "hold_", "recovery_", "removal_", "non_seq_", "nochange_")


def groups(text):
    """Every group of a Liberty text as (kind, name, body, enclosing groups), nested groups included."""
    stack = []
    for match in re.finditer(r'(\w+)\s*\(\s*"?([^"()]*)"?\s*\)\s*\{|\}|"[^"]*"', text):
        token = match.group(0)
        if token.startswith('"'):
            continue
        if token == "}":
            if not stack:
                raise ValueError(f"unbalanced brace at offset {match.start()}")
            kind, name, start = stack.pop()
            yield kind, name, text[start:match.start()], [(outer, outer_name) for outer, outer_name, _ in stack]
        else:
            stack.append((match.group(1), match.group(2).strip(), match.end()))
    if stack:
        raise ValueError(f"{len(stack)} groups left open")


def main():
    parser = argparse.ArgumentParser(description="Fail on any timing check arc at the named pins of a Liberty view.")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--pins", nargs="+", required=True)
    args = parser.parse_args()

    faults = 0
    for lib in args.lib:
        text = Path(lib).read_text()
        try:
            found = list(groups(text))
        except ValueError as error:
            sys.exit(f"lib arcs: {lib}: {error}")
        cells = [name for kind, name, _, _ in found if kind == "cell"]
        if len(cells) != 1:
            sys.exit(f"lib arcs: {lib} holds {len(cells)} cells, one expected")
        pins = {name for kind, name, _, _ in found if kind == "pin"}
        for pin in args.pins:
            if pin not in pins:
                sys.exit(f"lib arcs: {lib} has no pin {pin}")
            timings = [body for kind, _, body, outer in found if kind == "timing" and outer[-1:] == [("pin", pin)]]
            arcs = len(timings)
            for timing in timings:
                kind = re.search(r"timing_type\s*:\s*\"?(\w+)", timing)
                related = re.search(r"related_pin\s*:\s*\"?([^\";]+)", timing)
                kind = kind.group(1) if kind else "combinational"
                if kind.startswith(CHECKS):
                    print(f"lib arcs: {lib}: {pin} has a {kind} check against "
                          f"{related.group(1) if related else 'no related pin'}")
                    faults += 1
            print(f"lib arcs: {lib}: {pin} has {arcs} timing groups")
    if faults:
        sys.exit(f"lib arcs: {faults} check arcs at {', '.join(args.pins)}")
    print(f"lib arcs: no check arc at {', '.join(args.pins)} in {len(args.lib)} views")


if __name__ == "__main__":
    main()
