#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"abstract keep-out: {message}")


def read_shapes(path):
    units = keepout = None
    lower = []
    straps = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "units":
            units = int(words[1])
        elif words[0] == "lower":
            lower = words[1:]
        elif words[0] == "keepout":
            keepout = tuple(int(value) for value in words[1:5])
        elif words[0] == "strap":
            straps.setdefault(words[1], []).append(tuple(int(value) for value in words[3:7]))
        else:
            fail(f"{path}: unknown line: {line}")
    if units is None or keepout is None or not lower:
        fail(f"{path} lacks the units, the keep-out or the lower layers")
    return units, lower, keepout, straps


def overlaps(rect, other):
    return min(rect[2], other[2]) > max(rect[0], other[0]) and min(rect[3], other[3]) > max(rect[1], other[1])


def clip(rect, window):
    return (max(rect[0], window[0]), max(rect[1], window[1]), min(rect[2], window[2]), min(rect[3], window[3]))


def subtract(rect, hole):
    """A rectangle less a hole, as up to four rectangles: the full-height sides, then below and above."""
    if not overlaps(rect, hole):
        return [rect]
    x0, y0, x1, y1 = rect
    hx0, hy0, hx1, hy1 = clip(hole, rect)
    pieces = [(x0, y0, hx0, y1), (hx1, y0, x1, y1), (hx0, y0, hx1, hy0), (hx0, hy1, hx1, y1)]
    return [piece for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1]]


def main():
    parser = argparse.ArgumentParser(description="Open the PLL keep-out in the top's abstract.")
    parser.add_argument("--lef", required=True, help="the abstract as the layout tool wrote it")
    parser.add_argument("--shapes", required=True, help="keep-out and strap shapes from the top's database")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, lower, keepout, straps = read_shapes(args.shapes)
    digits = len(str(units)) - 1

    def to_dbu(value):
        return round(float(value) * units)

    def to_microns(value):
        return f"{value / units:.{digits}f}".rstrip("0").rstrip(".")

    # Pins are kept as written, so a pin in the keep-out below M8 stops the rewrite. Every obstruction is opened
    # over the keep-out, and the strap layers get back the straps that cross it.
    output = []
    section = None
    layer = None
    obstructions = {}
    for line in Path(args.lef).read_text().splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        if words[:1] == ["PIN"]:
            section = "pin"
        elif words[:1] == ["OBS"]:
            section = "obs"
            output.append(line)
            continue
        elif section == "pin" and words[:1] == ["RECT"]:
            rect = tuple(to_dbu(value) for value in words[1:5])
            if layer in lower and overlaps(rect, keepout):
                fail(f"a pin shape on {layer} lies in the keep-out: {line.strip()}")
        elif section == "obs" and words == ["END"]:
            missing = sorted(set(straps) - set(obstructions))
            if missing:
                fail(f"strap layers {', '.join(missing)} have no obstruction in {args.lef}")
            for name, rects in obstructions.items():
                pieces = [piece for rect in rects for piece in subtract(rect, keepout)]
                pieces += [clip(rect, keepout) for rect in straps.get(name, [])]
                output.append(f"    LAYER {name} ;")
                output += ["     RECT  " + " ".join(to_microns(value) for value in piece) + " ;" for piece in pieces]
            section = None
        elif section == "obs":
            if words[:1] == ["LAYER"]:
                obstructions.setdefault(layer, [])
            elif words[:1] == ["RECT"] and len(words) == 5 and layer in obstructions:
                obstructions[layer].append(tuple(to_dbu(value) for value in words[1:5]))
            else:
                fail(f"unparsed obstruction line: {line.strip()}")
            continue
        output.append(line)

    if not obstructions:
        fail(f"{args.lef} has no obstructions")
    Path(args.out).write_text("\n".join(output) + "\n")
    counts = ", ".join(f"{name} {len(shapes)}" for name, shapes in sorted(straps.items()))
    print(f"abstract keep-out: {len(obstructions)} layers opened, strap shapes kept in the keep-out: {counts}")


if __name__ == "__main__":
    main()
