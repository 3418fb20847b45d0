#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# move_die.py  Widens the die of a DEF
# ----------------------------------------------------------------------------
"""Usage: move_die.py IN.def OUT.def MICRONS

Writes a copy of a placed DEF whose die is wider by the given amount, as a
bad input for the floorplan check.
"""

import re
import sys

source, target, microns = sys.argv[1], sys.argv[2], float(sys.argv[3])
text = open(source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = re.compile(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
x0, y0, x1, y1 = [int(value) for value in die.search(text).groups()]
text, count = die.subn("DIEAREA ( %d %d ) ( %d %d )" % (x0, y0, x1 + round(microns * units), y1), text, count=1)
if count != 1:
    sys.exit("no DIEAREA in %s" % source)
open(target, "w").write(text)
