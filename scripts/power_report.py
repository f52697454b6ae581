#!/usr/bin/env python3
import argparse
import csv
import gzip
import io
import itertools
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# units of each level

CLOCK_SLEW_PS = None

LEVELS = {
    "tile": {
        "units": [
            ("u_mac_array", "MAC array (u_mac_array)"),
            ("u_psum", "partial sums (u_psum)"),
            ("u_ring", "ring (u_ring)"),
            ("u_wbuf", "weight buffer (u_wbuf)"),
            ("u_requant", "requantizer (u_requant)"),
            ("u_ctrl", "tile control (u_ctrl)"),
        ],
        "aliases": {"u_root_gate": "own"},
        "own": "tile's own flops and root clock gate",
        "macros": [
            ("u_ring", "ring macros"),
            ("u_wbuf", "weight macros"),
            ("u_psum", "partial-sum macros"),
        ],
        "blocks": [],
    },
    "top": {
        "units": [
            ("u_xchg", "exchange (u_xchg)"),
            ("u_seq", "sequencer (u_seq)"),
            ("u_ingress", "ingress (u_ingress)"),
            ("u_egress", "egress (u_egress)"),
            ("u_cfg_ring", "register ring (u_cfg_ring, ring reset crossings)"),
        ],
        "aliases": {
            "u_ring_reset_core_sync": "u_cfg_ring",
            "u_core_reset_ring_sync": "u_cfg_ring",
            "u_core_reset_sync": "own",
            "u_cfg_reset_sync": "own",
        },
        "own": "top's own flops (core reset register, reset synchronizers)",
        "macros": [],
        "blocks": [("g_tile", "tiles (c3d_tile)")],
    },
}

STANDARD = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(FILLER\w*|TAPCELL\w*|DECAP\w*)_ASAP7_75t_(R|L|SL|SRAM)$")
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
SEQUENTIAL = ("flop", "latch", "gate")


# instances.tsv

def read_instances(path):
    if not path.is_file():
        fail(f"{path}: missing")
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields instead of 6")
            try:
                values = tuple(float(field) for field in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: a power that is not a number: {line.strip()}")
            if not all(math.isfinite(value) and value >= 0 for value in values):
                fail(f"{path}:{number}: a negative or infinite power: {line.strip()}")
            if fields[0] in rows:
                fail(f"{path}:{number}: instance {fields[0]} appears twice")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        fail(f"{path}: no instances")
    return rows


# activity.tcl

ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
APPLY = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
    "[get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
    "}",
]


def read_activity(path):
    if not path.is_file():
        fail(f"{path}: missing")
    activity = {}
    rest = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            match = ACTIVITY.fullmatch(text)
            if match and not rest:
                try:
                    density, duty = float(match.group(2)), float(match.group(3))
                except ValueError:
                    fail(f"{path}:{number}: unparsed activity: {text}")
                if density < 0 or not 0 <= duty <= 1:
                    fail(f"{path}:{number}: activity out of range: {text}")
                activity[match.group(1).replace("\\", "")] = (density, duty)
            elif text.strip():
                rest.append((number, text.strip()))
    # the only other lines allowed are the loop that hands the table to the timer
    for index, (number, text) in enumerate(rest):
        if index >= len(APPLY) or text != APPLY[index]:
            fail(f"{path}:{number}: unparsed activity line: {text}")
    if len(rest) != len(APPLY):
        fail(f"{path}: the loop that applies the activity is incomplete")
    return activity


# liberty

LIBERTY_TOKEN = re.compile(
    r'([A-Za-z_]\w*)\s*\(([^)]*)\)\s*\{'
    r'|(\})'
    r'|([A-Za-z_]\w*)[ \t]*:[ \t]*("[^"]*"|[^;{}\n]*?)[ \t]*(?:;|\n)'
    r'|([A-Za-z_]\w*)\s*\(([^)]*)\)\s*;?')
LIBERTY_COMMENT = re.compile(r"/\*.*?\*/", re.S)
CELL_START = re.compile(r'^[ \t]*cell\s*\(\s*"?([^\s")]+)"?\s*\)\s*\{', re.M)
CAPACITANCE = {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9}
TIME = {"1ps": 1e-12, "1ns": 1e-9}


class Group:
    __slots__ = ("kind", "name", "attributes", "complex", "children")

    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.complex = []
        self.children = []

    def walk(self):
        yield self
        for child in self.children:
            yield from child.walk()


def parse_groups(text, path, whole):
    root = Group("", "")
    stack = [root]
    last = 0
    for match in LIBERTY_TOKEN.finditer(text):
        skipped = text[last:match.start()]
        if skipped.strip(" \t\r\n\\;"):
            fail(f"{path}: unparsed Liberty text {skipped.strip()[:60]!r}")
        last = match.end()
        if match.group(1):
            group = Group(match.group(1), match.group(2).strip().strip('"'))
            stack[-1].children.append(group)
            stack.append(group)
        elif match.group(3):
            if len(stack) == 1:
                fail(f"{path}: unbalanced braces")
            stack.pop()
            if whole and len(stack) == 1:
                break
        elif match.group(4):
            stack[-1].attributes[match.group(4)] = match.group(5).strip().strip('"')
        else:
            stack[-1].complex.append((match.group(6), match.group(7)))
    if whole and len(stack) != 1:
        fail(f"{path}: a cell group does not close")
    return root


def numbers(text, path):
    try:
        cleaned = text.replace("\\", " ").replace('"', " ").strip()
        return [float(value) for value in re.split(r"[\s,]+", cleaned) if value]
    except ValueError:
        fail(f"{path}: unparsed table {text.strip()[:60]}")


