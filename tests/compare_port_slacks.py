#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_port_slacks.py  Port slacks of project and stand-alone SDCs
# ----------------------------------------------------------------------------
"""Usage: compare_port_slacks.py DIR --modes M... --corners C... --level LEVEL
                               --sdc-dir SDC_DIR [--limit PS]

Compares the tables project_MODE_CORNER.txt and standalone_MODE_CORNER.txt
of DIR, written by tests/port_slacks.tcl: the worst setup and hold slack of
every port, and of the whole design. Each SDC_DIR/LEVEL_MODE_CORNER.sdc must
also stand alone: no source command, reference pin or port budget helper.
Exit 0 when every slack agrees within the limit, 1 on a larger difference,
a port that only one table holds or an SDC that needs another file, 2 when
a table or SDC is missing or unread.
"""

import argparse
import os
import re
import sys

SHOWN = 12
OUTSIDE = re.compile(r"^\s*source\b|-reference_pin\b|\bat_mean_arrival\b|\bmean_clock_arrival\b|clock_arrival::")


class CannotRun(Exception):
    pass


def read_table(path):
    """(kind, port) to (setup, hold); None where no path is timed."""
    try:
        with open(path) as handle:
            lines = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        raise CannotRun("%s (did the session run?)" % error)
    if not lines or lines[-1][0] != "end" or len(lines[-1]) != 3:
        raise CannotRun("%s has no end line" % path)
    rows = {}
    for words in lines[:-1]:
        if len(words) != 4:
            raise CannotRun("unread line in %s: %s" % (path, " ".join(words)))
        kind, port, setup, hold = words
        try:
            rows[(kind, port)] = tuple(None if value == "none" else float(value) for value in (setup, hold))
        except ValueError:
            raise CannotRun("unread slack in %s: %s" % (path, " ".join(words)))
    if int(lines[-1][1]) != len(rows):
        raise CannotRun("%s holds %d rows, its end line says %s" % (path, len(rows), lines[-1][1]))
    if all(kind == "design" for kind, _ in rows):
        raise CannotRun("%s holds no port" % path)
    return rows


def outside_lines(path):
    """Lines of an SDC that need a file or proc from outside it."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CannotRun(str(error))
    return [line.strip() for line in lines if not line.lstrip().startswith("#") and OUTSIDE.search(line)]


def difference(project, standalone):
    """Absolute difference in ps; infinite where only one side is timed."""
    if project is None and standalone is None:
        return 0.0
    if project is None or standalone is None:
        return float("inf")
    return abs(project - standalone)


def show(value):
    return "none" if value is None else "%.3f" % value


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("dir")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--sdc-dir", required=True)
    parser.add_argument("--limit", type=float, default=0.5)
    args = parser.parse_args()

    print("Port slacks, project SDC against stand-alone SDC (%s)" % args.dir)
    print("  %-8s %-8s %6s %11s %11s %11s %11s" % ("mode", "corner", "ports", "setup ps", "hold ps",
                                                  "d setup ps", "d hold ps"))
    failures = []
    try:
        for mode in args.modes:
            for corner in args.corners:
                tag = "%s_%s" % (mode, corner)
                sdc = os.path.join(args.sdc_dir, "%s_%s.sdc" % (args.level, tag))
                outside = outside_lines(sdc)
                for line in outside:
                    failures.append("%s %s: %s does not stand alone: %s" % (mode, corner, os.path.basename(sdc),
                                                                              line[:80]))
                project = read_table(os.path.join(args.dir, "project_%s.txt" % tag))
                standalone = read_table(os.path.join(args.dir, "standalone_%s.txt" % tag))
                for key in sorted(set(project) ^ set(standalone)):
                    where = "project" if key in project else "stand-alone"
                    failures.append("%s %s: %s %s only in the %s table" % (mode, corner, key[0], key[1], where))
                shared = sorted(set(project) & set(standalone))
                largest = [0.0, 0.0]
                for key in shared:
                    for index, check in enumerate(("setup", "hold")):
                        gap = difference(project[key][index], standalone[key][index])
                        largest[index] = max(largest[index], gap)
                        if gap > args.limit:
                            failures.append("%s %s: %s %s %s %s project, %s stand-alone" % (
                                mode, corner, key[0], key[1], check, show(project[key][index]),
                                show(standalone[key][index])))
                design = project.get(("design", "all"), (None, None))
                ports = len([key for key in shared if key[0] != "design"])
                miss = any(gap > args.limit for gap in largest) or set(project) != set(standalone) or outside
                print("  %-8s %-8s %6d %11s %11s %11.3f %11.3f%s" % (mode, corner, ports, show(design[0]),
                                                                   show(design[1]), largest[0], largest[1],
                                                                   "  miss" if miss else ""))
    except CannotRun as error:
        print("HANDOFF SDC FAIL: cannot run: %s" % error)
        return 2

    print("  setup and hold: worst slack of the design with the project SDC; d: largest difference of a port")
    print("  limit %.1f ps" % args.limit)
    for line in failures[:SHOWN]:
        print("  " + line)
    if len(failures) > SHOWN:
        print("  ... and %d more" % (len(failures) - SHOWN))
    if failures:
        print("HANDOFF SDC FAIL: %d fault%s" % (len(failures), "" if len(failures) == 1 else "s"))
        return 1
    print("HANDOFF SDC PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
