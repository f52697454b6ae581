#!/usr/bin/env python3
"""Map a metal-only fix onto the spare cells of a routed layout.

The fix comes as two synthesized netlists, the released one and one of the changed RTL made from the spare kinds
alone. New registers, and registers and output ports whose function differs, take the cones of the changed netlist
back to registers, macros and ports that the layout holds. Each cell of those cones, and each new register, takes the
nearest free spare of its cell, cells that drive a register or a port first, measured from the mean of the pins
that it connects to: the outputs of the leaves that it reads, the inputs and port buffers that it drives, and the
pins of the spares already chosen for its neighbours. The result is a list of connections for the layout and the
released netlist with the same cones copied in, which must compare equal to the changed one.
"""

import argparse
import fnmatch
import gzip
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_changes import read_def as read_routes  # noqa: E402
from eco_cones import Netlist, data_pins, read_lefs  # noqa: E402

SPARE = re.compile(r"spare_(i\d+)_(\w+)_(\d+)")


def read_mix(path):
    mix = []
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if words:
                if len(words) != 3:
                    sys.exit(f"spare_fix: cannot read '{line.strip()}' in {path}")
                mix.append((words[0], words[1], int(words[2])))
    return mix


def stand_ins(pairs):
    """Cells of the synthesis that a spare of another cell takes, such as a plain flop taken by a scan flop whose
    scan inputs stay tied low."""
    found = {}
    for pair in pairs or []:
        cell, spare = pair.split("=")
        found[cell] = spare
    return found


def read_pin_places(paths):
    """Size of every cell and the centre of each pin's shapes, in um."""
    views = {}
    for path in paths:
        cell = pin = None
        box = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = {"size": None, "pins": {}}
                    views[words[1]] = cell
                elif cell is None:
                    continue
                elif words[0] == "SIZE":
                    cell["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    box = None
                elif words[0] == "RECT" and pin:
                    x0, y0, x1, y1 = (float(word) for word in words[1:5])
                    box = (x0, y0, x1, y1) if box is None else \
                        (min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    if box:
                        cell["pins"][pin] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                    pin = None
    return views


class Layout:
    """Cells, places and connections of a routed DEF."""

    def __init__(self, path, views, cells):
        self.views = views
        self.cells = cells
        self.components = {}
        self.nets = {}
        self.port_nets = {}
        self.net_of = {}
        section = None
        statement = ""
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    self.units = int(words[3])
                    continue
                if words[0] in ("COMPONENTS", "NETS") and section is None:
                    section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if section is None:
                    continue
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                text = statement.replace("\\", "")
                statement = ""
                if section == "COMPONENTS":
                    fields = text.split()
                    place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                    if place is None:
                        sys.exit(f"spare_fix: {fields[1]} is not placed in {path}")
                    self.components[fields[1]] = (fields[2], int(place.group(2)) / self.units,
                                                  int(place.group(3)) / self.units, place.group(4))
                else:
                    name = text.split()[1]
                    pins = re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0])
                    self.nets[name] = []
                    for instance, pin in pins:
                        if instance == "PIN":
                            self.port_nets[pin] = name
                        else:
                            self.nets[name].append((instance, pin))
                            self.net_of[(instance, pin)] = name

    def master(self, instance):
        if instance not in self.components:
            sys.exit(f"spare_fix: {instance} is not in the layout")
        return self.components[instance][0]

    def direction(self, instance, pin):
        return self.cells[self.master(instance)]["pins"][pin]["direction"]

    def place(self, instance, pin=None):
        """Place of a pin, or of the cell's centre, in um."""
        master, x, y, orient = self.components[instance]
        width, height = self.views[master]["size"]
        px, py = self.views[master]["pins"][pin] if pin else (width / 2, height / 2)
        if orient in ("S", "FN"):
            px = width - px
        if orient in ("S", "FS"):
            py = height - py
        if orient not in ("N", "S", "FN", "FS"):
            sys.exit(f"spare_fix: {instance} has orientation {orient}")
        return x + px, y + py

    def driver(self, net):
        for instance, pin in self.nets.get(net, []):
            if self.direction(instance, pin) == "OUTPUT":
                return instance, pin
        return None

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.nets.get(net, [])
                if self.direction(instance, pin) != "OUTPUT"]


