#!/usr/bin/env python3
"""Write the sign-off setting that counts each tile at the power of its own idle run.

The tile's idle run judges power alone, so the top's run cannot take the tile's power from it by itself. The file
written here is included by the top's idle configuration.
"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of the tile's idle run")
    parser.add_argument("--macro", default="c3d_tile")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report = json.load(open(args.report))
    power = report.get("checks", {}).get("power")
    if power is None or power.get("status") != "pass":
        sys.exit(f"idle_macro: {args.report} has no passed power check")
    figure = report.get("figures", {}).get("power_mw")
    if not isinstance(figure, (int, float)) or figure <= 0:
        sys.exit(f"idle_macro: {args.report} gives no power_mw")
    with open(args.out, "w") as out:
        out.write(f"# written by scripts/idle_macro.py from {args.report}\n")
        out.write("[power]\n")
        out.write(f"macro_mw.{args.macro} = {figure:.6f}\n")
    print(f"idle_macro: {args.macro} counts {figure:.4f} mW, from {args.report}")


if __name__ == "__main__":
    main()
