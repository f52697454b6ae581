#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import re
import shlex
import subprocess
import sys
from pathlib import Path

CLOCKS = ("clk", "cfg_clk")
HELD_HIGH = ("scan_en", "test_mode", "rst_n", "cfg_rst_n")
WALK = [1] + [0] * 31 + [0] + [1] * 31
TAIL = 16
REPORTED = 5

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def read_netlist(path):
    """Ports and instances (name to cell) of every module of a netlist."""
    modules = {}
    module = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "module":
            module = {"ports": [], "cells": {}}
            modules[words[1].split("(")[0]] = module
            continue
        if module is None:
            continue
        port = PORT.match(line)
        if port:
            width = abs(int(port.group(2)) - int(port.group(3))) + 1 if port.group(2) else 0
            module["ports"].append((port.group(1), port.group(4), width))
            continue
        instance = INSTANCE.match(line)
        if instance and instance.group(1) not in KEYWORDS:
            module["cells"][instance.group(2).lstrip("\\")] = instance.group(1)
    return modules


def is_scan_flop(cell):
    """ASAP7's scan flops have QN alone, so each of them inverts the bit that it shifts."""
    return bool(cell) and cell.startswith(("SDFH", "SDFL"))


def read_chains(path):
    """Elements of every chain in shift order: flops, and at the top the chain ports and the tiles' chain pins."""
    chains = {}
    with open(path) as handle:
        reader = csv.reader(handle)
        next(reader)
        for chain, position, element in reader:
            chains.setdefault(int(chain), []).append((int(position), element))
    for chain, rows in chains.items():
        positions = [position for position, _ in sorted(rows)]
        if positions != list(range(len(rows))):
            raise SystemExit(f"{path}: chain {chain} has positions that are not 0 to {len(rows) - 1}")
        chains[chain] = [element for _, element in sorted(rows)]
    return chains


def level_chains(args, modules, top):
    """Every chain as a list of (path, cell) from scan_in to scan_out, with the tiles' chains spliced in."""
    problems = []
    cells = modules[top]["cells"]
    tile_chains = read_chains(args.tile_chains) if args.tile_chains else {}
    chains = {}
    for chain, elements in read_chains(args.chains).items():
        path = []
        for element in elements:
            if re.fullmatch(rf"scan_(in|out)\[{chain}\]", element):
                continue
            pin = re.fullmatch(r"(.+)/scan_(in|out)\[(\d+)\]", element)
            if pin:
                instance, direction, inner_chain = pin.group(1), pin.group(2), int(pin.group(3))
                cell = cells.get(instance)
                if cell not in modules:
                    problems.append(f"chain {chain}: {element} is not a pin of a block with a netlist")
                elif inner_chain not in tile_chains:
                    problems.append(f"chain {chain}: no chain {inner_chain} in {args.tile_chains} for {element}")
                elif direction == "in":
                    inner = modules[cell]["cells"]
                    path += [([instance, flop], inner.get(flop)) for flop in tile_chains[inner_chain]]
                continue
            path.append(([element], cells.get(element)))
        chains[chain] = path
    return chains, problems


def coverage_problems(chains, modules, top, off_chain=()):
    """Every scan flop of the netlist lies on exactly one chain, and every chain entry is a scan flop. Flops whose
    name matches a pattern of off_chain, the spare cells, must stay off every chain."""
    problems = []
    spares = []
    seen = {}
    for chain, path in chains.items():
        for names, cell in path:
            key = ".".join(names)
            if cell is None:
                problems.append(f"chain {chain}: {key} is not in the netlist")
            elif not is_scan_flop(cell):
                problems.append(f"chain {chain}: {key} is a {cell}, not a scan flop")
            if any(fnmatch.fnmatchcase(names[-1], pattern) for pattern in off_chain):
                problems.append(f"chain {chain}: {key} is a spare cell")
            if key in seen:
                problems.append(f"{key} stands on chain {seen[key]} and chain {chain}")
            seen[key] = chain

    def walk(module, prefix):
        for name, cell in modules[module]["cells"].items():
            if cell in modules:
                walk(cell, prefix + [name])
            elif is_scan_flop(cell) and ".".join(prefix + [name]) not in seen:
                if any(fnmatch.fnmatchcase(name, pattern) for pattern in off_chain):
                    spares.append(".".join(prefix + [name]))
                else:
                    problems.append(f"{'.'.join(prefix + [name])} is a scan flop on no chain")

    walk(top, [])
    if off_chain:
        print(f"netlist: {len(spares)} spare scan flops off every chain, as {' '.join(off_chain)} allows")
    return problems


