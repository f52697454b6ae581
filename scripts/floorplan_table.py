#!/usr/bin/env python3
"""Tile placements, blockages and upper supply straps of the top, from its DEF and the tile's abstract."""

import argparse
import csv
import re
import sys
from pathlib import Path

# DEF orientations and their names in the LEF and OpenROAD
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}


def statements(def_file, section):
    """The statements of one DEF section, each joined onto one line."""
    inside = False
    text = ""
    with open(def_file) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == section:
                    inside = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                break
            text += " " + line.strip()
            if text.rstrip().endswith(";"):
                yield text.strip()
                text = ""


def header(def_file):
    units = die = None
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("COMPONENTS"):
                break
    if units is None or die is None:
        sys.exit(f"floorplan table: {def_file} has no units or die area")
    return units, die


def supply_straps(def_file, units, layers):
    """Straps of each supply net on the given layers: {(net, layer): [(width, vertical, place)]}."""
    straps = {}
    for statement in statements(def_file, "SPECIALNETS"):
        net = statement.split()[1]
        pattern = r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)"
        for layer, width, x0, y0, x1, y1 in re.findall(pattern, statement):
            if layer not in layers or int(width) == 0:
                continue
            vertical = x1 == "*" or x1 == x0
            place = int(x0 if vertical else y0) / units
            straps.setdefault((net, layer), []).append((int(width) / units, vertical, place))
    return straps


def tile_size(lef_file, macro):
    text = Path(lef_file).read_text()
    match = re.search(rf"MACRO {re.escape(macro)}\b.*?SIZE ([0-9.]+) BY ([0-9.]+)", text, re.S)
    if not match:
        sys.exit(f"floorplan table: no size of {macro} in {lef_file}")
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="the tile's abstract")
    parser.add_argument("--master", required=True)
    parser.add_argument("--tiles", type=int, required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    units, die = header(args.def_file)
    width, height = tile_size(args.lef, args.master)

    tiles = []
    for statement in statements(args.def_file, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+) .*\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if match and match.group(2) == args.master:
            name = match.group(1).replace("\\", "")
            index = int(re.search(r"\[(\d+)\]", name).group(1))
            tiles.append({"index": index, "name": name, "x": int(match.group(3)) / units,
                          "y": int(match.group(4)) / units, "orient": match.group(5)})
    if len(tiles) != args.tiles:
        sys.exit(f"floorplan table: {len(tiles)} placements of {args.master}, {args.tiles} expected")
    tiles.sort(key=lambda tile: tile["index"])
    rows = sorted({tile["y"] for tile in tiles})
    middle = (die[0] + die[2]) / 2 / units
    for tile in tiles:
        if tile["orient"] not in ("N", "FN"):
            sys.exit(f"floorplan table: {tile['name']} is turned {tile['orient']}, not N or FN")
        tile["row"] = rows.index(tile["y"])
        tile["column"] = "west" if tile["x"] + width / 2 < middle else "east"
        # The tile's pins lie on its own east edge, which the mirrored placement turns to the west.
        tile["pin_edge"] = "east" if tile["orient"] == "N" else "west"
        tile["pin_x"] = tile["x"] + width if tile["orient"] == "N" else tile["x"]

    keepout = {}
    for statement in statements(args.def_file, "BLOCKAGES"):
        points = re.findall(r"\( (-?\d+) (-?\d+) \)", statement)
        rect = [int(value) / units for point in points for value in point]
        kind = "placement" if statement.startswith("- PLACEMENT") else re.match(r"- LAYER (\S+)", statement)
        if kind is None or len(rect) != 4:
            continue
        keepout.setdefault(tuple(rect), set()).add(kind if kind == "placement" else kind.group(1))
    if not keepout:
        sys.exit(f"floorplan table: {args.def_file} has no blockage")

    straps = supply_straps(args.def_file, units, ("M8", "M9"))
    if not any(layer == "M9" for _, layer in straps):
        sys.exit(f"floorplan table: {args.def_file} has no supply strap on M9")

    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["tile", "instance", "row", "column", "x_um", "y_um", "orientation", "pin_edge", "pin_edge_x_um"])
        for tile in tiles:
            writer.writerow([tile["index"], tile["name"], tile["row"], tile["column"], f"{tile['x']:.3f}",
                             f"{tile['y']:.3f}", ORIENTATIONS[tile["orient"]], tile["pin_edge"], f"{tile['pin_x']:.3f}"])

    lines = [f".. Generated by scripts/floorplan_table.py from {args.def_file} and {args.lef}; make handoff-doc "
             "writes it again.", ""]
    lines.append(f"The die is {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um, and each tile "
                 f"{width:.3f} x {height:.3f} um.")
    lines.append("")
    lines += [".. list-table:: Tile placements, lower left corner of the placed outline", "   :header-rows: 1", ""]
    titles = ["tile", "row", "column", "x (um)", "y (um)", "orientation", "pin edge", "pin edge at x (um)"]
    lines.append("   * - " + titles[0])
    lines += [f"     - {title}" for title in titles[1:]]
    for tile in tiles:
        cells = [str(tile["index"]), str(tile["row"]), tile["column"], f"{tile['x']:.3f}", f"{tile['y']:.3f}",
                 f"{ORIENTATIONS[tile['orient']]} (DEF ``{tile['orient']}``)", tile["pin_edge"], f"{tile['pin_x']:.3f}"]
        lines.append("   * - " + cells[0])
        lines += [f"     - {cell}" for cell in cells[1:]]
    lines.append("")
    lines += [".. list-table:: Blockages", "   :header-rows: 1", "", "   * - x (um)", "     - y (um)",
              "     - blocks"]
    for rect, kinds in sorted(keepout.items()):
        layers = sorted(kind for kind in kinds if kind != "placement")
        blocks = (["cells"] if "placement" in kinds else []) + ([", ".join(layers)] if layers else [])
        lines += [f"   * - {rect[0]:.3f} to {rect[2]:.3f}", f"     - {rect[1]:.3f} to {rect[3]:.3f}",
                  f"     - {', '.join(blocks)}"]
    lines.append("")

    lines += [".. list-table:: Supply straps on M8 and M9", "   :header-rows: 1", ""]
    titles = ["net", "layer", "direction", "width (um)", "straps", "pitch (um)"]
    lines.append("   * - " + titles[0])
    lines += [f"     - {title}" for title in titles[1:]]
    for (net, layer), shapes in sorted(straps.items(), key=lambda item: (item[0][1], item[0][0])):
        places = sorted({round(place, 3) for _, _, place in shapes})
        steps = [round(b - a, 3) for a, b in zip(places, places[1:])]
        pitch = max(set(steps), key=steps.count) if steps else None
        widths = sorted({width for width, _, _ in shapes})
        directions = sorted({"vertical" if vertical else "horizontal" for _, vertical, _ in shapes})
        cells = [f"``{net}``", layer, ", ".join(directions), ", ".join(f"{width:.3f}" for width in widths),
                 str(len(shapes)), f"{pitch:.3f}" if pitch else ""]
        lines.append("   * - " + cells[0])
        lines += [f"     - {cell}" for cell in cells[1:]]
    lines.append("")
    Path(args.rst).write_text("\n".join(lines))
    print(f"floorplan table: {len(tiles)} tiles, {len(keepout)} blockage areas")


if __name__ == "__main__":
    main()
