#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spares_list.py  Spare cell list of a routed level
# ----------------------------------------------------------------------------
"""Usage: spares_list.py DEF SPARE_LIST --out FILE

Writes the spare cells of a routed DEF (instance, cell, group, x, y of the
lower left corner in um) in the order of the flow's spare list. The spares
are found in the DEF by their names, spare_<group>_<type>, and must be
exactly the cells of the flow's list, as the same cells.
Exit 0 when written, 1 when the DEF and the list differ, 2 when an input
cannot be read.
"""

import argparse
import os
import re
import sys

COLUMNS    = "instance,cell,group,x,y"
SPARE_NAME = re.compile(r"spare_([a-z]\d+)_[a-z0-9]+(?:_\d+)?$")


def stop(text):
    print("ERROR " + text, file=sys.stderr)
    sys.exit(2)


def read_def(path):
    """Returns {instance: (cell, group, x, y)} of the spare cells."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        stop("cannot read DEF %s: %s" % (path, error))
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    if not units or not components:
        stop("%s has no UNITS or COMPONENTS" % path)
    scale = float(units.group(1))
    spares = {}
    for entry in components.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        name = SPARE_NAME.match(match.group(1))
        if not name:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not place:
            stop("spare %s is not placed in %s" % (match.group(1), path))
        spares[match.group(1)] = (match.group(2), name.group(1),
                                  int(place.group(1)) / scale, int(place.group(2)) / scale)
    return spares


def read_list(path):
    try:
        with open(path) as handle:
            rows = [line.strip() for line in handle if line.strip()]
    except OSError as error:
        stop("cannot read spare list %s: %s" % (path, error))
    if not rows or rows[0] != COLUMNS or len(rows) < 2:
        stop("%s does not start with the columns %s, or lists no cell" % (path, COLUMNS))
    listed = []
    for row in rows[1:]:
        fields = row.split(",")
        if len(fields) != 5:
            stop("line not understood in %s: %s" % (path, row))
        listed.append(fields)
    return listed


def main():
    parser = argparse.ArgumentParser(usage=__doc__.strip().splitlines()[0][7:])
    parser.add_argument("def_path")
    parser.add_argument("spare_list")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    placed = read_def(options.def_path)
    listed = read_list(options.spare_list)
    names = [fields[0] for fields in listed]

    faults = ["%s is listed but not in the DEF" % name for name in names if name not in placed]
    faults += ["%s is in the DEF but not listed" % name for name in sorted(set(placed) - set(names))]
    faults += ["%s is a %s in the DEF, listed as %s" % (name, placed[name][0], cell)
               for name, cell, group, _, _ in listed if name in placed and placed[name][0] != cell]
    faults += ["%s is of group %s, listed in %s" % (name, placed[name][1], group)
               for name, cell, group, _, _ in listed if name in placed and placed[name][1] != group]
    if faults:
        for text in faults[:20]:
            print("FAIL " + text)
        print("SPARE LIST FAIL: %d differences between %s and %s" % (
            len(faults), options.def_path, options.spare_list))
        return 1

    lines = [COLUMNS]
    for name in names:
        cell, group, x, y = placed[name]
        lines.append("%s,%s,%s,%.3f,%.3f" % (name, cell, group, x, y))
    os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("spare list: %d cells in %d groups from %s" % (
        len(names), len({placed[name][1] for name in names}), options.def_path))
    return 0


if __name__ == "__main__":
    sys.exit(main())