def is_buffer(master):
    return master == "BUF" or master.startswith("BUF")


def mean(points):
    return sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)


class Fix:
    """The cones of a fix in the changed netlist: new registers, changed register inputs and output ports, the gates
    behind them and their leaves."""

    def __init__(self, released, revised, mix, stand_in, changed):
        self.released = released
        self.revised = revised
        masters = {master: kind for kind, master, _ in mix}
        self.tie_low = next(master for kind, master, _ in mix if kind == "tie")
        self.kinds = dict(masters)
        for cell, spare in stand_in.items():
            self.kinds[cell] = masters[spare]
        self.spare_master = {master: master for master in masters}
        self.spare_master.update(stand_in)

        registers = [name for name, (master, _) in revised.instances.items() if revised.boundary(master)]
        self.new_registers = sorted(name for name in registers if name not in released.instances)
        self.endpoints = []
        for kind, name in changed:
            if kind == "register":
                if name not in released.instances:
                    continue
                master = revised.instances[name][0]
                self.endpoints += [(name, pin) for pin in data_pins(revised.cells, master)
                                   if pin in released.cells[released.instances[name][0]]["pins"]]
            elif name in revised.outputs:
                self.endpoints.append(("port", name))
            elif "." in name and name.rsplit(".", 1)[0] in released.instances:
                self.endpoints.append(tuple(name.rsplit(".", 1)))
            else:
                sys.exit(f"spare_fix: difference {name} names no register, macro pin or output port")

        # cones, with the buffers of the synthesis taken as wires: they serve the fanout of the whole netlist, and
        # a spare buffer is kept for a long wire of a fix
        self.gates = {}
        self.leaves = {}
        for target in self.targets():
            self.cone(self.target_net(target))
        for gate in self.gates.values():
            master = revised.instances[gate][0]
            if master not in self.kinds:
                sys.exit(f"spare_fix: {gate} of the cones is a {master}, which is of no spare kind")
        for leaf in self.leaves.values():
            if leaf[0] == "pin" and leaf[1] not in released.instances and leaf[1] not in self.new_registers:
                sys.exit(f"spare_fix: leaf {leaf[1]} of a cone is not in {released.path}")

    def targets(self):
        found = list(self.endpoints)
        for name in self.new_registers:
            master = self.revised.instances[name][0]
            if master not in self.kinds:
                sys.exit(f"spare_fix: new register {name} is a {master}, which is of no spare kind")
            found += [(name, pin) for pin in data_pins(self.revised.cells, master)]
        return found

    def target_net(self, target):
        name, pin = target
        if name == "port":
            return self.resolve(pin)
        net = self.revised.instances[name][1].get(pin)
        if net is None:
            sys.exit(f"spare_fix: {name}/{pin} is unconnected in {self.revised.path}")
        return self.resolve(net)

    def resolve(self, net):
        while net in self.revised.driver:
            name, _ = self.revised.driver[net]
            master, pins = self.revised.instances[name]
            if not is_buffer(master):
                break
            net = pins["A"]
        return net

    def cone(self, net):
        if net in self.gates or net in self.leaves:
            return
        if net in self.revised.driver:
            name, pin = self.revised.driver[net]
            master, pins = self.revised.instances[name]
            if self.revised.boundary(master):
                self.leaves[net] = ("pin", name, pin)
            elif master == self.tie_low:
                self.leaves[net] = ("const", "0")
            else:
                self.gates[net] = name
                for input_pin, input_net in pins.items():
                    if self.revised.direction(master, input_pin) == "INPUT":
                        self.cone(self.resolve(input_net))
        elif net.startswith("const:"):
            self.leaves[net] = ("const", net[-1])
        elif net in self.revised.inputs:
            self.leaves[net] = ("port", net)
        else:
            sys.exit(f"spare_fix: net {net} of a cone has no driver")

    def cells(self):
        return sorted(set(self.gates.values())) + self.new_registers

    def inputs(self, name):
        master, pins = self.revised.instances[name]
        return {pin: self.resolve(net) for pin, net in pins.items()
                if self.revised.direction(master, pin) == "INPUT"}

    def output(self, name):
        master, pins = self.revised.instances[name]
        outputs = [(pin, net) for pin, net in pins.items() if self.revised.direction(master, pin) == "OUTPUT"]
        if len(outputs) != 1:
            sys.exit(f"spare_fix: {name} has {len(outputs)} connected outputs, not one")
        return outputs[0]

    def readers(self, net):
        """Fix cells that read a net, through buffers."""
        found = []
        for name in self.cells():
            found += [(name, pin) for pin, input_net in self.inputs(name).items() if input_net == net]
        return found

    def order(self):
        """Cells that drive a changed register input or port first, then back through their cones, each new register
        where a cone reaches it."""
        driver = dict(self.gates)
        for name in self.new_registers:
            driver[self.resolve(self.output(name)[1])] = name
        queue = [driver[self.target_net(target)] for target in self.endpoints if self.target_net(target) in driver]
        queue += self.new_registers
        seen = []
        while queue:
            name = queue.pop(0)
            if name in seen:
                continue
            seen.append(name)
            master = self.revised.instances[name][0]
            for pin, net in sorted(self.inputs(name).items()):
                if self.revised.cells[master]["pins"][pin]["use"] != "CLOCK" and net in driver:
                    queue.append(driver[net])
        return seen

    def patch(self, names, net_names, path):
        """Writes the released netlist with the new registers and the cones copied in and the changed inputs and ports
        moved onto them; the cells they leave stay, unloaded."""
        released = self.released
        mapped = {}
        for net, leaf in self.leaves.items():
            if leaf[0] == "port":
                mapped[net] = leaf[1]
            elif leaf[0] == "const":
                mapped[net] = f"const:{leaf[1]}"
            elif leaf[1] in self.new_registers:
                continue
            else:
                pins = released.instances[leaf[1]][1]
                pins.setdefault(leaf[2], net_names.setdefault(net, f"{leaf[1]}_{leaf[2]}_fix"))
                mapped[net] = pins[leaf[2]]
        # a moved port keeps its name on the cone's output, and the released logic keeps its net under another name
        for name, pin in self.endpoints:
            if name == "port":
                net = self.target_net((name, pin))
                if net not in net_names:
                    sys.exit(f"spare_fix: output port {pin} takes a leaf of its cone straight")
                net_names[net] = pin
                for _, instance_pins in released.instances.values():
                    for instance_pin, instance_net in instance_pins.items():
                        if instance_net == pin:
                            instance_pins[instance_pin] = f"{pin}_released"
        for name in self.cells():
            master, pins = self.revised.instances[name]
            new_pins = {}
            for pin, net in pins.items():
                if self.revised.direction(master, pin) == "INPUT":
                    net = self.resolve(net)
                new_pins[pin] = mapped.get(net, net_names.get(net, net))
            released.instances[names[name]] = (master, new_pins)
        for name, pin in self.endpoints:
            if name != "port":
                net = self.target_net((name, pin))
                released.instances[name][1][pin] = mapped.get(net, net_names.get(net))
        released.index()
        released.write(path)


