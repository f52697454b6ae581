#!/usr/bin/env python3
"""Copy the fan-in cones of the changed registers from the revised synthesis into the layout's ECO step.

A cone runs back from a register input to the outputs of registers, clock gates and macros, to ports and to
constants; its leaves match by instance and pin name. The registers come from a comparison of the two netlists
(the differences file), or from a list that the comparison must agree with. Besides the cones for the layout, the
script writes the released netlist with the same cones copied in, which must then compare equal to the revised
one.
"""

import argparse
import os
import re
import sys

sys.setrecursionlimit(100000)


def read_lefs(paths):
    """Pin directions and boundary kind of every cell: macros (CLASS BLOCK) and cells with a clock pin are
    boundaries, all others are combinational gates."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = {"pins": {}, "boundary": False, "buses": {}}
                    cells[words[1]] = cell
                    pin = None
                elif cell is None:
                    continue
                elif words[0] == "CLASS" and words[1] == "BLOCK" and pin is None:
                    cell["boundary"] = True
                elif words[0] == "PIN":
                    pin = words[1]
                    cell["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                    bus = re.fullmatch(r"(.+)\[(\d+)\]", pin)
                    if bus:
                        name, bit = bus.group(1), int(bus.group(2))
                        cell["buses"][name] = max(cell["buses"].get(name, -1), bit)
                elif words[0] == "DIRECTION" and pin:
                    cell["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin:
                    cell["pins"][pin]["use"] = words[1]
                    if words[1] == "CLOCK":
                        cell["boundary"] = True
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return cells


TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\d+'[bh][0-9a-fA-FxXzZ]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, other = match.groups()
        if escaped is not None:
            # an escaped name may carry a bit select after its blank
            yield ("name", escaped)
        elif word is not None:
            yield ("name", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("op", other)


class Netlist:
    """A flat gate-level netlist: instances with pin connections, ports, and one driver for each net."""

    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.instances = {}
        self.inputs = set()
        self.outputs = set()
        self.buses = {}
        self.declarations = []
        self.parse(open(path).read())
        self.index()

    def bits(self, name):
        if name in self.buses:
            high, low = self.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def parse(self, text):
        stream = list(tokens(text))
        position = 0

        def take():
            nonlocal position
            position += 1
            return stream[position - 1]

        def peek():
            return stream[position] if position < len(stream) else ("op", "")

        def expression():
            kind, value = take()
            if (kind, value) == ("op", "{"):
                items = []
                while peek() != ("op", "}"):
                    items.extend(expression())
                    if peek() == ("op", ","):
                        take()
                take()
                return items
            if kind == "const":
                width, digits = value.split("'")
                radix = 2 if digits[0] == "b" else 16
                bits = bin(int(digits[1:], radix))[2:].zfill(int(width))
                return [f"const:{bit}" for bit in bits]
            if kind == "name":
                if peek() == ("op", "["):
                    take()
                    bit = take()[1]
                    take()
                    return [f"{value}[{bit}]"]
                return self.bits(value)
            raise ValueError(f"{self.path}: unexpected {value!r}")

        while position < len(stream):
            kind, value = take()
            if value in ("module", "endmodule"):
                if value == "module":
                    self.top = take()[1]
                    self.ports = []
                    while (item := take()) != ("op", ";"):
                        if item[0] == "name":
                            self.ports.append(item[1])
                continue
            if value in ("input", "output", "wire", "inout"):
                declared = []
                high = low = None
                if peek() == ("op", "["):
                    take()
                    high = int(take()[1])
                    take()
                    low = int(take()[1])
                    take()
                while True:
                    name = take()[1]
                    declared.append(name)
                    if high is not None:
                        self.buses[name] = (high, low)
                    if take() == ("op", ";"):
                        break
                if value in ("input", "output", "inout"):
                    self.declarations.extend((value, name) for name in declared)
                if value == "input":
                    self.inputs.update(bit for name in declared for bit in self.bits(name))
                elif value == "output":
                    self.outputs.update(bit for name in declared for bit in self.bits(name))
                continue
            if value == "assign":
                target = expression()
                take()
                source = expression()
                take()
                if len(target) != len(source):
                    raise ValueError(f"{self.path}: assign of unequal widths")
                for left, right in zip(target, source):
                    self.instances[f"assign:{left}"] = ("BUF", {"A": right, "Y": left})
                continue
            if kind != "name":
                raise ValueError(f"{self.path}: unexpected {value!r}")
            master = value
            name = take()[1]
            if master not in self.cells:
                raise ValueError(f"{self.path}: cell {master} of {name} has no LEF view")
            take()
            pins = {}
            while peek() != ("op", ")"):
                take()
                pin = take()[1]
                take()
                nets = expression() if peek() != ("op", ")") else []
                take()
                if peek() == ("op", ","):
                    take()
                width = self.cells[master]["buses"].get(pin)
                if width is None:
                    if len(nets) > 1:
                        raise ValueError(f"{self.path}: {name}/{pin} joins {len(nets)} nets")
                    if nets:
                        pins[pin] = nets[0]
                else:
                    for offset, net in enumerate(nets):
                        pins[f"{pin}[{width - offset}]"] = net
            take()
            take()
            self.instances[name] = (master, pins)

    def direction(self, master, pin):
        if master == "BUF":
            return "OUTPUT" if pin == "Y" else "INPUT"
        return self.cells[master]["pins"][pin]["direction"]

    def boundary(self, master):
        return master != "BUF" and self.cells[master]["boundary"]

    def index(self):
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "OUTPUT":
                    if net in self.driver:
                        raise ValueError(f"{self.path}: net {net} has several drivers")
                    self.driver[net] = (name, pin)

    def endpoints(self):
        """Inputs of boundary cells, and output ports, each with the net that reaches it."""
        found = {}
        for name, (master, pins) in self.instances.items():
            if self.boundary(master):
                for pin, net in pins.items():
                    if self.direction(master, pin) == "INPUT":
                        found[(name, pin)] = net
        for port in self.outputs:
            found[("port", port)] = port
        return found

    def cone(self, net, gates, leaves):
        """Gates behind a net up to its leaves, which are nets driven by boundaries, ports or constants."""
        if net in gates or net in leaves:
            return
        if net in self.driver:
            name, pin = self.driver[net]
            master, pins = self.instances[name]
            if not self.boundary(master):
                gates[net] = name
                for input_pin, input_net in pins.items():
                    if self.direction(master, input_pin) == "INPUT":
                        self.cone(input_net, gates, leaves)
                return
            leaves[net] = ("pin", name, pin)
        elif net.startswith("const:"):
            leaves[net] = ("const", net[-1])
        elif net in self.inputs:
            leaves[net] = ("port", net)
        else:
            raise ValueError(f"{self.path}: net {net} of a cone has no driver")



    def sweep(self, nets):
        """Removes the gates behind these nets that drive nothing any more, again and again; returns their names."""
        loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.direction(master, pin) != "OUTPUT":
                    loads[net] = loads.get(net, 0) + 1
        removed = []
        pending = list(nets)
        while pending:
            net = pending.pop()
            if loads.get(net, 0) or net in self.outputs or net not in self.driver:
                continue
            name = self.driver[net][0]
            master, pins = self.instances[name]
            if self.boundary(master) or name not in self.instances:
                continue
            outputs = [pin_net for pin, pin_net in pins.items() if self.direction(master, pin) == "OUTPUT"]
            if any(loads.get(output, 0) or output in self.outputs for output in outputs):
                continue
            del self.instances[name]
            removed.append(name)
            for output in outputs:
                del self.driver[output]
            for pin, pin_net in pins.items():
                if self.direction(master, pin) == "INPUT":
                    loads[pin_net] -= 1
                    pending.append(pin_net)
        return removed

    def write(self, path):
        def escaped(name):
            if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name) and (
                    "[" not in name or name.split("[")[0] in self.buses):
                return name
            return "\\" + name + " "

        ports = self.inputs | self.outputs
        wires = set()
        lines = []
        def net_text(net):
            if net.startswith("const:"):
                return "1'b" + net[-1]
            if net not in ports:
                wires.add(net)
            return escaped(net)

        for name, (master, pins) in sorted(self.instances.items()):
            connections = []
            buses = self.cells[master]["buses"] if master in self.cells else {}
            for pin, net in sorted(pins.items()):
                if pin.split("[")[0] not in buses:
                    connections.append(f".{pin}({net_text(net)})")
            for bus, high in sorted(buses.items()):
                bits = [pins.get(f"{bus}[{bit}]") for bit in range(high, -1, -1)]
                if any(bits):
                    bits = [net or f"{name}.{bus}[{bit}].open" for bit, net in zip(range(high, -1, -1), bits)]
                    connections.append(f".{bus}({{{', '.join(net_text(net) for net in bits)}}})")
            lines.append(f"  {master} {escaped(name)} ({', '.join(connections)});")
        with open(path, "w") as handle:
            handle.write(f"module {self.top}({', '.join(self.ports)});\n")
            for direction, name in self.declarations:
                if name in self.buses:
                    high, low = self.buses[name]
                    handle.write(f"  {direction} [{high}:{low}] {name};\n")
                else:
                    handle.write(f"  {direction} {name};\n")
            for net in sorted(wires):
                handle.write(f"  wire {escaped(net)};\n")
            handle.write("\n".join(lines) + "\nendmodule\n")


def tcl(word):
    return "{" + word + "}"


def data_pins(cells, master):
    return [pin for pin, view in cells[master]["pins"].items()
            if view["direction"] == "INPUT" and view["use"] not in ("CLOCK", "POWER", "GROUND")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="netlist of the released synthesis")
    parser.add_argument("--revised", required=True, help="netlist of the patched RTL")
    parser.add_argument("--differences", required=True, help="points where the two differ, 'register NAME' or 'pin NAME'")
    parser.add_argument("--registers", help="registers that the patch changes, one a line")
    parser.add_argument("--prefix", default="eco_", help="start of the names of new cells and nets")
    parser.add_argument("--cones", required=True, help="Tcl file of the cones for the layout")
    parser.add_argument("--patched", required=True, help="released netlist with the cones copied in")
    args = parser.parse_args()

    cells = read_lefs(os.environ["CELL_LEFS"].split())
    released = Netlist(args.released, cells)
    revised = Netlist(args.revised, cells)
    faults = []

    # changed points
    changed = set()
    for line in open(args.differences):
        kind, name = line.split(maxsplit=1)
        name = name.strip()
        if kind == "register":
            if name not in revised.instances or not revised.boundary(revised.instances[name][0]):
                faults.append(f"{name} is no register of {args.revised}")
                continue
            changed.update((name, pin) for pin in data_pins(cells, revised.instances[name][0]))
        elif name in revised.outputs:
            faults.append(f"output port {name} changed")
        elif "." in name and name.rsplit(".", 1)[0] in revised.instances:
            changed.add(tuple(name.rsplit(".", 1)))
        else:
            faults.append(f"difference {name} names no pin of {args.revised}")
    targets = changed
    if args.registers:
        targets = set()
        for line in open(args.registers):
            listed = line.split("#")[0].strip()
            if not listed:
                continue
            found = [name for name in revised.instances if name == listed or
                     (name.startswith(listed) and name[len(listed)] in "$[")]
            found = [name for name in found if revised.boundary(revised.instances[name][0])]
            if not found:
                faults.append(f"listed register {listed} is not in {args.revised}")
            targets.update((name, pin) for name in found for pin in data_pins(cells, revised.instances[name][0]))
        for point in sorted(changed - targets):
            faults.append(f"{'/'.join(point)} changed but is not listed in {args.registers}")
    for name, pin in sorted(targets):
        if name not in released.instances:
            faults.append(f"{name} is not in {args.released}")
        elif cells[revised.instances[name][0]]["pins"][pin]["use"] == "CLOCK":
            faults.append(f"clock pin {name}/{pin} changed")
    if faults:
        for fault in faults:
            print(f"eco_cones: {fault}", file=sys.stderr)
        sys.exit(1)
    targets = sorted(targets)

    # cones of the revised netlist
    gates, leaves = {}, {}
    for name, pin in targets:
        net = revised.instances[name][1].get(pin)
        if net is None:
            sys.exit(f"eco_cones: {name}/{pin} is unconnected in {args.revised}")
        revised.cone(net, gates, leaves)
    for net, leaf in leaves.items():
        if leaf[0] == "pin" and leaf[1] not in released.instances:
            sys.exit(f"eco_cones: leaf {leaf[1]} of a cone is not in {args.released}")
    net_names = {net: f"{args.prefix}net_{number}" for number, net in enumerate(sorted(set(gates) | set(leaves)), 1)}
    instance_names = {name: f"{args.prefix}cell_{number}" for number, name in enumerate(sorted(set(gates.values())), 1)}

    def connections(name):
        master, pins = revised.instances[name]
        return {pin: net_names[net] for pin, net in sorted(pins.items()) if net in net_names}

    with open(args.cones, "w") as handle:
        handle.write(f"set eco_prefix {tcl(args.prefix)}\nset eco_leaves {{\n")
        for net, leaf in sorted(leaves.items(), key=lambda item: net_names[item[0]]):
            handle.write("  {" + " ".join(tcl(word) for word in (net_names[net],) + leaf) + "}\n")
        handle.write("}\nset eco_cells {\n")
        for name in sorted(instance_names, key=lambda name: instance_names[name]):
            pins = " ".join(f"{tcl(pin)} {tcl(net)}" for pin, net in connections(name).items())
            handle.write(f"  {{{tcl(instance_names[name])} {tcl(revised.instances[name][0])} {{{pins}}}}}\n")
        handle.write("}\nset eco_endpoints {\n")
        for name, pin in targets:
            handle.write(f"  {{{tcl(name)} {tcl(pin)} {tcl(net_names[revised.instances[name][1][pin]])}}}\n")
        handle.write("}\n")

    # the same copy into the released netlist
    mapped = {}
    for net, leaf in leaves.items():
        if leaf[0] == "port":
            mapped[net_names[net]] = leaf[1]
        elif leaf[0] == "const":
            tie = f"{net_names[net]}_tie"
            master = "TIEHIx1_ASAP7_75t_R" if leaf[1] == "1" else "TIELOx1_ASAP7_75t_R"
            released.instances[tie] = (master, {"H" if leaf[1] == "1" else "L": net_names[net]})
            mapped[net_names[net]] = net_names[net]
        else:
            pins = released.instances[leaf[1]][1]
            if leaf[2] not in pins:
                pins[leaf[2]] = net_names[net]
            mapped[net_names[net]] = pins[leaf[2]]
    for name, new_name in instance_names.items():
        pins = {pin: mapped.get(net, net) for pin, net in connections(name).items()}
        released.instances[new_name] = (revised.instances[name][0], pins)
    old_nets = []
    for name, pin in targets:
        pins = released.instances[name][1]
        if pin in pins:
            old_nets.append(pins[pin])
        new_net = net_names[revised.instances[name][1][pin]]
        pins[pin] = mapped.get(new_net, new_net)
    released.index()
    removed = released.sweep(old_nets)
    released.write(args.patched)

    print(f"eco_cones: {len(targets)} register inputs take new cones of {len(instance_names)} cells on "
          f"{len(leaves)} leaves; the released netlist loses {len(removed)} cells")
    for name, pin in targets:
        print(f"  {name}/{pin}")


if __name__ == "__main__":
    main()