class Library:
    def __init__(self, path):
        self.path = path
        if not path.is_file():
            fail(f"{path}: missing Liberty file")
        raw = path.read_bytes()
        text = gzip.decompress(raw).decode() if path.suffix == ".gz" else raw.decode()
        text = LIBERTY_COMMENT.sub("", text)
        starts = list(CELL_START.finditer(text))
        if not starts:
            fail(f"{path}: no cells")
        self.spans = {}
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            self.spans[match.group(1)] = (match.start(), end)
        self.text = text
        header = parse_groups(text[:starts[0].start()], path, False)
        library = header.children[0] if header.children else header
        self.energy = None
        for name, arguments in library.complex:
            if name == "capacitive_load_unit":
                value, unit = [part.strip() for part in arguments.split(",")]
                voltage = library.attributes.get("voltage_unit", "")
                if unit.lower() not in CAPACITANCE or voltage != "1V":
                    fail(f"{path}: units {arguments} and {voltage} are not known")
                self.energy = float(value) * CAPACITANCE[unit.lower()]
        self.time = TIME.get(library.attributes.get("time_unit"))
        self.templates = {}
        for group in library.children:
            if group.kind.endswith("_template"):
                for name, arguments in group.complex:
                    if name == "index_1":
                        self.templates[group.name] = numbers(arguments, path)

    def cell(self, name):
        start, end = self.spans[name]
        root = parse_groups(self.text[start:end], self.path, True)
        if not root.children or root.children[0].kind != "cell":
            fail(f"{self.path}: cell {name} does not parse")
        return Cell(name, root.children[0], self)

    def release(self):
        self.text = None


class Cell:
    def __init__(self, name, group, library):
        self.name = name
        self.library = library
        if "area" not in group.attributes:
            fail(f"{library.path}: cell {name} has no area")
        self.area = float(group.attributes["area"])
        self.directions = {}
        self.clocks = []
        self.gate_pins = {}
        self.functions = {}
        self.clock_power = {}
        self.terms = {}
        kinds = {child.kind for child in group.children}
        for pin in group.children:
            if pin.kind not in ("pin", "bus"):
                continue
            direction = pin.attributes.get("direction")
            if direction is None and pin.kind == "bus":
                direction = next((child.attributes["direction"] for child in pin.children
                                  if child.kind == "pin" and "direction" in child.attributes), None)
            for member in [pin] + [child for child in pin.children if child.kind == "pin"]:
                own = member.attributes.get("direction", direction)
                for pin_name in member.name.split(","):
                    pin_name = pin_name.strip().strip('"')
                    if pin.kind == "bus" and member is pin:
                        self.directions[pin_name] = own
                    elif pin.kind == "pin":
                        self.directions[pin_name] = own
                    if member.attributes.get("clock") == "true":
                        self.clocks.append(pin_name)
                        self.clock_power[pin_name] = [child for child in member.children
                                                      if child.kind == "internal_power"]
                    for role in ("clock", "enable", "test", "out"):
                        if member.attributes.get(f"clock_gate_{role}_pin") == "true":
                            self.gate_pins[role] = pin_name
                    if "function" in member.attributes:
                        self.functions[pin_name] = member.attributes["function"]
        self.modelled = "cell_leakage_power" in group.attributes or any(
            node.kind in ("internal_power", "leakage_power") for node in group.walk())
        inputs = [pin for pin, direction in self.directions.items() if direction == "input"]
        outputs = [pin for pin, direction in self.directions.items() if direction == "output"]
        self.inputs, self.outputs = inputs, outputs
        if not STANDARD.match(name):
            self.kind = "macro"
        elif "clock_gating_integrated_cell" in group.attributes:
            self.kind = "gate"
            if set(self.gate_pins) != {"clock", "enable", "test", "out"}:
                fail(f"{library.path}: clock gate {name} lacks a clock, enable, test or output pin")
        elif kinds & {"ff", "ff_bank"}:
            self.kind = "flop"
        elif kinds & {"latch", "latch_bank"}:
            self.kind = "latch"
        elif kinds & {"statetable"}:
            fail(f"{library.path}: cell {name} has a state table but is no clock gate")
        else:
            functions = [self.functions.get(pin, "").replace(" ", "") for pin in outputs]
            if not inputs and functions and all(function in ("0", "1") for function in functions):
                self.kind = "tie"
            elif len(inputs) == 1 and len(outputs) == 1 and functions[0].strip("()") == inputs[0]:
                self.kind = "buffer"
            elif len(inputs) == 1 and len(outputs) == 1 and \
                    functions[0].strip("()") in ("!" + inputs[0], inputs[0] + "'"):
                self.kind = "inverter"
            elif outputs and all(functions):
                self.kind = "logic"
            else:
                fail(f"{library.path}: cell {name} cannot be classified")
        if self.kind in ("flop", "latch") and not self.clocks:
            fail(f"{library.path}: register {name} has no clock pin")

    def direction(self, pin):
        direction = self.directions.get(pin)
        if direction is None:
            fail(f"cell {self.name} ({self.library.path}) has no pin {pin}")
        return direction


def table(group, library):
    index = None
    values = None
    for name, arguments in group.complex:
        if name == "index_1":
            index = numbers(arguments, library.path)
        elif name == "values":
            values = numbers(arguments, library.path)
        elif name == "index_2":
            fail(f"{library.path}: a two-dimensional clock pin power table in {group.name}")
    if values is None:
        fail(f"{library.path}: a power table without values")
    if index is None and len(values) > 1:
        index = library.templates.get(group.name)
        if index is None:
            fail(f"{library.path}: no index for the template {group.name}")
    if index is not None and len(index) != len(values):
        fail(f"{library.path}: a power table of {len(values)} values on {len(index)} points")
    return index, values


def interpolate(index, values, point):
    if index is None:
        return values[0]
    if len(index) == 1:
        return values[0]
    position = 1
    while position < len(index) - 1 and point > index[position]:
        position += 1
    low, high = index[position - 1], index[position]
    return values[position - 1] + (values[position] - values[position - 1]) * (point - low) / (high - low)


# when conditions

CONDITION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!*&+|^()'])")


def parse_condition(text):
    tokens = []
    position = 0
    while position < len(text):
        match = CONDITION_TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                fail(f"unparsed condition {text}")
            break
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    cursor = [0]

    def peek():
        return tokens[cursor[0]]

    def take():
        token = tokens[cursor[0]]
        cursor[0] += 1
        return token

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    def exclusive():
        node = both()
        while peek() == "^":
            take()
            node = ("xor", node, both())
        return node

    def both():
        node = negation()
        while peek() in ("*", "&"):
            take()
            node = ("and", node, negation())
        return node

    def negation():
        if peek() == "!":
            take()
            return ("not", negation())
        node = primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def primary():
        token = take()
        if token == "(":
            node = either()
            if take() != ")":
                fail(f"unbalanced condition {text}")
            return node
        if token in ("0", "1"):
            return ("constant", token == "1")
        if token is None or not re.match(r"[A-Za-z_]", token):
            fail(f"unparsed condition {text}")
        return ("pin", token)

    tree = either()
    if peek() is not None:
        fail(f"unparsed condition {text}")
    return tree


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "constant":
        return node[1]
    if kind == "not":
        return not evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": left and right, "or": left or right, "xor": left != right}[kind]


