#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_spare_row.py  Removes one cell from a spare list
# ----------------------------------------------------------------------------
"""Usage: drop_spare_row.py IN.csv OUT.csv INSTANCE

Writes a copy of a spare list without the row of one instance, as a bad
input for the layout check: that cell is then no longer exempt.
"""

import sys

source, target, instance = sys.argv[1:4]
lines = open(source).read().splitlines()
kept = [line for line in lines if line.split(",")[0] != instance]
if len(kept) != len(lines) - 1:
    sys.exit("%s is not listed once in %s" % (instance, source))
open(target, "w").write("\n".join(kept) + "\n")
