#!/usr/bin/env python3
import argparse
import csv
import re
import sys

import numpy as np

FILL_PREFIXES = ("FILLER", "DECAP")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_def(path):
    rows = []
    components = []
    units = 1000
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "ROW":
                rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif words[0] == "COMPONENTS" and section is None:
                section = "COMPONENTS"
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                section = None
            elif section == "COMPONENTS":
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    fields = statement.split()
                    place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                    if place is None:
                        sys.exit(f"spares: {fields[1]} is not placed in {path}")
                    components.append((fields[1], fields[2], int(place.group(2)), int(place.group(3)), place.group(1)))
                    statement = ""
    if not rows or not components:
        sys.exit(f"spares: {path} has no rows or no components")
    return units, rows, components


def read_mix(path):
    mix = []
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if words:
                if len(words) != 3:
                    sys.exit(f"spares: cannot read '{line.strip()}' in {path}")
                mix.append((words[0], words[1], int(words[2])))
    return mix


def is_fill(master):
    return master.startswith(FILL_PREFIXES)


class Sites:
    """Every placement site of the core with its row, and whether a cell that is not fill covers it."""

    def __init__(self, units, rows, components, sizes, site_width):
        self.units = units
        x = []
        y = []
        for row_x, row_y, count, step in rows:
            x.append(row_x + step * np.arange(count))
            y.append(np.full(count, row_y))
        self.x = np.concatenate(x)
        self.y = np.concatenate(y)
        self.site_width = site_width
        self.used = np.zeros(len(self.x), dtype=bool)
        order = np.lexsort((self.x, self.y))
        self.x = self.x[order]
        self.y = self.y[order]
        self.row_start = {}
        for row_y in np.unique(self.y):
            indices = np.nonzero(self.y == row_y)[0]
            self.row_start[int(row_y)] = (indices[0], indices[-1] + 1)
        for name, master, left, bottom, status in components:
            if is_fill(master):
                continue
            width, height = sizes[master]
            self.cover(left, bottom, round(width * units), round(height * units))

    def cover(self, left, bottom, width, height):
        for row_y, (first, last) in self.row_start.items():
            if bottom <= row_y < bottom + height:
                xs = self.x[first:last]
                inside = (xs >= left) & (xs < left + width)
                self.used[first:last][inside] = True

    def free(self):
        return np.nonzero(~self.used)[0]


def nearest_distance(points_x, points_y, targets_x, targets_y):
    nearest = np.full(len(points_x), np.inf)
    for start in range(0, len(targets_x), 64):
        tx = targets_x[start:start + 64, None]
        ty = targets_y[start:start + 64, None]
        distance = np.hypot(points_x[None, :] - tx, points_y[None, :] - ty)
        nearest = np.minimum(nearest, distance.min(axis=0))
    return nearest


def inside_box(x, y, box):
    return box is not None and box[0] <= x <= box[2] and box[1] <= y <= box[3]


def plan(args):
    sizes = read_lef_sizes(args.lef)
    units, rows, components = read_def(args.def_file)
    sites = Sites(units, rows, components, sizes, rows[0][3])
    mix = read_mix(args.mix)
    island_width = sum(round(sizes[master][0] * units) * count for _, master, count in mix)
    window = args.window * units
    free = sites.free()
    fx = sites.x[free]
    fy = sites.y[free]
    keepout = [value * units for value in args.keepout] if args.keepout else None

    # a site can hold an island if the free sites around it give twice the island's width
    def room(index):
        near = (np.abs(fx - fx[index]) <= window) & (np.abs(fy - fy[index]) <= window)
        return near.sum() * sites.site_width >= 2 * island_width

    def snap(x, y):
        for index in np.argsort(np.hypot(fx - x, fy - y)):
            if not inside_box(fx[index], fy[index], keepout) and room(index):
                return int(fx[index]), int(fy[index])
        sys.exit(f"spares: no room for an island near ({x / units:.1f}, {y / units:.1f}) um")

    islands = []
    if args.points:
        for point in args.points:
            x, y = (float(value) * units for value in point.split(","))
            islands.append(snap(x, y))
    else:
        pitch = args.pitch * units
        left, bottom = sites.x.min(), sites.y.min()
        right, top = sites.x.max(), sites.y.max()
        for y in np.arange(bottom + pitch / 2, top + pitch / 2, pitch):
            for x in np.arange(left + pitch / 2, right + pitch / 2, pitch):
                near = (np.abs(fx - x) <= pitch / 2) & (np.abs(fy - y) <= pitch / 2)
                if near.any():
                    islands.append(snap(x, y))
        islands = sorted(set(islands), key=lambda point: (point[1], point[0]))

        # holes that the grid leaves, such as narrow rows between macros, get islands of their own
        reach = (args.reach - args.spread) * units
        while True:
            distance = nearest_distance(fx, fy, np.array([p[0] for p in islands]), np.array([p[1] for p in islands]))
            worst = int(np.argmax(distance))
            if distance[worst] <= reach:
                break
            islands.append(snap(fx[worst], fy[worst]))

    with open(args.out, "w") as handle:
        handle.write("set spare_islands {\n")
        for number, (x, y) in enumerate(islands):
            handle.write(f"  {{i{number:02d} {x} {y}}}\n")
        handle.write("}\n")
    cells = sum(count for _, _, count in mix)
    print(f"spares: {len(islands)} islands of {cells} cells, {len(islands) * cells} in all, "
          f"{len(free)} free sites in {args.def_file}")


def spares_of(components, prefix):
    return [component for component in components if component[0].startswith(prefix)]