def pins_of(node):
    if node[0] == "pin":
        return {node[1]}
    if node[0] == "constant":
        return set()
    return set().union(*(pins_of(child) for child in node[1:]))


CONDITIONS = {}


def literals(node):
    if node[0] == "pin":
        return [(node[1], True)]
    if node[0] == "not" and node[1][0] == "pin":
        return [(node[1][1], False)]
    if node[0] == "and":
        left, right = literals(node[1]), literals(node[2])
        if left is not None and right is not None:
            return left + right
    return None


def probability(text, duty_of):
    if text not in CONDITIONS:
        tree = parse_condition(text)
        terms = literals(tree)
        if terms is not None and len({pin for pin, _ in terms}) != len(terms):
            terms = None
        CONDITIONS[text] = (tree, sorted(pins_of(tree)), terms)
    tree, pins, terms = CONDITIONS[text]
    if terms is not None:
        weight = 1.0
        for pin, state in terms:
            duty = duty_of(pin)
            weight *= duty if state else 1 - duty
        return weight
    duties = {pin: duty_of(pin) for pin in pins}
    total = 0.0
    for states in itertools.product((False, True), repeat=len(pins)):
        values = dict(zip(pins, states))
        if evaluate(tree, values):
            weight = 1.0
            for pin, state in values.items():
                weight *= duties[pin] if state else 1 - duties[pin]
            total += weight
    return total


def clock_pin_terms(cell, pin, slew):
    key = (pin, slew)
    if key not in cell.terms:
        library = cell.library
        if library.energy is None or library.time is None:
            fail(f"{library.path}: no capacitance, voltage or time unit for the clock pin power of {cell.name}")
        point = slew / library.time
        terms = []
        # groups for VDD and for VSS both count, as the timer adds them too
        for group in cell.clock_power[pin]:
            energy = 0.0
            for edge in group.children:
                if edge.kind in ("rise_power", "fall_power"):
                    index, values = table(edge, library)
                    energy += interpolate(index, values, point)
            terms.append((group.attributes.get("when"), energy * library.energy))
        cell.terms[key] = terms
    return cell.terms[key]


def clock_pin_energy(cell, pin, slew, duty_of):
    return math.fsum((probability(when, duty_of) if when else 1.0) * energy
                     for when, energy in clock_pin_terms(cell, pin, slew))


# netlist

NETLIST_TOKEN = re.compile(
    r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{}.,;:])|(\S))")


class Netlist:
    def __init__(self, path):
        if not path.is_file():
            fail(f"{path}: missing")
        self.path = path
        text = path.read_text()
        if "//" in text or "/*" in text:
            fail(f"{path}: comments are not expected in the final netlist")
        self.tokens = []
        for match in NETLIST_TOKEN.finditer(text):
            if match.group(6):
                fail(f"{path}: unexpected character {match.group(6)!r}")
            if match.group(1):
                self.tokens.append(("name", match.group(1)[1:]))
            elif match.group(2):
                self.tokens.append(("name", match.group(2)))
            elif match.group(3):
                self.tokens.append(("constant", match.group(3)))
            elif match.group(4):
                self.tokens.append(("number", match.group(4)))
            elif match.group(5):
                self.tokens.append(("symbol", match.group(5)))
        self.position = 0
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.parse()
        del self.tokens

    def take(self, kind=None, value=None):
        if self.position >= len(self.tokens):
            fail(f"{self.path}: unexpected end of file")
        token = self.tokens[self.position]
        if (kind and token[0] != kind) or (value and token[1] != value):
            fail(f"{self.path}: expected {value or kind} but found {token[1]!r} (token {self.position})")
        self.position += 1
        return token[1]

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def range(self):
        if self.peek() != "[":
            return None
        self.take("symbol", "[")
        high = int(self.take("number"))
        self.take("symbol", ":")
        low = int(self.take("number"))
        self.take("symbol", "]")
        return high, low

    def bits(self, name, selected=None):
        declared = self.ranges.get(name)
        if selected is None:
            if declared is None:
                return [name]
            selected = declared
        elif declared is None:
            fail(f"{self.path}: {name} is selected but declared without a range")
        high, low = selected
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression(self):
        if self.peek() == "{":
            self.take("symbol", "{")
            nets = self.expression()
            while self.peek() == ",":
                self.take("symbol", ",")
                nets += self.expression()
            self.take("symbol", "}")
            return nets
        kind, value = self.tokens[self.position]
        if kind == "constant":
            self.position += 1
            return [None] * int(value.split("'")[0])
        name = self.take("name")
        if self.peek() == "[":
            self.take("symbol", "[")
            high = int(self.take("number"))
            low = high
            if self.peek() == ":":
                self.take("symbol", ":")
                low = int(self.take("number"))
            self.take("symbol", "]")
            return self.bits(name, (high, low))
        return self.bits(name)

    def parse(self):
        self.take("name", "module")
        self.module = self.take("name")
        self.take("symbol", "(")
        while self.peek() != ")":
            self.take("name")
            if self.peek() == ",":
                self.take("symbol", ",")
        self.take("symbol", ")")
        self.take("symbol", ";")
        while True:
            keyword = self.take("name")
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                declared = self.range()
                names = [self.take("name")]
                while self.peek() == ",":
                    self.take("symbol", ",")
                    names.append(self.take("name"))
                self.take("symbol", ";")
                for name in names:
                    if declared:
                        self.ranges[name] = declared
                    if keyword == "inout":
                        fail(f"{self.path}: inout port {name} is not handled")
                    if keyword != "wire":
                        self.ports[name] = keyword
                continue
            if keyword in ("assign", "module", "supply0", "supply1", "tri"):
                fail(f"{self.path}: {keyword} statements are not handled")
            name = self.take("name")
            if name in self.instances:
                fail(f"{self.path}: instance {name} appears twice")
            self.take("symbol", "(")
            pins = []
            while self.peek() != ")":
                self.take("symbol", ".")
                pin = self.take("name")
                self.take("symbol", "(")
                nets = [] if self.peek() == ")" else self.expression()
                self.take("symbol", ")")
                pins.append((pin, nets))
                if self.peek() == ",":
                    self.take("symbol", ",")
            self.take("symbol", ")")
            self.take("symbol", ";")
            self.instances[name] = (keyword, pins)
        if self.position != len(self.tokens):
            fail(f"{self.path}: more than one module, so the netlist is not flat")


