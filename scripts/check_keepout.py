#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).parent))
from floorplan_table import header, statements  # noqa: E402

UPPER = "M8"


def fail(message):
    sys.exit(f"keep-out check: {message}")


def tech_layers(tech_lef):
    layers = re.findall(r"^LAYER (\S+)\s*\n\s*TYPE (\S+)", Path(tech_lef).read_text(), re.M)
    names = [name for name, _ in layers]
    if UPPER not in names:
        fail(f"{tech_lef} has no layer {UPPER}")
    return names[:names.index(UPPER)], dict(layers)


def keepout_of(def_file, units, lower, types):
    """The rectangle that a placement blockage and a routing blockage on every routing layer below M8 share."""
    kinds = {}
    for statement in statements(def_file, "BLOCKAGES"):
        points = [int(value) for point in re.findall(r"\( (-?\d+) (-?\d+) \)", statement) for value in point]
        kind = "placement" if statement.startswith("- PLACEMENT") else re.match(r"- LAYER (\S+)", statement)
        if kind is None or len(points) != 4:
            fail(f"unparsed blockage in {def_file}: {statement}")
        kinds.setdefault(tuple(points), set()).add(kind if kind == "placement" else kind.group(1))
    routing = {name for name in lower if types[name] == "ROUTING"}
    found = [rect for rect, names in kinds.items() if "placement" in names and routing <= names]
    if len(found) != 1:
        fail(f"{len(found)} blockages in {def_file} hold cells and every routing layer below {UPPER}, one expected")
    return db.Box(*found[0])


def straps_of(def_file):
    """Supply stripes from the DEF, each a rectangle around its center line, without extension at the ends."""
    straps = {}
    pattern = r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)"
    for statement in statements(def_file, "SPECIALNETS"):
        for layer, width, x0, y0, x1, y1 in re.findall(pattern, statement):
            width = int(width)
            if width == 0:
                continue
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            half = width // 2
            if x0 == x1:
                box = db.Box(x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            elif y0 == y1:
                box = db.Box(min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            else:
                fail(f"a diagonal stripe on {layer} in {def_file}")
            straps.setdefault(layer, db.Region()).insert(box)
    return straps


def macro_shapes(lef_file, macro, units):
    """Every pin and obstruction rectangle of the macro: [(kind, layer, box)]."""
    shapes = []
    inside = False
    kind = layer = None
    for line in Path(lef_file).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
            continue
        if not inside:
            continue
        if words[0] == "END" and words[1:] == [macro]:
            break
        if words[0] == "PIN":
            kind = f"PIN {words[1]}"
        elif words[0] == "OBS":
            kind = "OBS"
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if len(words) != 5 or kind is None:
                fail(f"unparsed line in {lef_file}: {line.strip()}")
            shapes.append((kind, layer, db.Box(*(round(float(value) * units) for value in words[1:]))))
        elif words[0] in ("POLYGON", "VIA", "PATH", "ITERATE"):
            fail(f"{words[0]} shapes are not read: {line.strip()}")
    if not shapes:
        fail(f"no macro {macro} with shapes in {lef_file}")
    return shapes


def main():
    parser = argparse.ArgumentParser(description="Check the PLL keep-out of the top's abstract against its DEF.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()

    lower, types = tech_layers(args.tech_lef)
    units, _ = header(args.def_file)
    keepout = keepout_of(args.def_file, units, lower, types)
    straps = straps_of(args.def_file)
    if UPPER not in straps:
        fail(f"{args.def_file} has no supply stripe on {UPPER}")
    shapes = macro_shapes(args.lef, args.macro, units)
    upper = [name for name, kind in types.items() if kind == "ROUTING" and name not in lower]
    strap_layers = [name for name in upper if name in straps or any(layer == name for _, layer, _ in shapes)]
    print(f"keep-out check: {args.lef}, keep-out {keepout.left / units:.3f} {keepout.bottom / units:.3f} "
          f"{keepout.right / units:.3f} {keepout.top / units:.3f} um from {args.def_file}")

    faults = 0
    counts = {}
    window = db.Region(keepout)
    for kind, layer, box in shapes:
        # interiors only: a shape that ends on the keep-out's edge is outside it
        if not box.overlaps(keepout):
            continue
        counts[layer] = counts.get(layer, 0) + 1
        if layer in lower:
            print(f"keep-out check: {kind} on {layer} lies in the keep-out: {box.left / units:.3f} "
                  f"{box.bottom / units:.3f} {box.right / units:.3f} {box.top / units:.3f}")
            faults += 1

    for layer in strap_layers:
        found = db.Region()
        for _, shape_layer, box in shapes:
            if shape_layer == layer:
                found.insert(box)
        found = (found & window).merged()
        expected = (straps.get(layer, db.Region()) & window).merged()
        extra = (found - expected).area() / units / units
        short = (expected - found).area() / units / units
        if extra or short:
            print(f"keep-out check: {layer} in the keep-out differs from its {expected.count()} strap shapes: "
                  f"{extra:.3f} um2 more, {short:.3f} um2 missing")
            faults += 1
        else:
            print(f"keep-out check: {layer} in the keep-out is exactly its {expected.count()} strap shapes")

    print("keep-out check: shapes in the keep-out: "
          + (", ".join(f"{layer} {count}" for layer, count in counts.items()) or "none"))
    if faults:
        fail(f"{faults} faults")
    print("keep-out check: pass")


if __name__ == "__main__":
    main()