def free_spares(layout):
    """Spares whose inputs are all on their island's tie net and whose outputs are open."""
    found = {}
    for name, (master, x, y, orient) in layout.components.items():
        match = SPARE.fullmatch(name)
        if not match:
            continue
        tie = f"spare_{match.group(1)}_tie_net"
        free = True
        for pin, view in layout.cells[master]["pins"].items():
            if view["use"] in ("POWER", "GROUND"):
                continue
            net = layout.net_of.get((name, pin))
            if view["direction"] == "OUTPUT" and net is not None:
                free = False
            if view["direction"] == "INPUT" and net != tie:
                free = False
        if free:
            found[name] = master
    return found


def clock_leaves(layout, port):
    """Nets of the clock tree from a port, through buffers, that reach a clock pin of a register."""
    pending = [layout.port_nets[port]]
    leaves = []
    while pending:
        net = pending.pop()
        for instance, pin in layout.loads(net):
            master = layout.master(instance)
            if is_buffer(master):
                pending.append(layout.net_of.get((instance, "Y")))
            elif layout.cells[master]["pins"][pin]["use"] == "CLOCK" and net not in leaves \
                    and {"Q", "QN"} & set(layout.cells[master]["pins"]):
                leaves.append(net)
    return leaves


def dont_use(args):
    mix = read_mix(args.mix)
    keep = {master for _, master, _ in mix} | set(stand_ins(args.stand_in))
    names = set()
    for path in args.libs:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    names.add(match.group(1))
    barred = sorted(name for name in names
                    if name not in keep and not any(fnmatch.fnmatch(name, pattern) for pattern in args.keep))
    if not barred or len(barred) == len(names):
        sys.exit("spare_fix: the libraries give no list of cells to bar")
    print(" ".join(barred))