# a run folder

def read_components(path):
    if not path.is_file():
        fail(f"{path}: missing")
    text = path.read_text()
    start = re.search(r"^COMPONENTS (\d+) ;$", text, re.M)
    end = re.search(r"^END COMPONENTS$", text, re.M)
    if not start or not end or end.start() < start.end():
        fail(f"{path}: no COMPONENTS section")
    components = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", text[start.end():end.start()], re.M):
        components[match.group(1).replace("\\", "")] = match.group(2)
    if len(components) != int(start.group(1)):
        fail(f"{path}: {len(components)} components read where the section declares {start.group(1)}")
    return components


def read_libraries(path):
    if not path.is_file():
        fail(f"{path}: missing")
    for line in path.read_text().splitlines():
        if line.startswith("set ::so::libs [list "):
            libraries = re.findall(r'"([^"]+)"', line)
            if libraries:
                return [Path(library) for library in libraries]
    fail(f"{path}: no ::so::libs list")


class Run:
    def __init__(self, folder, level):
        self.folder = folder
        self.label = folder.name
        self.level = level
        if not folder.is_dir():
            fail(f"{folder}: no such run folder")
        self.rows = read_instances(folder / "power" / "instances.tsv")
        self.activity = read_activity(folder / "activity" / "activity.tcl")
        self.netlist = Netlist(folder / "layout" / "final.v")
        self.components = read_components(folder / "layout" / "final.def")
        self.library_paths = read_libraries(folder / "power" / "power.tcl")
        report = folder / "report.json"
        if not report.is_file():
            fail(f"{report}: missing")
        self.figures = json.loads(report.read_text()).get("figures", {})
        top = {"tile": "c3d_tile", "top": "c3d_top"}[level]
        if self.netlist.module != top:
            fail(f"{folder}: the netlist's module is {self.netlist.module}, not {top} as --level {level} asks")

    def needed(self):
        return {cell for cell, _ in self.netlist.instances.values()} | {cell for cell, _ in self.rows.values()}

    def bind(self, libraries):
        self.cells = {}
        for name in sorted(self.needed()):
            found = [library for library in self.library_paths if name in libraries[library].cells]
            if len(found) > 1:
                fail(f"{self.folder}: cell {name} is in more than one Liberty file: {', '.join(map(str, found))}")
            if found:
                self.cells[name] = libraries[found[0]].cells[name]
        for instance, (cell, _) in self.netlist.instances.items():
            if cell not in self.cells:
                fail(f"{self.folder}: unknown cell {cell} of instance {instance} in no Liberty file of the run")
        for instance, (cell, _) in self.rows.items():
            if cell not in self.cells and not PHYSICAL.match(cell):
                fail(f"{self.folder}: unknown cell {cell} of instance {instance} in instances.tsv")


class LoadedLibrary:
    def __init__(self, path, wanted):
        library = Library(path)
        self.cells = {name: library.cell(name) for name in library.spans if name in wanted}
        library.release()


# analysis of one run

