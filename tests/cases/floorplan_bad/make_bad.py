#!/usr/bin/env python3
import re
import sys

# A copy of the placed top with four floorplan faults, each of which the check names by a line of expected.txt.
source, target = sys.argv[1:3]
text = open(source).read()
scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

# east tile of row 1 no longer mirrored
text, count = re.subn(r"(- g_tile\\\[3\\\]\.u_tile c3d_tile \+ \w+ \( \d+ \d+ \)) FN", r"\1 N", text)
assert count == 1, "tile 3 not found"


# top tile row 1 um north, which widens the channels below it to about 13 um
def move_north(match):
    return f"{match.group(1)}{int(match.group(2)) + scale} ) {match.group(3)}"


text, count = re.subn(r"(- g_tile\\\[[67]\\\]\.u_tile c3d_tile \+ \w+ \( \d+ )(\d+) \) (\w+)", move_north, text)
assert count == 2, "tiles 6 and 7 not found"

# keep-out without its M3 blockage
text, count = re.subn(r"^\s*- LAYER M3 RECT .*?;\n", "", text, flags=re.M)
assert count == 1, "M3 blockage not found"
text = re.sub(r"^BLOCKAGES (\d+) ;", lambda match: f"BLOCKAGES {int(match.group(1)) - 1} ;", text, flags=re.M)

# a tap cell inside the keep-out
placement = re.search(r"- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
x = (int(placement.group(1)) + int(placement.group(3))) // 2
text, count = re.subn(r"(- \S+ TAPCELL_ASAP7_75t_\w+ \+ SOURCE DIST \+ FIXED) \( \d+ \d+ \)", rf"\1 ( {x} 2160 )", text,
                      count=1)
assert count == 1, "no tap cell found"

open(target, "w").write(text)