def prbs(seed, count):
    """PRBS23 (x^23 + x^18 + 1) from a nonzero seed."""
    state = seed & 0x7FFFFF or 1
    bits = []
    for _ in range(count):
        bit = ((state >> 22) ^ (state >> 17)) & 1
        state = ((state << 1) | bit) & 0x7FFFFF
        bits.append(bit)
    return bits


def escaped(names):
    return ".".join(f"\\{name} " for name in names)


def write_bench(folder, top, ports, chains, cycles, stimulus):
    memory = {name: folder / name for name in ("stimulus.mem", "expected.mem", "capture.txt")}
    count = len(chains)
    widths = {name: width for _, name, width in ports}
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    lines.append(f"  localparam int CHAINS = {count};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append("")
    for clock in CLOCKS:
        if any(name == clock for _, name, _ in ports):
            lines.append(f"  logic {clock} = 1'b0;")
    lines += [
        "  logic [CHAINS-1:0] scan_in;",
        "  wire [CHAINS-1:0] scan_out;",
        "  logic [CHAINS-1:0] stimulus [0:CYCLES-1];",
        "  logic [CHAINS-1:0] expected [0:CYCLES-1];",
        "  int output_errors [CHAINS];",
        "  int flop_errors [CHAINS];",
        "  int capture;",
        "",
    ]

    # device with every other input held
    connections = []
    for direction, name, width in ports:
        if name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction != "input":
            connections.append(f".{name}()")
        elif name in CLOCKS:
            connections.append(f".{name}({name})")
        elif name in HELD_HIGH:
            connections.append(f".{name}({max(width, 1)}'b{'1' * max(width, 1)})")
        else:
            connections.append(f".{name}('0)")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append("")
    if widths.get("scan_in") != count or widths.get("scan_out") != count:
        raise SystemExit(f"{top} has {widths.get('scan_in')} scan inputs and {widths.get('scan_out')} scan outputs, "
                         f"and the chain file {count} chains")

    # flop check after the last shift
    lines += [
        "  task automatic check_flop(int chain, int position, logic value, logic want, string name);",
        "    if (value !== want) begin",
        "      flop_errors[chain]++;",
        f"      if (flop_errors[chain] <= {REPORTED})",
        "        $display(\"chain %0d position %0d: %s holds %b, expected %b\", chain, position, name, value, want);",
        "    end",
        "  endtask",
        "",
        "  task automatic check_flops();",
    ]
    for chain, path in sorted(chains.items()):
        parity = 0
        for position, (names, cell) in enumerate(path):
            parity ^= is_scan_flop(cell)
            if cell is None:
                continue
            want = stimulus[chain][cycles - 1 - position] ^ parity
            reference = f"dut.{escaped(names)}.QN"
            lines.append(f"    check_flop({chain}, {position}, {reference}, 1'b{want}, \"{'.'.join(names)}\");")
    lines += ["  endtask", ""]

    # shift: inputs change with both clocks low, each clock rises once a cycle, outputs are read at the cycle's end
    rise = "; ".join(f"{clock} = 1'b1" for clock in CLOCKS if any(name == clock for _, name, _ in ports))
    fall = "; ".join(f"{clock} = 1'b0" for clock in CLOCKS if any(name == clock for _, name, _ in ports))
    lines += [
        "  initial begin",
        "    int failed;",
        f"    $readmemb(\"{memory['stimulus.mem']}\", stimulus);",
        f"    $readmemb(\"{memory['expected.mem']}\", expected);",
        f"    capture = $fopen(\"{memory['capture.txt']}\", \"w\");",
        "    for (int t = 0; t < CYCLES; t++) begin",
        "      scan_in = stimulus[t];",
        f"      #2 {rise};",
        f"      #5 {fall};",
        "      #3;",
        "      $fwrite(capture, \"%b\\n\", scan_out);",
        "      for (int c = 0; c < CHAINS; c++) begin",
        "        if (expected[t][c] !== 1'bx && scan_out[c] !== expected[t][c]) begin",
        "          output_errors[c]++;",
        f"          if (output_errors[c] <= {REPORTED})",
        "            $display(\"chain %0d cycle %0d: scan_out %b, expected %b\", c, t, scan_out[c], expected[t][c]);",
        "        end",
        "      end",
        "    end",
        "    $fclose(capture);",
        "    check_flops();",
        "    failed = 0;",
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      $display(\"CHAIN %0d output_errors %0d flop_errors %0d\", c, output_errors[c], flop_errors[c]);",
        "      failed += output_errors[c] + flop_errors[c];",
        "    end",
        "    if (failed == 0)",
        "      $display(\"SCAN PASS\");",
        "    else",
        "      $error(\"SCAN FAIL\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    (folder / "scan_shift_tb.sv").write_text("\n".join(lines) + "\n")


def shift_length(inputs, outputs, least_window):
    """Delays d at which every output bit read after cycle d-1 equals input d-1 cycles before, or its complement."""
    cycles = len(outputs)
    known = sum(1 << t for t, bit in enumerate(outputs) if bit in "01")
    ones = sum(1 << t for t, bit in enumerate(outputs) if bit == "1")
    driven = sum(bit << t for t, bit in enumerate(inputs))
    found = []
    for delay in range(1, cycles - least_window + 1):
        window = ((1 << cycles) - 1) >> (delay - 1) << (delay - 1)
        if known & window != window:
            continue
        shifted = (driven << (delay - 1)) & window
        difference = (ones ^ shifted) & window
        if difference == 0:
            found.append((delay, 0))
        elif difference == window:
            found.append((delay, 1))
    return found


def flavour_copy(source, target):
    """The kit has models of the regular threshold cells alone; the others share their function."""
    text = Path(source).read_text()
    text = re.sub(r"(_ASAP7_75t_)(?:L|SL)\b", r"\1R", text)
    Path(target).write_text("`timescale 1ns/1ps\n" + text)


def main():
    parser = argparse.ArgumentParser(description="shift patterns through every scan chain of a stitched netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--tile-netlist")
    parser.add_argument("--tile-chains")
    parser.add_argument("--models", nargs="+", default=[], help="models of the macros and of own cells")
    parser.add_argument("--library", nargs="+", default=[], help="the kit's cell models, read as a library")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command that takes a top module and a file list")
    parser.add_argument("--off-chain", nargs="+", default=[], help="name patterns of spare flops, kept off the chains")
    args = parser.parse_args()

    folder = Path(args.work).resolve()
    folder.mkdir(parents=True, exist_ok=True)

    # netlists and chains
    netlists = [args.netlist] + ([args.tile_netlist] if args.tile_netlist else [])
    modules = {}
    for netlist in netlists:
        modules.update(read_netlist(netlist))
    if args.top not in modules:
        raise SystemExit(f"{args.netlist}: no module {args.top}")
    chains, problems = level_chains(args, modules, args.top)
    problems += coverage_problems(chains, modules, args.top, args.off_chain)
    count = len(chains)
    if sorted(chains) != list(range(count)):
        problems.append(f"chains are numbered {sorted(chains)}, not 0 to {count - 1}")
    for problem in problems[:50]:
        print(f"netlist: {problem}")
    if len(problems) > 50:
        print(f"netlist: {len(problems) - 50} more")
    lengths = {chain: len(path) for chain, path in chains.items()}
    print(f"{args.top}: {count} chains, {sum(lengths.values())} flops, lengths "
          + " ".join(str(lengths[chain]) for chain in sorted(lengths)))

    # patterns: a walking one and a walking zero, then a pseudo-random sequence, long enough that more than a
    # chain's length of it reaches scan_out after the chain has filled
    longest = max(lengths.values())
    cycles = 2 * longest + len(WALK) + TAIL
    stimulus = {chain: WALK + prbs(0x2A5F3 * (chain + 1), cycles - len(WALK)) for chain in chains}
    parity = {chain: sum(is_scan_flop(cell) for _, cell in path) % 2 for chain, path in chains.items()}
    expected = {}
    for chain in chains:
        length = lengths[chain]
        expected[chain] = ["x" if t + 1 < length else str(stimulus[chain][t + 1 - length] ^ parity[chain])
                           for t in range(cycles)]
    order = sorted(chains, reverse=True)
    (folder / "stimulus.mem").write_text("".join("".join(str(stimulus[c][t]) for c in order) + "\n"
                                                 for t in range(cycles)))
    (folder / "expected.mem").write_text("".join("".join(expected[c][t] for c in order) + "\n"
                                                 for t in range(cycles)))

    # bench and file list
    write_bench(folder, args.top, modules[args.top]["ports"], chains, cycles, stimulus)
    files = []
    for index, netlist in enumerate(netlists):
        copy = folder / f"netlist{index}.v"
        flavour_copy(netlist, copy)
        files.append(str(copy))
    files += [str(Path(model).resolve()) for model in args.models]
    files += [f"-v {Path(model).resolve()}" for model in args.library]
    files.append(str(folder / "scan_shift_tb.sv"))
    (folder / "files.f").write_text("\n".join(files) + "\n")

    # simulation
    print(f"{args.top}: {cycles} shift cycles")
    log = folder / "simulation.log"
    command = f"{args.simulator} scan_shift_tb {shlex.quote(str(folder / 'files.f'))}"
    with open(log, "w") as handle:
        run = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT)
    text = log.read_text()
    for line in text.splitlines():
        if line.startswith("chain "):
            print(line)

    # lengths seen at scan_out
    failed = bool(problems)
    results = dict((int(m.group(1)), (int(m.group(2)), int(m.group(3))))
                   for m in re.finditer(r"^CHAIN (\d+) output_errors (\d+) flop_errors (\d+)", text, re.M))
    capture = folder / "capture.txt"
    rows = capture.read_text().split() if capture.exists() else []
    print(f"{'chain':>5} {'listed':>7} {'seen':>7} {'output errors':>14} {'flop errors':>12}  result")
    for chain in sorted(chains):
        outputs = "".join(row[order.index(chain)] for row in rows) if len(rows) == cycles else ""
        seen = shift_length(stimulus[chain], outputs, len(WALK)) if outputs else []
        seen_text = ",".join(str(delay) for delay, _ in seen) or "none"
        output_errors, flop_errors = results.get(chain, (None, None))
        good = (seen == [(lengths[chain], parity[chain])] and output_errors == 0 and flop_errors == 0)
        failed |= not good
        print(f"{chain:>5} {lengths[chain]:>7} {seen_text:>7} {str(output_errors):>14} {str(flop_errors):>12}  "
              f"{'pass' if good else 'FAIL'}")
    if run.returncode != 0 or "SCAN PASS" not in text:
        print(f"the simulator ended with {run.returncode}; see {log}")
        failed = True
    print(f"SCAN SHIFT {'FAIL' if failed else 'PASS'}: {args.top}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
