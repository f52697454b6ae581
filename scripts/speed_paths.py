#!/usr/bin/env python3
import argparse
import os
import re
import sys

# Rules are tried in order and the first that matches names the class. A rule gives a pattern for the endpoint, the
# startpoint or both. A name without "/" is a port of the level.
PORT = r"^[^/]+$"
TILE_PIN = r"^g_tile\[\d+\]\.u_tile/"
RESET_SYNC = r"^u_(core_reset|cfg_reset|ring_reset_core|core_reset_ring)_sync\."

TILE_CLASSES = [
    "root gate enable",
    "port inputs",
    "macro outputs",
    "MAC operand",
    "MAC product",
    "MAC sum rows",
    "MAC adder levels",
    "MAC half sums",
    "partial sum",
    "requantizer",
    "control",
    "clock gate enables",
    "outputs to ports",
    "scan chain",
]

TILE_RULES = [
    ("root gate enable", r"^u_root_gate\.", None),
    ("clock gate enables", r"\.u_icg/ENA$", None),
    ("outputs to ports", PORT, None),
    ("scan chain", r"/SI$", None),
    ("port inputs", None, PORT),
    ("macro outputs", None, r"\.u_macro/"),
    ("MAC operand", r"^u_mac_array\.(operand_q|exchange_q)\[", None),
    ("MAC product", r"^u_mac_array\.product_q\[", None),
    ("MAC sum rows", r"^u_mac_array\.(sum_row_q|carry_row_q)\[", None),
    ("MAC adder levels", r"^u_mac_array\.g_level\[\d+\]\.sum_q\[", None),
    ("MAC half sums", r"^u_mac_array\.g_half(_dot)?\.", None),
    ("partial sum", r"^u_psum\.", None),
    ("requantizer", r"^u_requant\.", None),
    ("control", r"^(u_ctrl|u_ring|u_wbuf)\.", None),
    ("control", r"^(idle_count_q\[\d+\]|reset_n_q)\$", None),
]

TOP_CLASSES = [
    "R1 to R2",
    "R2 to R3",
    "R3 to R4",
    "R3 to output FIFO",
    "R4 to R5",
    "exchange control",
    "input stream",
    "output stream",
    "sequencer",
    "reset",
    "register ring",
    "ring crossing",
    "tile inputs",
    "tile outputs",
    "clock gate enables",
    "scan ports",
    "scan chain",
]

TOP_RULES = [
    ("scan ports", None, r"^scan_in\[\d+\]$"),
    ("scan ports", r"^scan_out\[\d+\]$", None),
    ("scan chain", r"/SI$", None),
    ("scan chain", TILE_PIN + r"scan_in\[", None),
    ("R4 to R5", TILE_PIN + r"xb_data\[", None),
    ("R1 to R2", None, TILE_PIN + r"xg_data\["),
    ("R2 to R3", r"^u_xchg\.center_data\[", None),
    ("R3 to R4", r"^u_xchg\.g_broadcast\[\d+\]\.vector_q\[", None),
    ("R3 to output FIFO", r"^u_egress\.", r"^u_xchg\.center_data\["),
    ("reset", None, r"^(core_reset_n_q\$|rst_n$|cfg_rst_n$)"),
    ("reset", None, RESET_SYNC),
    ("reset", r"^core_reset_n_q\$", None),
    ("reset", RESET_SYNC, None),
    ("clock gate enables", r"\.u_icg/ENA$", None),
    ("tile inputs", TILE_PIN, None),
    ("tile outputs", None, TILE_PIN),
    ("input stream", None, r"^in_\w+(\[\d+\])?$"),
    ("input stream", r"^in_\w+$", None),
    ("input stream", r"^u_ingress\.", None),
    ("output stream", None, r"^out_ready$"),
    ("output stream", r"^out_\w+(\[\d+\])?$", None),
    ("output stream", r"^u_egress\.", None),
    ("sequencer", r"^u_seq\.", None),
    ("ring crossing", r"^u_cfg_ring\.u_(control|status)_(send|receive)\.", None),
    ("register ring", r"^u_cfg_ring\.", None),
    ("register ring", r"^cfg_ring_\w+$", None),
    ("exchange control", r"^u_xchg\.", None),
]

# Every endpoint must also lie in a known unit or on a port, so that a rule on the startpoint alone cannot take an
# endpoint of a unit that the rules do not know.
TILE_ENDPOINTS = [PORT, r"^(u_root_gate|u_mac_array|u_psum|u_requant|u_ctrl|u_ring|u_wbuf)\.",
                  r"^(idle_count_q\[\d+\]|reset_n_q)\$"]
TOP_ENDPOINTS = [PORT, TILE_PIN, RESET_SYNC, r"^core_reset_n_q\$", r"^(u_xchg|u_ingress|u_egress|u_seq|u_cfg_ring)\."]

LEVELS = {"tile": (TILE_CLASSES, TILE_RULES, TILE_ENDPOINTS), "top": (TOP_CLASSES, TOP_RULES, TOP_ENDPOINTS)}


