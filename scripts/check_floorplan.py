#!/usr/bin/env python3
import argparse
import re
import sys

TILE_UTILIZATION = 0.54
TILE_CORE = (114.480, 103.680)
TILE_DIE = (115.560, 104.760)
UTILIZATION_SPREAD = 0.05
DIE_ASPECT = 1.6
ASPECT_SPREAD = 0.05
CHANNEL_MAX = 12.0
KEEPOUT = (45.0, 35.0)
KEEPOUT_FREE_BELOW = 8
PIN_BAND_START = 40.0
TILE_PIN_LAYERS = {"M4", "M6"}
STREAM_PIN_LAYERS = {"M4", "M6"}
TILE_TOP_LAYER = 6
TOP_SIGNAL_LAYER = 7
POWER_ONLY_LAYERS = {"M8", "M9"}
TILE_ORIENTS = {"N", "FN", "S", "FS"}
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)")


def read_lef(paths):
    """Size of every cell, and the names of the blocks."""
    sizes = {}
    blocks = set()
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
            elif words[:2] == ["CLASS", "BLOCK"] and name:
                blocks.add(name)
    return sizes, blocks


def statements(text, section):
    """The '- ... ;' statements of a DEF section, each as one string."""
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return None
    return [" ".join(item.split()) for item in re.findall(r"^\s*-\s(.*?);\s*$", match.group(1), re.S | re.M)]


def points(text, scale):
    """Points of a statement in microns; '*' repeats the previous coordinate."""
    found = []
    for x, y in POINT.findall(text):
        last = found[-1] if found else (0.0, 0.0)
        found.append((last[0] if x == "*" else float(x) / scale, last[1] if y == "*" else float(y) / scale))
    return found


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = points(re.search(r"DIEAREA (.*?);", text).group(1), scale)
    design = {"die": (die[0][0], die[0][1], die[1][0], die[1][1]), "scale": scale}
    design["rows"] = []
    for line in re.findall(r"^ROW (.*?);", text, re.M):
        words = line.split()
        design["rows"].append((float(words[2]) / scale, float(words[3]) / scale, int(words[6]), float(words[10]) / scale))
    design["components"] = []
    for item in statements(text, "COMPONENTS") or []:
        words = item.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", item)
        design["components"].append({
            "name": words[0], "master": words[1],
            "location": (float(placed.group(2)) / scale, float(placed.group(3)) / scale) if placed else None,
            "orient": placed.group(4) if placed else None})
    design["pins"] = []
    for item in statements(text, "PINS") or []:
        layers = re.findall(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", item)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \)", item)
        use = re.search(r"\+ USE (\S+)", item)
        if not layers or not placed:
            continue
        x, y = float(placed.group(1)) / scale, float(placed.group(2)) / scale
        layer, x0, y0, x1, y1 = layers[0]
        design["pins"].append({
            "name": item.split()[0], "use": use.group(1) if use else "SIGNAL", "layer": layer,
            "box": (x + float(x0) / scale, y + float(y0) / scale, x + float(x1) / scale, y + float(y1) / scale)})
    design["blockages"] = []
    for item in statements(text, "BLOCKAGES") or []:
        kind = re.match(r"(LAYER (\S+)|PLACEMENT)", item)
        corners = points(item, scale)
        design["blockages"].append((kind.group(2) or "PLACEMENT", corners[0] + corners[1]))
    design["wires"] = []
    for section, kind in (("SPECIALNETS", "supply"), ("NETS", "signal")):
        for item in statements(text, section) or []:
            for piece in re.split(r"\+ ROUTED |\bNEW ", item)[1:]:
                words = piece.split()
                wire = points(piece, scale)
                if len(wire) >= 2:
                    design["wires"].append((kind, words[0], wire))
    return design