class Analysis:
    def __init__(self, run):
        self.run = run
        self.level = LEVELS[run.level]
        netlist = run.netlist
        cells = run.cells
        self.kind = {name: cells[cell].kind for name, (cell, _) in netlist.instances.items()}
        self.check_instances()
        self.connect()
        self.trace_clocks()
        self.assign()
        self.check_sums()

    # instances of the netlist against instances.tsv

    def check_instances(self):
        run = self.run
        listed = set(run.rows)
        placed = set(run.netlist.instances)
        missing = sorted(placed - listed)
        if missing:
            fail(f"{run.folder}: {len(missing)} netlist instances are missing from instances.tsv, "
                 f"such as {', '.join(missing[:5])}")
        for name in sorted(placed):
            if run.rows[name][0] != run.netlist.instances[name][0]:
                fail(f"{run.folder}: instance {name} is {run.netlist.instances[name][0]} in the netlist "
                     f"but {run.rows[name][0]} in instances.tsv")

        # the netlist leaves out filler, tap and decap cells, so those are checked against the DEF
        defined = set(run.components)
        for name in sorted(listed ^ defined):
            where = "instances.tsv" if name in listed else "the DEF"
            fail(f"{run.folder}: {len(listed ^ defined)} instances are in only one of instances.tsv and the DEF, "
                 f"such as {name} in {where}")
        for name in sorted(listed):
            if run.rows[name][0] != run.components[name]:
                fail(f"{run.folder}: instance {name} is {run.components[name]} in the DEF "
                     f"but {run.rows[name][0]} in instances.tsv")
        self.physical = listed - placed
        for name in sorted(self.physical):
            if not PHYSICAL.match(run.rows[name][0]) or run.rows[name][0] in run.cells:
                fail(f"{run.folder}: instance {name} ({run.rows[name][0]}) is in instances.tsv but not in the netlist")

    # connectivity

    def connect(self):
        run = self.run
        netlist = run.netlist
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = {}
        self.outputs = {}
        self.pin_nets = {}
        self.output_ports = set()
        for port, direction in netlist.ports.items():
            for net in netlist.bits(port):
                if direction == "input":
                    self.driver[net] = ("port", net)
                else:
                    self.output_ports.add(net)
        for name, (cell_name, pins) in netlist.instances.items():
            cell = run.cells[cell_name]
            inputs, outputs = [], []
            for pin, nets in pins:
                direction = cell.direction(pin)
                nets = [net for net in nets if net is not None]
                self.pin_nets[(name, pin)] = nets
                if direction == "input":
                    for net in nets:
                        self.loads[net].append((name, pin))
                        inputs.append(net)
                elif direction == "output":
                    for net in nets:
                        if net in self.driver:
                            fail(f"{run.folder}: net {net} has two drivers, {self.driver[net]} and {name}.{pin}")
                        self.driver[net] = ("instance", name, pin)
                        outputs.append(net)
                else:
                    fail(f"{run.folder}: pin {pin} of {cell_name} has direction {direction}")
            self.inputs[name] = inputs
            self.outputs[name] = outputs

    def net_of(self, instance, pin):
        nets = self.pin_nets.get((instance, pin), [])
        return nets[0] if len(nets) == 1 else None

    # clock network

    def trace_clocks(self):
        run = self.run
        cells = {name: run.cells[cell] for name, (cell, _) in run.netlist.instances.items()}
        self.cell_of = cells
        roots = set()
        origin = {}

        def source(net):
            seen = []
            while net not in origin:
                if net in seen:
                    fail(f"{run.folder}: the clock net {net} drives itself through buffers")
                seen.append(net)
                driver = self.driver.get(net)
                if driver is None:
                    result = None
                    break
                if driver[0] == "port":
                    result = driver[1]
                    break
                instance, pin = driver[1], driver[2]
                kind = self.kind[instance]
                if kind in ("buffer", "inverter"):
                    net = self.inputs[instance][0] if self.inputs[instance] else None
                elif kind == "gate" and pin == cells[instance].gate_pins["out"]:
                    net = self.net_of(instance, cells[instance].gate_pins["clock"])
                else:
                    result = None
                    break
                if net is None:
                    result = None
                    break
            else:
                result = origin[net]
            for item in seen:
                origin[item] = result
            return result

        for name, cell in cells.items():
            pins = [cell.gate_pins["clock"]] if cell.kind == "gate" else cell.clocks
            for pin in pins:
                for net in self.pin_nets.get((name, pin), []):
                    root = source(net)
                    if root is not None:
                        roots.add(root)
        if not roots:
            fail(f"{run.folder}: no clock port reaches a clock pin")
        self.roots = sorted(roots)

        self.clock_cells = {}
        self.gates = {}
        self.sinks = {}
        self.strays = []
        for root in self.roots:
            stack = [(root, 0, None)]
            while stack:
                net, depth, gate = stack.pop()
                if net in self.output_ports:
                    self.strays.append((root, f"port {net}"))
                for instance, pin in self.loads.get(net, ()):
                    cell = cells[instance]
                    kind = cell.kind
                    if kind in ("buffer", "inverter"):
                        if instance in self.clock_cells:
                            fail(f"{run.folder}: clock buffer {instance} is reached twice")
                        self.clock_cells[instance] = (root, depth + 1)
                        for output in self.outputs[instance]:
                            stack.append((output, depth + 1, gate))
                    elif kind == "gate" and pin == cell.gate_pins["clock"]:
                        if instance in self.gates:
                            fail(f"{run.folder}: clock gate {instance} is reached twice")
                        self.gates[instance] = (root, depth + 1, gate)
                        net_out = self.net_of(instance, cell.gate_pins["out"])
                        if net_out is not None:
                            stack.append((net_out, depth + 1, instance))
                    elif kind in ("flop", "latch", "macro") and pin in cell.clocks:
                        self.sinks[(instance, pin)] = (root, depth, gate)
                    else:
                        self.strays.append((root, f"{instance}.{pin}"))

    # units

    def unit_of_name(self, instance):
        if instance.startswith("spare_"):
            return "spares"
        if "." not in instance:
            return "own" if self.kind[instance] in SEQUENTIAL else None
        first = instance.split(".")[0]
        key = re.sub(r"\[\d+\]$", "", first)
        if any(key == unit for unit, _ in self.level["units"]):
            return key
        if key in self.level["aliases"]:
            return self.level["aliases"][key]
        if any(key == block for block, _ in self.level["blocks"]):
            return "block:" + key
        fail(f"{self.run.folder}: instance {instance} lies in {first}, which is no unit of the {self.run.level}")

    def assign(self):
        run = self.run
        units = self.level["units"] + [("own", self.level["own"]), ("spares", "spare cells")]
        self.unit_order = units
        owner = {}
        for name in run.netlist.instances:
            if name in self.clock_cells:
                owner[name] = "clock"
            elif name.startswith("spare_") or "." in name or self.kind[name] in SEQUENTIAL + ("macro",):
                owner[name] = self.unit_of_name(name)
        self.owner = owner

        # registers that logic can reach
        bits = {}
        masks = defaultdict(int)
        for name in run.netlist.instances:
            kind = self.kind[name]
            unit = owner.get(name)
            if kind in SEQUENTIAL or (kind == "macro" and unit and not unit.startswith("block:")):
                bits[name] = len(bits)
                masks[unit] |= 1 << bits[name]
        boundary = {name for name in run.netlist.instances if (owner.get(name) or "").startswith("block:")}
        traversable = {name for name, kind in self.kind.items()
                       if kind in ("buffer", "inverter", "tie", "logic") and name not in self.clock_cells}

        def successors(instance):
            for net in self.outputs[instance]:
                for load, _ in self.loads.get(net, ()):
                    if load in traversable:
                        yield load

        def predecessors(instance):
            for net in self.inputs[instance]:
                driver = self.driver.get(net)
                if driver and driver[0] == "instance" and driver[1] in traversable:
                    yield driver[1]

        def forward(instance, memo):
            mask, port = 0, False
            for net in self.outputs[instance]:
                if net in self.output_ports:
                    port = True
                for load, _ in self.loads.get(net, ()):
                    if load in bits:
                        mask |= 1 << bits[load]
                    elif load in traversable:
                        child_mask, child_port = memo[load]
                        mask |= child_mask
                        port = port or child_port
                    elif load in boundary:
                        port = True
            return mask, port

        def backward(instance, memo):
            mask, port = 0, False
            for net in self.inputs[instance]:
                driver = self.driver.get(net)
                if driver is None:
                    continue
                if driver[0] == "port":
                    port = True
                elif driver[1] in bits and self.kind[driver[1]] != "gate":
                    mask |= 1 << bits[driver[1]]
                elif driver[1] in traversable:
                    child_mask, child_port = memo[driver[1]]
                    mask |= child_mask
                    port = port or child_port
                elif driver[1] in boundary:
                    port = True
            return mask, port

        def cone(start, neighbours, combine, memo):
            if start in memo:
                return memo[start]
            stack = [(start, neighbours(start))]
            path = {start}
            while stack:
                instance, pending = stack[-1]
                for child in pending:
                    if child in memo:
                        continue
                    if child in path:
                        fail(f"{run.folder}: a combinational loop passes {child}")
                    path.add(child)
                    stack.append((child, neighbours(child)))
                    break
                else:
                    stack.pop()
                    path.discard(instance)
                    memo[instance] = combine(instance, memo)
            return memo[start]

        def vote(mask):
            counts = [((mask & masks[key]).bit_count(), -position, key) for position, (key, _) in enumerate(units)]
            best = max(counts)
            ties = sum(1 for count in counts if count[0] == best[0])
            return best[2], ties > 1

        ahead, behind = {}, {}
        self.by_fanout = self.by_fanin = self.ties = 0
        self.unassigned = []
        for name in sorted(traversable):
            if name in owner:
                continue
            mask, _ = cone(name, successors, forward, ahead)
            if mask:
                owner[name], tied = vote(mask)
                self.by_fanout += 1
            else:
                mask, _ = cone(name, predecessors, backward, behind)
                if mask:
                    owner[name], tied = vote(mask)
                    self.by_fanin += 1
                else:
                    owner[name], tied = "unassigned", False
                    self.unassigned.append(name)
            self.ties += tied
        for name in run.netlist.instances:
            if name not in owner or owner[name] is None:
                fail(f"{run.folder}: instance {name} ({self.kind[name]}) was given no row")

    # rows of the power table

    def row_of(self, instance):
        if instance not in self.run.netlist.instances:
            return "physical"
        if instance in self.clock_cells:
            return "clock"
        unit = self.owner[instance]
        if self.kind[instance] == "macro":
            if unit.startswith("block:"):
                return unit
            return "macro:" + unit
        return unit

    def row_keys(self):
        keys = [key for key, _ in self.level["units"]] + ["own", "clock"]
        keys += ["macro:" + key for key, _ in self.level["macros"]]
        keys += ["block:" + key for key, _ in self.level["blocks"]]
        keys += ["spares", "physical", "unassigned"]
        return keys

    def check_sums(self):
        run = self.run
        rows = defaultdict(lambda: [[], [], [], []])
        self.members = defaultdict(list)
        known = set(self.row_keys())
        for instance, (_, values) in run.rows.items():
            key = self.row_of(instance)
            if key not in known:
                fail(f"{run.folder}: instance {instance} falls in row {key}, which the {run.level} has not")
            self.members[key].append(instance)
            for column, value in enumerate(values):
                rows[key][column].append(value)
        self.sums = {key: [math.fsum(column) for column in columns] for key, columns in rows.items()}
        self.total = [math.fsum(values[column] for _, values in run.rows.values()) for column in range(4)]
        for column, name in enumerate(("internal", "switching", "leakage", "total")):
            rows_sum = math.fsum(self.sums[key][column] for key in self.sums)
            if abs(rows_sum - self.total[column]) * 1e3 > 1e-6:
                fail(f"{run.folder}: the {name} power of the rows, {rows_sum * 1e3:.9f} mW, differs from "
                     f"instances.tsv's {self.total[column] * 1e3:.9f} mW")
        parts = math.fsum(self.total[:3])
        if abs(parts - self.total[3]) * 1e3 > 1e-6:
            fail(f"{run.folder}: internal, switching and leakage add up to {parts * 1e3:.9f} mW but the "
                 f"total column of instances.tsv to {self.total[3] * 1e3:.9f} mW")

    def modelled(self, key):
        # physical cells and abstract blocks have no power model, so their zero in instances.tsv is no figure
        instances = self.members.get(key, [])
        return all(instance in self.run.netlist.instances and self.cell_of[instance].modelled for instance in instances)

    # clock pins

    def activity_of(self, instance, pin):
        name = f"{instance}.{pin}"
        if name not in self.run.activity:
            fail(f"{self.run.folder}: no activity for {name}")
        return self.run.activity[name]

    def clock_pin_power(self, instance, pin, slew):
        cell = self.cell_of[instance]
        density, _ = self.activity_of(instance, pin)
        energy = clock_pin_energy(cell, pin, slew, lambda name: self.activity_of(instance, name)[1])
        return density / 2 * energy


