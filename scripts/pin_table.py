#!/usr/bin/env python3
"""Pin table of a hardened level, from its abstract LEF and, for a block with port budgets, its SDC."""

import argparse
import csv
import os
import re
import sys
from pathlib import Path


def read_macro(lef_file, macro):
    """Size and pins of one macro: {name: {direction, use, shapes: [(layer, x0, y0, x1, y1)]}}."""
    size = None
    pins = {}
    inside = False
    pin = None
    layer = None
    for line in Path(lef_file).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
            continue
        if not inside:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == macro:
            break
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": "", "use": "", "shapes": []}
        elif words[0] == "OBS":
            pin = None
        elif pin and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1].lower()
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1].lower()
        elif words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            pins[pin]["shapes"].append((layer, *map(float, words[1:5])))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    if size is None or not pins:
        sys.exit(f"pin table: no macro {macro} with pins in {lef_file}")
    return size, pins


def edge_of(shape, size):
    """The die edge that a pin shape touches, and its center along that edge."""
    _, x0, y0, x1, y1 = shape
    width, height = size
    if abs(x1 - width) < 1e-6:
        return "east", (y0 + y1) / 2
    if abs(x0) < 1e-6:
        return "west", (y0 + y1) / 2
    if abs(y1 - height) < 1e-6:
        return "north", (x0 + x1) / 2
    if abs(y0) < 1e-6:
        return "south", (x0 + x1) / 2
    return "", None


def pattern_regex(pattern):
    # SDC patterns: * and ? are wildcards, brackets name bus bits
    return re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern) + "$")


def port_names(argument):
    return argument.strip("{}").split()


def read_budgets(sdc_file, names):
    """Clock ports and the outside delays {pin: {max, min}} of every set_input_delay and set_output_delay."""
    clocks = set()
    budgets = {}
    # Numbers set by name, and the ones that an environment variable overrides, as the SDC itself does:
    # set NAME NUMBER, then if {[info exists ::env(VARIABLE)]} { set NAME $::env(VARIABLE) }.
    values = {}
    guard = None
    text = Path(sdc_file).read_text()
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        condition = re.match(r"if \{\[info exists ::env\((\w+)\)\]\} \{$", line)
        if condition:
            guard = condition.group(1)
            continue
        if guard and line == "}":
            guard = None
            continue
        setting = re.match(r"set (\w+) ([-0-9.]+)$", line)
        if setting and not guard:
            values[setting.group(1)] = float(setting.group(2))
            continue
        override = re.match(r"set (\w+) \$::env\((\w+)\)$", line)
        if override and guard == override.group(2):
            if guard in os.environ:
                values[override.group(1)] = float(os.environ[guard])
            continue
        line = re.sub(r"\$(\w+)", lambda m: str(values[m.group(1)]) if m.group(1) in values else m.group(0), line)
        clock = re.match(r"create_clock\b.*\[get_ports\s+(\{[^}]*\}|\S+?)\]", line)
        if clock:
            clocks.update(port_names(clock.group(1)))
            continue
        delay = re.match(r"set_(input|output)_delay\b.*-(max|min)\s+([-0-9.]+).*\[get_ports\s+(\{[^}]*\}|\S+?)\]", line)
        if not delay:
            if re.match(r"set_(input|output)_delay\b", line):
                sys.exit(f"pin table: {sdc_file}: line not understood: {line}")
            continue
        direction, side, value, argument = delay.groups()
        for pattern in port_names(argument):
            matched = [name for name in names if pattern_regex(pattern).match(name)]
            if not matched:
                sys.exit(f"pin table: {sdc_file}: {pattern} names no pin")
            for name in matched:
                budgets.setdefault(name, {})[side] = (direction, float(value))
    return clocks, budgets


def bus_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def number(value):
    return f"{value:.3f}"