def read_settings(path):
    settings = {}
    for name, value in re.findall(r"^\s*set (\w+) (.+?)\s*$", open(path).read(), re.M):
        settings[name] = value.strip("{}\"")
    return settings


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(box, outer, slack=0.0):
    return box[0] >= outer[0] - slack and box[1] >= outer[1] - slack and box[2] <= outer[2] + slack and box[3] <= outer[3] + slack


def level(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else 0


def component_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def check(args):
    faults = []
    sizes, blocks = read_lef(args.lef)
    top = read_def(args.top)
    tile = read_def(args.tile)
    top_settings = read_settings(args.top_settings)
    tile_settings = read_settings(args.tile_settings)

    # settings
    core = (float(tile_settings.get("core_width", "nan")), float(tile_settings.get("core_height", "nan")))
    frozen_core = tuple(args.tile_core)
    if core != frozen_core:
        faults.append(f"tile settings: core {core[0]} x {core[1]} um, {frozen_core[0]} x {frozen_core[1]} frozen")
    if float(top_settings.get("channel_width", "inf")) > CHANNEL_MAX:
        faults.append(f"top settings: channel_width {top_settings.get('channel_width')} over {CHANNEL_MAX} um")
    if tuple(map(float, top_settings.get("keepout_size", "0 0").split())) != KEEPOUT:
        faults.append(f"top settings: keepout_size {top_settings.get('keepout_size')}, {KEEPOUT} planned")
    if top_settings.get("top_signal_layer") != f"M{TOP_SIGNAL_LAYER}":
        faults.append(f"top settings: top_signal_layer {top_settings.get('top_signal_layer')}")
    if set(top_settings.get("stream_layers", "").split()) != STREAM_PIN_LAYERS:
        faults.append(f"top settings: stream_layers {top_settings.get('stream_layers')}")

    # tile utilization: cells, taps and macros over the rows
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in tile["components"])
    row_box = (min(r[0] for r in tile["rows"]), min(r[1] for r in tile["rows"]),
               max(r[0] + r[2] * r[3] for r in tile["rows"]), max(r[1] for r in tile["rows"]))
    row_height = sizes.get("TAPCELL_ASAP7_75t_R", (0, 0.27))[1]
    core_area = (row_box[2] - row_box[0]) * (row_box[3] + row_height - row_box[1])
    utilization = cell_area / core_area
    print(f"tile utilization {utilization:.3f} ({cell_area:.0f} of {core_area:.0f} um2)")
    if abs(utilization - TILE_UTILIZATION) > UTILIZATION_SPREAD:
        faults.append(f"tile: utilization {utilization:.3f}, {TILE_UTILIZATION} +- {UTILIZATION_SPREAD} planned")

    # tile pins: one side edge, in the band, on M4 and M6
    tile_die = tile["die"]
    tile_size = (round(tile_die[2] - tile_die[0], 3), round(tile_die[3] - tile_die[1], 3))
    if tile_size != tuple(args.tile_outline):
        faults.append(f"tile outline: {tile_size[0]} x {tile_size[1]} um, {args.tile_outline[0]} x {args.tile_outline[1]} frozen")
    signal_pins = [p for p in tile["pins"] if p["use"] not in ("POWER", "GROUND")]
    edges = {"east" if abs(p["box"][2] - tile_die[2]) < 1e-3 else "west" if abs(p["box"][0] - tile_die[0]) < 1e-3
             else "other" for p in signal_pins}
    if len(edges) != 1 or edges == {"other"}:
        faults.append(f"tile pins: on the edges {sorted(edges)}, one side edge planned")
    pin_edge = min(edges)
    order = []
    for name in open(args.tile_pin_order).read().split():
        bits = sorted((int(match.group(1)), pin["name"]) for pin in signal_pins
                      for match in [re.fullmatch(re.escape(name) + r"\[(\d+)\]", pin["name"])] if match)
        order += [name] if any(pin["name"] == name for pin in signal_pins) else [bit[1] for bit in bits]
    by_height = [pin["name"] for pin in sorted(signal_pins, key=lambda pin: pin["box"][1])]
    if by_height != order:
        wrong = next(index for index, (seen, planned) in enumerate(zip(by_height + [""] * len(order), order)) if seen != planned)
        faults.append(f"tile pins: not in the order of {args.tile_pin_order}, from {order[wrong]} on")
    for pin in signal_pins:
        if pin["box"][1] < tile_die[1] + PIN_BAND_START:
            faults.append(f"tile pin {pin['name']}: {pin['box'][1] - tile_die[1]:.3f} um above the lower edge, under the band")
        if pin["layer"] not in TILE_PIN_LAYERS:
            faults.append(f"tile pin {pin['name']}: on {pin['layer']}")
    for component in tile["components"]:
        if component["master"] in blocks and component["orient"] not in TILE_ORIENTS:
            faults.append(f"tile macro {component['name']}: turned {component['orient']}")
    for kind, layer, wire in tile["wires"]:
        if level(layer) > TILE_TOP_LAYER:
            faults.append(f"tile {kind} wire on {layer}")
            break

    # top die
    die = top["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"die {width:.3f} x {height:.3f} um, aspect {height / width:.3f}")
    if abs(height / width - DIE_ASPECT) > ASPECT_SPREAD:
        faults.append(f"die: aspect {height / width:.3f}, {DIE_ASPECT} planned")

    # tiles: two columns of four, the east column mirrored so that the pin edges face the spine
    tiles = [c for c in top["components"] if c["master"] == "c3d_tile"]
    if len(tiles) != 8:
        faults.append(f"top: {len(tiles)} tiles placed, 8 planned")
    middle = (die[0] + die[2]) / 2
    columns = {"west": [], "east": []}
    for component in tiles:
        box = component_box(component, sizes)
        side = "west" if box[2] <= middle else "east"
        columns[side].append(box)
        facing = "west" if box[2] <= middle else "east"
        turned = {"N": pin_edge, "FN": "west" if pin_edge == "east" else "east"}.get(component["orient"])
        if turned is None or turned == facing:
            faults.append(f"tile {component['name']}: turned {component['orient']}, its pins face away from the spine")
        if side == "east" and component["orient"] != "FN":
            faults.append(f"tile {component['name']}: east column not mirrored ({component['orient']})")
    for side, boxes in columns.items():
        boxes.sort(key=lambda box: box[1])
        gaps = [upper[1] - lower[3] for lower, upper in zip(boxes, boxes[1:])]
        print(f"{side} channels: " + ", ".join(f"{gap:.3f}" for gap in gaps) + " um")
        if len(gaps) != 3 or any(gap > CHANNEL_MAX + 1e-6 or gap <= 0 for gap in gaps):
            faults.append(f"{side} column: channels {[round(gap, 3) for gap in gaps]}, three of at most {CHANNEL_MAX} um planned")
    if not columns["west"] or not columns["east"]:
        return faults + ["top: a tile column is empty"]
    spine = (max(b[2] for b in columns["west"]), die[1], min(b[0] for b in columns["east"]), die[3])
    print(f"spine {spine[2] - spine[0]:.3f} um")

    # keep-out: blockages present, and no cell or metal below M8 in it
    keepout = (middle - KEEPOUT[0] / 2, die[1], middle + KEEPOUT[0] / 2, die[1] + KEEPOUT[1])
    if not inside(keepout, spine):
        faults.append("keep-out: outside the spine")
    covered = {layer for layer, box in top["blockages"] if inside(keepout, box, 1e-3)}
    for needed in ["PLACEMENT"] + [f"M{n}" for n in range(1, KEEPOUT_FREE_BELOW)]:
        if needed not in covered:
            faults.append(f"keep-out: no {needed.lower() if needed == 'PLACEMENT' else needed} blockage over it")
    for component in top["components"]:
        if component["location"] and overlaps(component_box(component, sizes), keepout):
            faults.append(f"keep-out: holds {component['name']}")
    for kind, layer, wire in top["wires"]:
        if level(layer) < KEEPOUT_FREE_BELOW:
            for (x0, y0), (x1, y1) in zip(wire, wire[1:]):
                if overlaps((min(x0, x1), min(y0, y1), max(x0, x1) + 1e-3, max(y0, y1) + 1e-3), keepout):
                    faults.append(f"keep-out: {kind} wire on {layer} at {x0:.3f}, {y0:.3f}")
                    break

    # routing layers: signals up to M7, and only on M7 over a tile, but for the last micron to its pins; M8 and M9
    # for power only
    tile_boxes = [(box[0] + 1, box[1] + 1, box[2] - 1, box[3] - 1) for box in columns["west"] + columns["east"]]
    for kind, layer, wire in top["wires"]:
        if kind == "signal" and (level(layer) > TOP_SIGNAL_LAYER or layer in POWER_ONLY_LAYERS):
            faults.append(f"top signal wire on {layer}")
        if kind == "signal" and level(layer) < TOP_SIGNAL_LAYER:
            for (x0, y0), (x1, y1) in zip(wire, wire[1:]):
                if any(overlaps((min(x0, x1), min(y0, y1), max(x0, x1) + 1e-3, max(y0, y1) + 1e-3), box) for box in tile_boxes):
                    faults.append(f"top signal wire on {layer} over a tile at {x0:.3f}, {y0:.3f}")
                    break

    # top pins
    channel_low = sorted(columns["west"], key=lambda box: box[1])[1][3]
    channel_high = sorted(columns["west"], key=lambda box: box[1])[2][1]
    for pin in top["pins"]:
        name, box, layer = pin["name"], pin["box"], pin["layer"]
        if pin["use"] in ("POWER", "GROUND"):
            if layer != "M9":
                faults.append(f"supply pin {name} on {layer}")
            continue
        if overlaps(box, keepout):
            faults.append(f"pin {name}: in the keep-out")
        if name.startswith(("in_", "out_")):
            edge = die[0] if name.startswith("in_") else die[2]
            if abs((box[0] if name.startswith("in_") else box[2]) - edge) > 1e-3 or layer not in STREAM_PIN_LAYERS \
                    or box[1] < channel_low or box[3] > channel_high:
                faults.append(f"pin {name}: {layer} at {box[0]:.3f}, {box[1]:.3f}, off the middle channel of its edge")
        elif name == "clk" or re.fullmatch(r"scan_in\[[0-3]\]", name):
            if abs(box[1] - die[1]) > 1e-3 or not (spine[0] - 1e-3 <= box[0] and box[2] <= keepout[0] + 1e-3):
                faults.append(f"pin {name}: at {box[0]:.3f}, {box[1]:.3f}, off the south edge west of the keep-out")
        elif abs(box[3] - die[3]) > 1e-3 or box[0] < spine[0] or box[2] > spine[2]:
            faults.append(f"pin {name}: at {box[0]:.3f}, {box[1]:.3f}, off the north edge of the spine")
    return faults


def main():
    parser = argparse.ArgumentParser(description="checks the placed top and tile, and the flow's settings, against the floorplan targets")
    parser.add_argument("--top", required=True, help="placed DEF of the top")
    parser.add_argument("--tile", required=True, help="placed DEF of the tile")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, memory and tile LEFs")
    parser.add_argument("--top-settings", required=True)
    parser.add_argument("--tile-settings", required=True)
    parser.add_argument("--tile-pin-order", required=True, help="the tile's port order, from the band's start up")
    parser.add_argument("--tile-core", type=float, nargs=2, default=TILE_CORE, help="the tile's frozen core, um")
    parser.add_argument("--tile-outline", type=float, nargs=2, default=TILE_DIE, help="the tile's frozen outline, um")
    faults = check(parser.parse_args())
    for fault in faults:
        print(f"FAIL {fault}")
    print("floorplan check: " + (f"{len(faults)} faults" if faults else "pass"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