def read_differences(path):
    changed = []
    for line in open(path):
        if line.strip():
            kind, name = line.split(maxsplit=1)
            changed.append((kind, name.strip()))
    return changed


def new_registers(args):
    """The released netlist with the new registers of the changed one and their cones, so that the two can be
    compared register by register."""
    cells = read_lefs(os.environ["CELL_LEFS"].split())
    released = Netlist(args.released, cells)
    revised = Netlist(args.revised, cells)
    fix = Fix(released, revised, read_mix(args.mix), stand_ins(args.stand_in), [])
    names = {name: name if name in fix.new_registers else f"new_register_cell_{number}"
             for number, name in enumerate(fix.cells(), 1)}
    net_names = {net: f"new_register_net_{number}" for number, net in enumerate(sorted(fix.gates), 1)}
    for name in fix.new_registers:
        net_names[fix.resolve(fix.output(name)[1])] = f"{name}_{fix.output(name)[0]}"
    fix.patch(names, net_names, args.out)
    print(f"spare_fix: {len(fix.new_registers)} new registers with {len(fix.gates)} gates added to {args.out}")
    for name in fix.new_registers:
        print(f"  {name}")


def tcl(word):
    return "{" + word + "}"


def mapping(args):
    cells = read_lefs(os.environ["CELL_LEFS"].split())
    views = read_pin_places(os.environ["CELL_LEFS"].split())
    released = Netlist(args.released, cells)
    revised = Netlist(args.revised, cells)
    mix = read_mix(args.mix)
    fix = Fix(released, revised, mix, stand_ins(args.stand_in), read_differences(args.differences))
    layout = Layout(args.def_file, views, cells)
    free = free_spares(layout)
    taken = set()
    if args.taken:
        for line in open(args.taken):
            name = line.split("#")[0].strip()
            if name:
                if name not in layout.components:
                    sys.exit(f"spare_fix: taken spare {name} is not in {args.def_file}")
                taken.add(name)
    free = {name: master for name, master in free.items() if name not in taken}
    if not fix.endpoints and not fix.new_registers:
        sys.exit("spare_fix: the two netlists differ nowhere")

    # nets of the layout that the leaves stand for: a register's or macro's output pin, an input behind its buffer
    leaf_nets = {}
    leaf_pins = {}
    connections = []
    new_nets = []
    for net, leaf in sorted(fix.leaves.items()):
        if leaf[0] == "pin" and leaf[1] not in fix.new_registers:
            if (leaf[1], leaf[2]) not in layout.net_of:
                if leaf[2] not in layout.cells[layout.master(leaf[1])]["pins"]:
                    sys.exit(f"spare_fix: {leaf[1]} has no pin {leaf[2]} in the layout")
                new_nets.append(f"{args.prefix}{leaf[1]}_{leaf[2]}")
                connections.append((leaf[1], leaf[2], new_nets[-1]))
                leaf_nets[net] = new_nets[-1]
            else:
                leaf_nets[net] = layout.net_of[(leaf[1], leaf[2])]
            leaf_pins[net] = (leaf[1], leaf[2])
        elif leaf[0] == "port":
            port_net = layout.port_nets[leaf[1]]
            loads = layout.loads(port_net)
            if len(loads) == 1 and is_buffer(layout.master(loads[0][0])):
                leaf_nets[net] = layout.net_of[(loads[0][0], "Y")]
                leaf_pins[net] = (loads[0][0], "Y")
            else:
                sys.exit(f"spare_fix: input port {leaf[1]} has no input buffer")
        elif leaf[0] == "const" and leaf[1] != "0":
            sys.exit(f"spare_fix: a cone reads the constant {leaf[1]}; a tie-high spare must give it")

    # inputs and ports that move, each onto its cone's output
    moved = []
    for target in fix.endpoints:
        name, pin = target
        if name == "port":
            port_net = layout.port_nets[pin]
            source = layout.driver(port_net)
            if source is None or not is_buffer(layout.master(source[0])) or len(layout.loads(port_net)):
                sys.exit(f"spare_fix: output port {pin} has no output buffer")
            moved.append((target, (source[0], "A")))
        else:
            if (name, pin) not in layout.net_of:
                sys.exit(f"spare_fix: {name}/{pin} is not connected in the layout")
            moved.append((target, (name, pin)))

    # spares, in order
    chosen = {}
    report = []
    net_names = {}
    for number, net in enumerate(sorted(set(fix.gates) | {fix.resolve(fix.output(name)[1]) for name in
                                                         fix.new_registers}), 1):
        net_names[net] = f"{args.prefix}net_{number}"
    for name in fix.order():
        master = revised.instances[name][0]
        spare_master = fix.spare_master[master]
        kind = fix.kinds[master]
        points = []
        for pin, net in fix.inputs(name).items():
            if revised.cells[master]["pins"][pin]["use"] == "CLOCK":
                continue
            if net in leaf_pins:
                points.append(layout.place(*leaf_pins[net]))
            elif net in fix.gates and fix.gates[net] in chosen:
                other = fix.gates[net]
                points.append(layout.place(chosen[other], fix.output(other)[0]))
            elif net in fix.leaves and fix.leaves[net][0] == "pin" and fix.leaves[net][1] in chosen:
                points.append(layout.place(chosen[fix.leaves[net][1]], fix.leaves[net][2]))
        output_pin, output_net = fix.output(name)
        output_net = fix.resolve(output_net)
        for target, pin in moved:
            if fix.target_net(target) == output_net:
                points.append(layout.place(*pin))
        for reader, pin in fix.readers(output_net):
            if reader in chosen:
                points.append(layout.place(chosen[reader], pin))
        if not points:
            sys.exit(f"spare_fix: {name} connects to no placed pin")
        x, y = mean(points)
        candidates = sorted((math.dist(layout.place(spare), (x, y)), spare) for spare, spare_kind in free.items()
                            if spare_kind == spare_master and spare not in chosen.values())
        if not candidates or candidates[0][0] > args.reach:
            nearest = f"the nearest free one, {candidates[0][1]}, lies {candidates[0][0]:.1f} um away" \
                if candidates else "none is free"
            sys.exit(f"spare_fix: no free {kind} spare ({spare_master}) within the reach of {args.reach:g} um of "
                     f"({x:.2f}, {y:.2f}) um, the pins of {name}; {nearest}")
        distance, spare = candidates[0]
        for pin in revised.instances[name][1]:
            if pin not in layout.cells[spare_master]["pins"]:
                sys.exit(f"spare_fix: {spare_master} has no pin {pin} for {name}")
        chosen[name] = spare
        report.append((spare, spare_master, layout.place(spare), name, distance))

    # connections: every pin of a chosen spare that the cell uses, the new registers' clocks, the moved inputs
    for name in fix.order():
        master, pins = revised.instances[name]
        spare = chosen[name]
        for pin, net in sorted(pins.items()):
            if revised.cells[master]["pins"][pin]["use"] == "CLOCK":
                continue
            if revised.direction(master, pin) == "INPUT":
                net = fix.resolve(net)
                if net in fix.leaves and fix.leaves[net][0] == "const":
                    continue
                if net in leaf_nets:
                    connections.append((spare, pin, leaf_nets[net]))
                else:
                    connections.append((spare, pin, net_names[net]))
            else:
                connections.append((spare, pin, net_names[fix.resolve(net)]))
    clocks = []
    clock_from = dict(pair.split("=") for pair in args.clock_from or [])
    for name in clock_from:
        if name not in fix.new_registers:
            sys.exit(f"spare_fix: {name} is no new register")
    for name in fix.new_registers:
        master, pins = revised.instances[name]
        clock_pin = next(pin for pin in pins if revised.cells[master]["pins"][pin]["use"] == "CLOCK")
        clock = fix.resolve(pins[clock_pin])
        if clock not in revised.inputs:
            sys.exit(f"spare_fix: the clock of {name} comes from no port")
        spare = chosen[name]
        nets = clock_leaves(layout, clock)
        if not nets:
            sys.exit(f"spare_fix: the clock tree of {clock} has no leaf net")
        if name in clock_from:
            register = clock_from[name]
            if (register, clock_pin) not in layout.net_of or layout.net_of[(register, clock_pin)] not in nets:
                sys.exit(f"spare_fix: {register}/{clock_pin} is on no leaf net of the clock tree of {clock}")
            nets = [layout.net_of[(register, clock_pin)]]
        distance, leaf = min((min(math.dist(layout.place(spare, clock_pin), layout.place(*pin))
                                  for pin in layout.nets[net]), net) for net in nets)
        connections.append((spare, clock_pin, leaf))
        clocks.append((spare, leaf, distance,
                       f"the leaf net of {clock_from[name]}" if name in clock_from else "the nearest leaf net"))
    for target, (instance, pin) in moved:
        net = fix.target_net(target)
        connections.append((instance, pin, leaf_nets[net] if net in leaf_nets else net_names[net]))
    new_nets += sorted(set(net_names.values()))

    with open(args.out, "w") as handle:
        handle.write(f"set fix_new_nets {{{' '.join(tcl(net) for net in new_nets)}}}\n")
        handle.write("set fix_spares {\n")
        for spare, spare_master, _, name, _ in report:
            handle.write(f"  {{{tcl(spare)} {tcl(spare_master)} {tcl(name)}}}\n")
        handle.write("}\nset fix_connections {\n")
        for instance, pin, net in connections:
            handle.write(f"  {{{tcl(instance)} {tcl(pin)} {tcl(net)}}}\n")
        handle.write("}\n")

    if args.patched:
        fix.patch({name: name if name in fix.new_registers else chosen[name] for name in fix.cells()},
                  dict(net_names), args.patched)

    print(f"spare_fix: {len(fix.new_registers)} new registers, {len(fix.endpoints)} changed inputs and ports, "
          f"{len(fix.gates)} gates on {len(fix.leaves)} leaves; {len(report)} spares within {args.reach:g} um")
    print(f"  {'spare':24s} {'cell':22s} {'x_um':>8s} {'y_um':>8s}  {'stands for':32s} {'um':>5s}")
    for spare, spare_master, (x, y), name, distance in report:
        print(f"  {spare:24s} {spare_master:22s} {x:8.2f} {y:8.2f}  {name:32s} {distance:5.1f}")
    for spare, leaf, distance, rule in clocks:
        print(f"  clock of {spare} from {leaf}, {rule}, {distance:.1f} um from its pin")
    for target, (instance, pin) in moved:
        print(f"  {'/'.join(target)} moves onto its cone at {instance}/{pin}")