def budget(value):
    return "" if value is None else f"{value:g}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--sdc", help="SDC whose input and output delays are the pins' budgets")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    size, pins = read_macro(args.lef, args.macro)
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("power", "ground")}
    supplies = {name: pin for name, pin in pins.items() if name not in signals}
    clocks, budgets = read_budgets(args.sdc, list(signals)) if args.sdc else (set(), {})

    rows = []
    faults = []
    for name, pin in signals.items():
        if len(pin["shapes"]) != 1:
            faults.append(f"{name} has {len(pin['shapes'])} shapes, one expected")
            continue
        shape = pin["shapes"][0]
        edge, place = edge_of(shape, size)
        if not edge:
            faults.append(f"{name} lies on no edge")
            continue
        row = {"pin": name, "direction": pin["direction"], "edge": edge, "layer": shape[0], "place": place,
               "x": (shape[1] + shape[3]) / 2, "y": (shape[2] + shape[4]) / 2, "max": None, "min": None}
        if args.sdc and name not in clocks:
            found = budgets.get(name, {})
            for side in ("max", "min"):
                if side not in found:
                    faults.append(f"{name} has no {side} budget")
                    continue
                kind, value = found[side]
                if (kind == "input") != (pin["direction"] == "input"):
                    faults.append(f"{name} is an {pin['direction']} with an {kind} delay")
                row[side] = value
        rows.append(row)
    if faults:
        sys.exit("pin table: " + "; ".join(faults))

    edges = ["west", "south", "east", "north"]
    rows.sort(key=lambda row: (edges.index(row["edge"]), row["place"]))
    for order, row in enumerate(rows):
        row["order"] = order

    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        header = ["order", "pin", "direction", "edge", "layer", "x_um", "y_um"]
        if args.sdc:
            header += ["outside_max_ps", "outside_min_ps"]
        writer.writerow(header)
        for row in rows:
            line = [row["order"], row["pin"], row["direction"], row["edge"], row["layer"], number(row["x"]),
                    number(row["y"])]
            if args.sdc:
                line += [budget(row["max"]), budget(row["min"])]
            writer.writerow(line)
        for name, pin in sorted(supplies.items()):
            for layer, x0, y0, x1, y1 in pin["shapes"]:
                writer.writerow(["", name, pin["direction"], "", layer, number((x0 + x1) / 2), number((y0 + y1) / 2)]
                                + (["", ""] if args.sdc else []))

    # Ports in the order of their first pin along the edges, each with its bits' span.
    groups = {}
    for row in rows:
        base, bit = bus_key(row["pin"])
        groups.setdefault((base, row["edge"]), []).append((bit, row))

    lines = [f".. Generated by scripts/pin_table.py from {args.lef}" + (f" and {args.sdc}" if args.sdc else "")
             + "; make handoff-doc writes it again.", ""]
    lines += [f".. list-table:: Ports of {args.macro} along its edges", "   :header-rows: 1", ""]
    header = ["port", "bits", "direction", "edge", "layers", "from (um)", "to (um)"]
    if args.sdc:
        header += ["outside max (ps)", "outside min (ps)"]
    lines.append("   * - " + header[0])
    lines += [f"     - {title}" for title in header[1:]]
    for (base, edge), members in groups.items():
        bits = sorted(bit for bit, _ in members if bit is not None)
        name = f"{base}[{bits[0]}:{bits[-1]}]" if len(bits) > 1 else f"{base}[{bits[0]}]" if bits else base
        pins = [row for _, row in members]
        places = [row["place"] for row in pins]
        cells = [f"``{name}``", str(len(pins)), pins[0]["direction"], edge,
                 ", ".join(sorted({row["layer"] for row in pins})), f"{min(places):.3f}", f"{max(places):.3f}"]
        if args.sdc:
            for side in ("max", "min"):
                values = sorted({row[side] for row in pins if row[side] is not None})
                cells.append(", ".join(budget(value) for value in values) or "clock")
        lines.append("   * - " + cells[0])
        lines += [f"     - {cell}" for cell in cells[1:]]
    lines.append("")

    for name, pin in sorted(supplies.items()):
        for layer in sorted({shape[0] for shape in pin["shapes"]}):
            shapes = [shape[1:] for shape in pin["shapes"] if shape[0] == layer]
            vertical = all(y1 - y0 > x1 - x0 for x0, y0, x1, y1 in shapes)
            widths = sorted({round(x1 - x0 if vertical else y1 - y0, 3) for x0, y0, x1, y1 in shapes})
            places = sorted({round((x0 + x1) / 2 if vertical else (y0 + y1) / 2, 3) for x0, y0, x1, y1 in shapes})
            steps = [round(b - a, 3) for a, b in zip(places, places[1:])]
            pitch = f", {max(set(steps), key=steps.count):.3f} um apart" if steps else ""
            lines.append(f"The supply pin ``{name}`` ({pin['use']}) is {len(shapes)} {'vertical' if vertical else 'horizontal'} "
                         f"straps on {layer}, {' or '.join(f'{width:.3f}' for width in widths)} um wide{pitch}.")
    if supplies:
        lines.append("")

    columns = "order, pin, direction, edge, layer, x (um), y (um)"
    if args.sdc:
        columns += ", outside max (ps), outside min (ps)"
    lines += [f".. csv-table:: Signal pins of {args.macro} in order along its edges", f"   :header: {columns}", ""]
    for row in rows:
        cells = [str(row["order"]), f"``{row['pin']}``", row["direction"], row["edge"], row["layer"],
                 number(row["x"]), number(row["y"])]
        if args.sdc:
            cells += [budget(row["max"]) or "clock", budget(row["min"]) or "clock"]
        lines.append("   " + ", ".join(cells))
    lines.append("")
    Path(args.rst).write_text("\n".join(lines))
    print(f"pin table: {len(rows)} signal pins and {len(supplies)} supply pins of {args.macro}")


if __name__ == "__main__":
    main()
