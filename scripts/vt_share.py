#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_(L|R|SL|SRAM))\s+\\?\S+\s*\(", re.MULTILINE)
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}

# physical cells carry no logic and are left out of the count
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def count_flavours(text):
    counts = Counter()
    for match in CELL.finditer(text):
        if match.group(1).startswith(PHYSICAL):
            continue
        counts[FLAVOURS[match.group(2)]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(
        description="Count the standard cells of a gate netlist by threshold voltage and hold the SLVT share to a limit.")
    parser.add_argument("netlist", help="structural Verilog")
    parser.add_argument("--max-slvt", type=float, default=35.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        counts = count_flavours(handle.read())
    total = sum(counts.values())
    if total == 0:
        print(f"{args.netlist}: no standard cells found", file=sys.stderr)
        return 2

    for flavour in ("LVT", "RVT", "SLVT", "SRAM"):
        if counts[flavour]:
            print(f"{flavour:5} {counts[flavour]:7d} {100.0 * counts[flavour] / total:6.1f} %")
    share = 100.0 * counts["SLVT"] / total
    print(f"cells {total:7d}")
    if share > args.max_slvt:
        print(f"SLVT share {share:.1f} % is over the limit of {args.max_slvt:.1f} %", file=sys.stderr)
        return 1
    print(f"SLVT share {share:.1f} % is within {args.max_slvt:.1f} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