def via_layers(path):
    """Metal layers of each via that a DEF defines."""
    layers = {}
    section = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["VIAS"]:
                section = True
            elif words[:2] == ["END", "VIAS"]:
                break
            elif section and words[:1] == ["-"]:
                layers[words[1]] = sorted(set(re.findall(r"\b(M\d+)\b", line)))
    return layers


def wires(args):
    """Metal layers on which the routed nets of two DEF files of one block differ."""
    _, old_nets, old_supplies = read_routes(args.before)
    _, new_nets, new_supplies = read_routes(args.after)
    vias = via_layers(args.before) | via_layers(args.after)
    changed = sorted(name for name in set(old_nets) | set(new_nets)
                     if old_nets.get(name, frozenset()) != new_nets.get(name, frozenset()))
    segments = {}
    for name in changed:
        for segment in old_nets.get(name, frozenset()) ^ new_nets.get(name, frozenset()):
            words = segment.split()
            layers = {words[0]}
            for word in words[1:]:
                if word in vias:
                    layers.update(vias[word])
                elif re.fullmatch(r"VIA(\d)(\d)\w*", word):
                    layers.update(f"M{digit}" for digit in word[3:5])
            for layer in layers:
                segments[layer] = segments.get(layer, 0) + 1
    print(f"wires changed on {len(changed)} nets, segments and vias added or removed by metal layer:")
    for layer in sorted(segments, key=lambda name: int(name[1:])):
        print(f"  {layer}: {segments[layer]}")
    print(f"  supply wires changed: {'no' if old_supplies == new_supplies else 'yes'}")
    outside = sorted(set(segments) - set(args.layers))
    if outside or old_supplies != new_supplies:
        sys.exit(f"spare_fix: wires changed outside {' '.join(args.layers)}: {' '.join(outside) or 'supplies'}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("dont-use", help="every cell of the libraries but the spare kinds")
    command.add_argument("--mix", required=True)
    command.add_argument("--stand-in", nargs="*", help="CELL=SPARE, a cell that a spare of another cell takes")
    command.add_argument("--keep", nargs="*", default=[], help="patterns of cells that stay, such as macros")
    command.add_argument("--libs", nargs="+", required=True, help="Liberty files")
    command.set_defaults(run=dont_use)

    command = commands.add_parser("new-registers", help="the released netlist with the new registers added")
    command.add_argument("--released", required=True)
    command.add_argument("--revised", required=True)
    command.add_argument("--mix", required=True)
    command.add_argument("--stand-in", nargs="*")
    command.add_argument("--out", required=True)
    command.set_defaults(run=new_registers)

    command = commands.add_parser("map", help="the fix on the free spares of a layout")
    command.add_argument("--released", required=True, help="netlist of the released synthesis")
    command.add_argument("--revised", required=True, help="netlist of the changed RTL from the spare kinds")
    command.add_argument("--differences", required=True, help="points where the two differ")
    command.add_argument("--def", dest="def_file", required=True, help="routed layout with the spares")
    command.add_argument("--mix", required=True)
    command.add_argument("--stand-in", nargs="*")
    command.add_argument("--reach", type=float, default=20.0, help="um from a spare to the mean of its pins")
    command.add_argument("--taken", help="spares that an earlier fix took, one a line")
    command.add_argument("--clock-from", nargs="*", help="NEW=REGISTER, a new register on the clock leaf net of "
                         "another, instead of the nearest one")
    command.add_argument("--prefix", default="fix_")
    command.add_argument("--out", required=True, help="Tcl file of the connections")
    command.add_argument("--patched", help="released netlist with the fix copied in")
    command.set_defaults(run=mapping)

    command = commands.add_parser("wires", help="metal layers whose routed wires differ between two DEF files")
    command.add_argument("before")
    command.add_argument("after")
    command.add_argument("--layers", nargs="+", required=True, help="the only metal layers that may change")
    command.set_defaults(run=wires)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