def check(args):
    sizes = read_lef_sizes(args.lef)
    units, rows, components = read_def(args.def_file)
    mix = read_mix(args.mix)
    spares = spares_of(components, "spare_")
    failures = []
    if not spares:
        sys.exit(f"spares: {args.def_file} holds no spare cell")
    for name, master, left, bottom, status in spares:
        if status != "FIXED":
            failures.append(f"{name} is {status}, not FIXED")
    keepout = [value * units for value in args.keepout] if args.keepout else None
    if keepout:
        for name, master, left, bottom, status in spares:
            width, height = sizes[master]
            if left < keepout[2] and left + width * units > keepout[0] and bottom < keepout[3] \
                    and bottom + height * units > keepout[1]:
                failures.append(f"{name} lies in the keep-out")

    centres = {}
    for name, master, left, bottom, status in spares:
        width, height = sizes[master]
        centres.setdefault(master, []).append((left + width * units / 2, bottom + height * units / 2))
    counts = {master: len(points) for master, points in centres.items()}
    for kind, master, count in mix:
        if counts.get(master, 0) == 0:
            failures.append(f"no spare of kind {kind} ({master})")

    print(f"spares in {args.def_file}: {len(spares)} cells")
    for kind, master, count in mix:
        print(f"  {kind:8s} {master:24s} {counts.get(master, 0):5d}")
    cells = sum(1 for component in components if not is_fill(component[1]) and not component[1].startswith("TAPCELL"))
    print(f"  {len(spares) / (cells - len(spares)):.2%} of the {cells - len(spares)} other placed cells, taps left out")

    if args.from_cells:
        # centres of the level's own cells, which a fix would reach from
        logic = [component for component in components if not is_fill(component[1])
                 and not component[0].startswith("spare_") and not component[1].startswith("TAPCELL")
                 and sizes[component[1]][1] < 1.0]
        fx = np.array([left + sizes[master][0] * units / 2 for _, master, left, _, _ in logic])
        fy = np.array([bottom + sizes[master][1] * units / 2 for _, master, _, bottom, _ in logic])
        place = "cell"
    else:
        sites = Sites(units, rows, components, sizes, rows[0][3])
        free = sites.free()
        fx = sites.x[free].astype(float)
        fy = sites.y[free].astype(float)
        place = "free site"
    worst_all = 0.0
    for kind, master, count in mix:
        points = centres.get(master)
        if not points:
            continue
        distance = nearest_distance(fx, fy, np.array([p[0] for p in points]), np.array([p[1] for p in points]))
        worst = int(np.argmax(distance))
        worst_all = max(worst_all, distance[worst] / units)
        line = f"  {kind:8s} farthest {place} {distance[worst] / units:6.1f} um away, at " \
               f"({fx[worst] / units:.2f}, {fy[worst] / units:.2f}), 95% within " \
               f"{np.percentile(distance, 95) / units:.1f} um"
        print(line)
        if args.reach is not None and distance[worst] > args.reach * units:
            failures.append(f"a {place} at ({fx[worst] / units:.2f}, {fy[worst] / units:.2f}) um lies "
                            f"{distance[worst] / units:.1f} um from the nearest {kind}, beyond {args.reach} um")
    print(f"  {len(fx)} {place}s, every kind within {worst_all:.1f} um of each")
    for failure in failures:
        print(f"SPARE FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("spares: pass")


def listing(args):
    rows = []
    for level, path in args.level:
        units, _, components = read_def(path)
        nets = read_ties(path)
        for name, master, left, bottom, status in spares_of(components, "spare_"):
            rows.append([level, name, master, f"{left / units:.3f}", f"{bottom / units:.3f}", nets.get(name, "no input")])
        if not any(row[0] == level for row in rows):
            sys.exit(f"spares: {path} holds no spare cell")
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["level", "name", "cell", "x_um", "y_um", "tie"])
        writer.writerows(rows)
    print(f"spares: {len(rows)} cells listed in {args.out}")


def read_ties(path):
    """The tie net of each spare: the net that its inputs share."""
    ties = {}
    section = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["NETS"]:
                section = True
                continue
            if words[:2] == ["END", "NETS"]:
                break
            if not section:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            name = statement.split()[1]
            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0]):
                if instance.startswith("spare_"):
                    ties.setdefault(instance, set()).add(name)
            statement = ""
    return {instance: " ".join(sorted(names)) for instance, names in ties.items()}


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("plan", help="island places in the free sites of a routed layout")
    command.add_argument("def_file")
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--mix", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--pitch", type=float, default=16.0)
    command.add_argument("--reach", type=float, default=20.0)
    command.add_argument("--spread", type=float, default=3.0, help="how far an island's cells lie from its place")
    command.add_argument("--window", type=float, default=2.0)
    command.add_argument("--points", nargs="+", help="island places in um, x,y")
    command.add_argument("--keepout", type=float, nargs=4, help="x0 y0 x1 y1 in um")
    command.set_defaults(run=plan)

    command = commands.add_parser("check", help="kinds, placement and reach of the spares in a layout")
    command.add_argument("def_file")
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--mix", required=True)
    command.add_argument("--reach", type=float)
    command.add_argument("--keepout", type=float, nargs=4)
    command.add_argument("--from-cells", action="store_true", help="measure from the cells, not the free sites")
    command.set_defaults(run=check)

    command = commands.add_parser("list", help="every spare of the given levels")
    command.add_argument("--level", nargs=2, action="append", metavar=("LEVEL", "DEF"), required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=listing)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