# tables

def milliwatts(watts):
    value = watts * 1e3
    if value == 0:
        return "0"
    if abs(value) >= 0.01:
        return f"{value:.4f}"
    return f"{value:.3g}"


def share(part, whole):
    return f"{100 * part / whole:.1f}" if whole else "n/a"


class Table:
    def __init__(self, title, header):
        self.title = title
        self.header = header
        self.rows = []

    def add(self, row):
        if len(row) != len(self.header):
            raise AssertionError(f"{self.title}: row of {len(row)} cells for {len(self.header)} columns")
        self.rows.append([str(cell) for cell in row])


def unit_table(analyses):
    first = analyses[0]
    labels = dict(first.level["units"])
    labels.update({
        "own": first.level["own"], "clock": "clock tree (buffers and inverters)", "spares": "spare cells (spare_*)",
        "physical": "filler, tap and decap cells", "unassigned": "unassigned"})
    labels.update({"macro:" + key: label for key, label in first.level["macros"]})
    labels.update({"block:" + key: label for key, label in first.level["blocks"]})
    header = ["unit"]
    for analysis in analyses:
        header += [f"{analysis.run.label} {column}" for column in
                   ("cells", "internal mW", "switching mW", "leakage mW", "total mW")]
    result = Table("Power by unit", header)
    for key in first.row_keys():
        row = [labels[key]]
        for analysis in analyses:
            count = len(analysis.members.get(key, []))
            if count and not analysis.modelled(key):
                row += [count] + ["n/a"] * 4
            elif count:
                row += [count] + [milliwatts(value) for value in analysis.sums[key]]
            else:
                row += [0] + ["-"] * 4
        result.add(row)
    row = ["total of instances.tsv"]
    for analysis in analyses:
        row += [len(analysis.run.rows)] + [milliwatts(value) for value in analysis.total]
    result.add(row)
    return result


def figure_table(analyses):
    result = Table("Sign-off figure", ["item"] + [analysis.run.label for analysis in analyses])
    row = ["instances.tsv total, mW"]
    row += [milliwatts(analysis.total[3]) for analysis in analyses]
    result.add(row)
    row = ["report.json power_mw, mW"]
    for analysis in analyses:
        figure = analysis.run.figures.get("power_mw")
        row.append(f"{figure:.4f}" if isinstance(figure, (int, float)) else "not in report.json")
    result.add(row)
    row = ["added by the sign-off outside instances.tsv, mW"]
    for analysis in analyses:
        figure = analysis.run.figures.get("power_mw")
        row.append(f"{figure - analysis.total[3] * 1e3:.4f}" if isinstance(figure, (int, float)) else "n/a")
    result.add(row)
    row = ["logic cells given a unit by fan-out, by fan-in, with a tie"]
    row += [f"{analysis.by_fanout}, {analysis.by_fanin}, {analysis.ties}" for analysis in analyses]
    result.add(row)
    row = ["logic cells left unassigned"]
    row += [f"{len(analysis.unassigned)}" for analysis in analyses]
    result.add(row)
    return result


