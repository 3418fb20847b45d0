#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# design_figures.py  Utilization, SLVT share and scan chain lengths
# ----------------------------------------------------------------------------
"""Usage:
  design_figures.py utilization LEVEL --lef FILE... --stage NAME=DEF...
                                [--target PCT --tolerance PCT]
  design_figures.py slvt --tile NETLIST --top NETLIST [--limit PCT]
  design_figures.py chains --tile CHAINS --top CHAINS [--limit N --spread N]

utilization: standard cells and macros over the core, taps, fill and decap
left out, for each stage given. The target applies to the first stage.
slvt: share of SLVT cells in eight tiles and the top's own logic.
chains: the longest chain and the spread of lengths over both levels.
Exit 0 on a pass, 1 on a miss, 2 when the check cannot run.
"""

import argparse
import re
import sys

ROW_HEIGHT = 0.270
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
TILES = 8


class CannotRun(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CannotRun(str(error))


# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", read(path), re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = float(size.group(1)) * float(size.group(2))
    if not sizes:
        raise CannotRun("no cell sizes in the LEF files")
    return sizes


def def_utilization(path, sizes):
    text = read(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise CannotRun("%s has no UNITS" % path)
    scale = float(units.group(1))
    # The core is the box around every row, so that macros count inside it
    boxes = []
    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        x, y, count_x, count_y, step_x, step_y = [int(value) for value in row.groups()]
        width = count_x * step_x / scale
        height = max(count_y * step_y / scale, ROW_HEIGHT)
        boxes.append((x / scale, y / scale, x / scale + width, y / scale + height))
    core = 0.0
    if boxes:
        core = ((max(box[2] for box in boxes) - min(box[0] for box in boxes))
                * (max(box[3] for box in boxes) - min(box[1] for box in boxes)))
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    if core <= 0 or not components:
        raise CannotRun("%s has no rows or no components" % path)

    cells = 0.0
    macros = 0.0
    missing = set()
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M):
        if PHYSICAL.match(master):
            continue
        area = sizes.get(master)
        if area is None:
            missing.add(master)
        elif "_ASAP7_75t_" in master:
            cells += area
        else:
            macros += area
    if missing:
        raise CannotRun("no LEF size for %s" % ", ".join(sorted(missing)[:5]))
    return cells, macros, core


def utilization(args):
    sizes = lef_sizes(args.lef)
    failed = False
    print("Utilization of %s (cells and macros over the core)" % args.level)
    print("  %-10s %12s %12s %12s %8s" % ("stage", "cells um2", "macros um2", "core um2", "util"))
    for index, entry in enumerate(args.stage):
        name, _, path = entry.partition("=")
        cells, macros, core = def_utilization(path, sizes)
        percent = 100.0 * (cells + macros) / core
        verdict = ""
        if index == 0 and args.target is not None:
            if abs(percent - args.target) > args.tolerance:
                verdict = "miss, target %.0f +/- %.0f %%" % (args.target, args.tolerance)
                failed = True
            else:
                verdict = "target %.0f +/- %.0f %%" % (args.target, args.tolerance)
        print("  %-10s %12.1f %12.1f %12.1f %7.1f%%  %s" % (name, cells, macros, core, percent, verdict))
    return failed


# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
def vt_counts(path):
    counts = dict((name, 0) for name in VT_NAMES.values())
    cells = re.findall(r"^\s*(\w+)_ASAP7_75t_(L|R|SL)\s+\S+\s*\(", read(path), re.M)
    if not cells:
        raise CannotRun("no ASAP7 cells in %s" % path)
    for base, vt in cells:
        if not PHYSICAL.match(base):
            counts[VT_NAMES[vt]] += 1
    return counts


def slvt(args):
    tile = vt_counts(args.tile)
    top = vt_counts(args.top)
    total = dict((name, TILES * tile[name] + top[name]) for name in tile)
    cells = sum(total.values())
    share = 100.0 * total["SLVT"] / cells
    print("Cells by Vt (%d tiles and the top's own logic)" % TILES)
    print("  %-6s %10s %10s %10s %7s" % ("Vt", "tile", "top", "design", "share"))
    for name in VT_NAMES.values():
        print("  %-6s %10d %10d %10d %6.1f%%" % (name, tile[name], top[name], total[name],
                                                100.0 * total[name] / cells))
    print("  %-6s %10d %10d %10d" % ("all", sum(tile.values()), sum(top.values()), cells))
    if share > args.limit:
        print("  SLVT share %.1f %% is above %.0f %%" % (share, args.limit))
        return True
    return False


# ----------------------------------------------------------------------------
# Chain lengths
# ----------------------------------------------------------------------------
def chain_lengths(path):
    lengths = {}
    for line in read(path).splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        lengths[int(words[0])] = len([word for word in words[1:] if not word.startswith("lockup:")])
    if not lengths:
        raise CannotRun("no chains in %s" % path)
    return lengths


def chains(args):
    tile = chain_lengths(args.tile)
    top = chain_lengths(args.top)
    every = list(tile.values()) + list(top.values())
    longest = max(every)
    spread = longest - min(every)
    print("Scan chains")
    print("  %-6s %7s %7s %7s" % ("level", "chains", "min", "max"))
    print("  %-6s %7d %7d %7d" % ("tile", len(tile), min(tile.values()), max(tile.values())))
    print("  %-6s %7d %7d %7d" % ("top", len(top), min(top.values()), max(top.values())))
    failed = False
    if longest > args.limit:
        print("  longest chain %d flops, limit %d" % (longest, args.limit))
        failed = True
    if spread > args.spread:
        print("  lengths differ by %d flops across the levels, limit %d" % (spread, args.spread))
        failed = True
    return failed


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(usage=__doc__.replace("%", "%%"))
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("utilization")
    command.add_argument("level")
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--stage", nargs="+", required=True)
    command.add_argument("--target", type=float)
    command.add_argument("--tolerance", type=float, default=1.0)

    command = commands.add_parser("slvt")
    command.add_argument("--tile", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--limit", type=float, default=35.0)

    command = commands.add_parser("chains")
    command.add_argument("--tile", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--limit", type=int, default=256)
    command.add_argument("--spread", type=int, default=4)

    args = parser.parse_args()
    name = {"utilization": "UTILIZATION", "slvt": "SLVT SHARE", "chains": "CHAIN LENGTHS"}[args.command]
    try:
        failed = {"utilization": utilization, "slvt": slvt, "chains": chains}[args.command](args)
    except CannotRun as error:
        print("%s FAIL: cannot run: %s" % (name, error))
        return 2
    print("%s %s" % (name, "FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
