#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# move_pin.py  Moves one pin of a DEF to another edge
# ----------------------------------------------------------------------------
"""Usage: move_pin.py IN.def OUT.def PIN west|east|south|north

Writes a copy of a placed DEF in which one pin sits on the given edge, as a
bad input for the floorplan check.
"""

import re
import sys

source, target, pin, edge = sys.argv[1:5]
text = open(source).read()

die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
x0, y0, x1, y1 = [int(value) for value in die.groups()]
spot = {
    "west": (x0, (y0 + y1) // 2),
    "east": (x1, (y0 + y1) // 2),
    "south": ((x0 + x1) // 2, y0),
    "north": ((x0 + x1) // 2, y1),
}[edge]

name = re.escape(pin).replace(r"\[", r"\\?\[").replace(r"\]", r"\\?\]")
entry = re.compile(r"(-\s+%s\s.*?\+\s+(?:PLACED|FIXED)\s+\()\s*-?\d+\s+-?\d+\s*(\))" % name, re.S)
text, count = entry.subn(r"\g<1> %d %d \g<2>" % spot, text, count=1)
if count != 1:
    sys.exit("pin %s not found" % pin)
open(target, "w").write(text)