def gating_tables(analyses):
    first = analyses[0]
    header = ["unit"]
    for analysis in analyses:
        header += [f"{analysis.run.label} {column}" for column in ("gated", "from root", "not on the tree", "all")]
    per_unit = Table("Flops behind clock gates", header)
    counts = []
    for analysis in analyses:
        count = defaultdict(Counter)
        for name, kind in analysis.kind.items():
            if kind not in ("flop", "latch"):
                continue
            unit = analysis.owner[name]
            for pin in analysis.cell_of[name].clocks:
                sink = analysis.sinks.get((name, pin))
                state = "not on the tree" if sink is None else ("gated" if sink[2] else "from root")
                count[unit][state] += 1
        macros = Counter()
        for name, kind in analysis.kind.items():
            if kind != "macro":
                continue
            for pin in analysis.cell_of[name].clocks:
                sink = analysis.sinks.get((name, pin))
                state = "not on the tree" if sink is None else ("gated" if sink[2] else "from root")
                macros[state] += 1
        counts.append((count, macros))
    for key, label in first.unit_order:
        row = [label]
        for count, _ in counts:
            tally = count[key]
            row += [tally["gated"], tally["from root"], tally["not on the tree"], sum(tally.values())]
        per_unit.add(row)
    row = ["all flops"]
    for count, _ in counts:
        total = Counter()
        for unit in count.values():
            total.update(unit)
        row += [total["gated"], total["from root"], total["not on the tree"], sum(total.values())]
    per_unit.add(row)
    row = ["macro clock pins"]
    for _, macros in counts:
        row += [macros["gated"], macros["from root"], macros["not on the tree"], sum(macros.values())]
    per_unit.add(row)

    header = ["clock gate"]
    for analysis in analyses:
        header += [f"{analysis.run.label} {column}" for column in
                   ("cell", "flops", "macro pins", "enable duty", "enable toggles/us", "power mW")]
    per_gate = Table("Clock gates", header)
    names = sorted({name for analysis in analyses for name, kind in analysis.kind.items() if kind == "gate"})
    for name in names:
        row = [name]
        for analysis in analyses:
            if name not in analysis.kind:
                row += ["absent"] + ["-"] * 5
                continue
            flops = sum(1 for (instance, _), sink in analysis.sinks.items()
                        if sink[2] == name and analysis.kind[instance] in ("flop", "latch"))
            macros = sum(1 for (instance, _), sink in analysis.sinks.items()
                         if sink[2] == name and analysis.kind[instance] == "macro")
            cell = analysis.cell_of[name]
            density, duty = analysis.activity_of(name, cell.gate_pins["enable"])
            power = analysis.run.rows[name][1][3]
            row += [cell.name.replace("_ASAP7_75t", ""), flops, macros, f"{duty:.5f}", f"{density / 1e6:.3f}",
                    milliwatts(power)]
        per_gate.add(row)
    return per_unit, per_gate


def clock_tables(analyses):
    kinds = set()
    for analysis in analyses:
        for name in analysis.clock_cells:
            kinds.add(analysis.cell_of[name].name)
    header = ["cell", "VT"]
    for analysis in analyses:
        header += [f"{analysis.run.label} {column}" for column in
                   ("count", "area um2", "internal mW", "switching mW", "leakage mW")]
    by_cell = Table("Clock tree buffers and inverters", header)

    def sort_key(cell):
        match = STANDARD.match(cell)
        return (match.group(1), match.group(2)) if match else (cell, "")

    for cell in sorted(kinds, key=sort_key):
        match = STANDARD.match(cell)
        row = [match.group(1), THRESHOLDS[match.group(2)]]
        for analysis in analyses:
            members = [name for name in analysis.clock_cells if analysis.cell_of[name].name == cell]
            if not members:
                row += [0, "-", "-", "-", "-"]
                continue
            area = sum(analysis.cell_of[name].area for name in members)
            power = [math.fsum(analysis.run.rows[name][1][column] for name in members) for column in range(3)]
            row += [len(members), f"{area:.3f}"] + [milliwatts(value) for value in power]
        by_cell.add(row)

    summary = Table("Clock tree summary", ["item"] + [analysis.run.label for analysis in analyses])
    lines = defaultdict(list)
    for analysis in analyses:
        run = analysis.run
        buffers = list(analysis.clock_cells)
        gates = [name for name, kind in analysis.kind.items() if kind == "gate"]
        buffer_power = math.fsum(run.rows[name][1][3] for name in buffers)
        gate_power = math.fsum(run.rows[name][1][3] for name in gates)
        lines["root ports"].append(", ".join(analysis.roots))
        lines["buffers and inverters"].append(len(buffers))
        lines["buffer and inverter area, um2"].append(f"{sum(analysis.cell_of[name].area for name in buffers):.3f}")
        lines["buffer and inverter power, mW"].append(milliwatts(buffer_power))
        lines["clock gates"].append(len(gates))
        lines["clock gate area, um2"].append(f"{sum(analysis.cell_of[name].area for name in gates):.3f}")
        lines["clock gate power, mW"].append(milliwatts(gate_power))
        levels = []
        for root in analysis.roots:
            depths = [sink[1] for sink in analysis.sinks.values() if sink[0] == root]
            levels.append(f"{root} {min(depths)} to {max(depths)}" if depths else f"{root} no sinks")
        lines["cells from root port to sink (buffers, inverters, gates), min to max"].append("; ".join(levels))
        strays = [item for _, item in analysis.strays]
        lines["clock nets reaching a data pin, logic or a port"].append(
            f"{len(strays)}: {', '.join(strays[:3])}" if strays else 0)

        slew = run.figures.get("clock_slew_ps", CLOCK_SLEW_PS)
        if not isinstance(slew, (int, float)):
            fail(f"{run.folder}: report.json has no clock_slew_ps for the clock pin power, and --clock-slew-ps is unset")
        flop_power = 0.0
        worst = None
        checked = 0
        for (instance, pin), sink in analysis.sinks.items():
            kind = analysis.kind[instance]
            if kind not in ("flop", "latch"):
                continue
            power = analysis.clock_pin_power(instance, pin, slew * 1e-12)
            flop_power += power
            # a flop whose only toggling pin is its clock shows the estimate against the timer's own figure
            cell = analysis.cell_of[instance]
            others = [name for name in cell.inputs + cell.outputs
                      if name != pin and (instance, name) in analysis.pin_nets]
            quiet = all(analysis.activity_of(instance, name)[0] == 0 for name in others)
            if quiet and analysis.activity_of(instance, pin)[0] > 0:
                internal = run.rows[instance][1][0]
                error = abs(power - internal) / internal
                worst = error if worst is None else max(worst, error)
                checked += 1
        macro_power = 0.0
        macro_known = True
        macro_pins = 0
        for (instance, pin), sink in analysis.sinks.items():
            if analysis.kind[instance] != "macro":
                continue
            macro_pins += 1
            if not analysis.cell_of[instance].modelled:
                macro_known = False
                continue
            macro_power += analysis.clock_pin_power(instance, pin, slew * 1e-12)
        counted = buffer_power + gate_power + flop_power
        lines["flop clock pins, internal (Liberty at the report's clock slew), mW"].append(milliwatts(flop_power))
        lines["estimate against flops whose only toggling pin is the clock: flops, worst error %"].append(
            f"{checked}, {100 * worst:.2f}" if checked else "no such flop, unchecked")
        if not macro_pins:
            macro_text = "no macro clock pins"
        elif not macro_known:
            macro_text = "n/a, no power model"
        else:
            macro_text = milliwatts(macro_power)
        lines["macro clock pins, internal (Liberty), not counted, mW"].append(macro_text)
        lines["clock network counted (buffers, gates, flop clock pins), mW"].append(milliwatts(counted))
        lines["total of instances.tsv, mW"].append(milliwatts(analysis.total[3]))
        lines["clock network share of the total, %"].append(share(counted, analysis.total[3]))
        lines["buffers and gates only, share of the total, %"].append(
            share(buffer_power + gate_power, analysis.total[3]))
    for item, values in lines.items():
        summary.add([item] + values)
    return by_cell, summary