class Unclassified(Exception):
    pass


def compile_rules(rules):
    return [(name, end and re.compile(end), start and re.compile(start)) for name, end, start in rules]


def classify(rules, known, endpoint, startpoint):
    if not any(pattern.search(endpoint) for pattern in known):
        raise Unclassified(f"{endpoint} (from {startpoint}): no known unit or port")
    for name, end, start in rules:
        if end and not end.search(endpoint):
            continue
        if start and not start.search(startpoint):
            continue
        return name
    raise Unclassified(f"{endpoint} (from {startpoint})")


def read_slacks(path):
    """Rows of one sta.tsv: {'max': [(slack, end, start)], 'min': [...]} and the worst slack of each side."""
    rows = {"max": [], "min": []}
    worst = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst":
                if len(fields) != 3 or fields[1] not in rows:
                    raise ValueError(f"{path}:{number}: cannot read: {line.strip()}")
                worst[fields[1]] = float(fields[2])
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in rows:
                raise ValueError(f"{path}:{number}: cannot read: {line.strip()}")
            try:
                slack = float(fields[4])
            except ValueError:
                raise ValueError(f"{path}:{number}: slack is not a number: {fields[4]}") from None
            rows[fields[1]].append((slack, fields[5], fields[6]))
    return rows, worst


def summarize(classes, rules, known, rows):
    found = {name: [] for name in classes}
    unmatched = []
    for slack, end, start in rows:
        try:
            found[classify(rules, known, end, start)].append((slack, end, start))
        except Unclassified as error:
            unmatched.append(str(error))
    if unmatched:
        raise Unclassified("\n".join(unmatched))

    table = []
    for name in classes:
        paths = found[name]
        if not paths:
            table.append((name, None, 0.0, 0, 0, "", ""))
            continue
        slack, end, start = min(paths)
        failing = [value for value, _, _ in paths if value < 0]
        table.append((name, slack * 1e3, sum(failing) * 1e3, len(failing), len(paths), end, start))
    return table


HEADER = ("class", "WNS (ps)", "TNS (ps)", "failing / endpoints", "worst endpoint", "startpoint")


def cells(row):
    name, wns, tns, failing, total, end, start = row
    return (name, "" if wns is None else f"{wns:.1f}", f"{tns:.1f}", f"{failing} / {total}", end, start)


def print_table(title, table):
    lines = [HEADER] + [cells(row) for row in table]
    widths = [max(len(line[column]) for line in lines) for column in range(len(HEADER))]
    print(title)
    for line in lines:
        print("  ".join(text.rjust(width) if 0 < column < 4 else text.ljust(width)
                        for column, (text, width) in enumerate(zip(line, widths))).rstrip())
    print()


def rst_table(title, table):
    # endpoint names hold "$" and "[", which stay literal
    out = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for number, line in enumerate([HEADER] + [cells(row) for row in table]):
        for column, text in enumerate(line):
            if number and column >= 4 and text:
                text = f"``{text}``"
            lead = "   * -" if column == 0 else "     -"
            out.append(f"{lead} {text}" if text else lead)
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(
        description="Group the endpoints of a sign-off timing run into path classes and give each class's slack.")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("run", help="sign-off run folder, holding timing/MODE/CORNER/sta.tsv")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--hold", action="store_true", help="also group the hold endpoints")
    parser.add_argument("--rst", help="write the tables to this file as well")
    args = parser.parse_args()

    path = os.path.join(args.run, "timing", args.mode, args.corner, "sta.tsv")
    try:
        rows, worst = read_slacks(path)
    except (OSError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    classes, rules, known = LEVELS[args.level]
    rules = compile_rules(rules)
    known = [re.compile(pattern) for pattern in known]
    sides = [("max", "setup")] + ([("min", "hold")] if args.hold else [])
    run = os.path.basename(os.path.normpath(args.run))
    documents = []
    for side, check in sides:
        if not rows[side]:
            print(f"error: {path} holds no {check} endpoints", file=sys.stderr)
            return 1
        try:
            table = summarize(classes, rules, known, rows[side])
        except Unclassified as error:
            print(f"error: {check} endpoints of {path} that no class takes:\n{error}", file=sys.stderr)
            return 1

        # the classes together must give the run's own worst slack
        lowest = min(row[1] for row in table if row[1] is not None)
        if side not in worst:
            print(f"error: {path} gives no worst {check} slack", file=sys.stderr)
            return 1
        if abs(lowest - worst[side] * 1e3) > 0.001:
            print(f"error: worst {check} slack {lowest:.3f} ps of the classes, {worst[side] * 1e3:.3f} ps in {path}",
                  file=sys.stderr)
            return 1

        title = f"{check}, {run}, {args.mode} {args.corner}"
        print_table(title, table)
        documents.append(rst_table(title, table))

    if args.rst:
        with open(args.rst, "w") as handle:
            handle.write("\n".join(documents))
    return 0


if __name__ == "__main__":
    sys.exit(main())