def threshold_table(analyses):
    header = ["VT"]
    for analysis in analyses:
        header += [f"{analysis.run.label} {column}" for column in ("cells", "cells %", "power mW", "power %")]
    result = Table("Threshold voltage mix of the standard cells", header)
    tallies = []
    for analysis in analyses:
        count, power, physical = Counter(), defaultdict(float), Counter()
        for instance, (cell, values) in analysis.run.rows.items():
            match = STANDARD.match(cell)
            if instance in analysis.physical:
                physical[THRESHOLDS[match.group(2)]] += 1
            elif match:
                count[THRESHOLDS[match.group(2)]] += 1
                power[THRESHOLDS[match.group(2)]] += values[3]
        tallies.append((count, power, physical))
    for threshold in ("RVT", "LVT", "SLVT", "SRAM"):
        if not any(count[threshold] or physical[threshold] for count, _, physical in tallies):
            continue
        row = [threshold]
        for count, power, _ in tallies:
            cells = sum(count.values())
            watts = sum(power.values())
            row += [count[threshold], share(count[threshold], cells),
                    milliwatts(power[threshold]), share(power[threshold], watts)]
        result.add(row)
    row = ["all standard cells"]
    for count, power, _ in tallies:
        row += [sum(count.values()), "100.0", milliwatts(sum(power.values())), "100.0"]
    result.add(row)
    for threshold in ("RVT", "LVT", "SLVT", "SRAM"):
        if not any(physical[threshold] for _, _, physical in tallies):
            continue
        row = [f"{threshold} filler, tap and decap (no power model)"]
        for _, _, physical in tallies:
            row += [physical[threshold], "-", "n/a", "-"]
        result.add(row)
    return result


def write_rst(tables, runs, out):
    title = "Power of " + ", ".join(runs)
    out.write(f"{title}\n{'=' * len(title)}\n")
    for table in tables:
        out.write(f"\n{table.title}\n{'-' * len(table.title)}\n\n.. list-table::\n   :header-rows: 1\n\n")
        for row in [table.header] + table.rows:
            out.write(f"   * - {row[0]}\n")
            for cell in row[1:]:
                out.write(f"     - {cell}\n")


def write_csv(tables, out):
    writer = csv.writer(out, lineterminator="\n")
    for position, table in enumerate(tables):
        if position:
            writer.writerow([])
        writer.writerow([table.title])
        writer.writerow(table.header)
        writer.writerows(table.rows)


def main():
    parser = argparse.ArgumentParser(description="Break the power of sign-off runs down by unit, clock gating, "
                                                 "clock tree and threshold voltage.")
    parser.add_argument("--run", action="append", required=True, type=Path, help="sign-off run folder, may repeat")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--format", default="rst", choices=("rst", "csv"))
    parser.add_argument("--out", type=Path)
    parser.add_argument("--clock-slew-ps", type=float,
                        help="clock slew for runs that judged power alone, taken from the full run of the same layout")
    args = parser.parse_args()
    global CLOCK_SLEW_PS
    CLOCK_SLEW_PS = args.clock_slew_ps

    try:
        runs = [Run(folder, args.level) for folder in args.run]
        if len({run.label for run in runs}) < len(runs):
            for run in runs:
                run.label = f"{run.folder.parent.parent.name}/{run.folder.name}"
        wanted = defaultdict(set)
        for run in runs:
            for path in run.library_paths:
                wanted[path] |= run.needed()
        libraries = {path: LoadedLibrary(path, cells) for path, cells in wanted.items()}
        for run in runs:
            run.bind(libraries)
        analyses = [Analysis(run) for run in runs]
        tables = [unit_table(analyses), figure_table(analyses)]
        tables += gating_tables(analyses)
        tables += clock_tables(analyses)
        tables.append(threshold_table(analyses))
    except Failure as error:
        sys.exit(f"power_report: {error}")

    buffer = io.StringIO()
    if args.format == "rst":
        write_rst(tables, [run.label for run in runs], buffer)
    else:
        write_csv(tables, buffer)
    if args.out:
        args.out.write_text(buffer.getvalue())
    else:
        sys.stdout.write(buffer.getvalue())


if __name__ == "__main__":
    main()
