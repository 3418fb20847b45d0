#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_band.py  West selection wires in the east tiles' M6 band
# ----------------------------------------------------------------------------
"""Usage: check_band.py TOP.def TILE.lef [--least SHARE] [--report FILE]

Exit 0 when every west selection connection holds at least SHARE of its
routed length on M6 inside the band over its row's east tile, 1 when one
does not, 2 when the check cannot run.
"""

import argparse
import re
import sys

BAND_LAYER = "M6"
WEST_TILES = ("u_tile_0", "u_tile_2", "u_tile_4", "u_tile_6")
REPEATER = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_\w+$")


def stop(text):
    print("ERROR " + text)
    sys.exit(2)


# ----------------------------------------------------------------------------
# Tile abstract
# ----------------------------------------------------------------------------
def read_band(path):
    """Returns the tile's size and the open M6 band, both in microns."""
    try:
        text = open(path).read()
    except OSError as error:
        stop("cannot read LEF %s: %s" % (path, error))
    macro = re.search(r"MACRO dem_tile\b(.*?)END dem_tile", text, re.S)
    if not macro:
        stop("no MACRO dem_tile in %s" % path)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1))
    obs = re.search(r"\bOBS\b(.*?)\bEND\b", macro.group(1), re.S)
    if not size or not obs:
        stop("dem_tile has no SIZE or OBS in %s" % path)
    width, height = float(size.group(1)), float(size.group(2))
    layer = None
    spans = []
    for line in obs.group(1).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer == BAND_LAYER:
            x0, y0, x1, y1 = [float(value) for value in words[1:5]]
            spans.append((y0, y1))
    spans.sort()
    if len(spans) != 2 or spans[0][0] > 0 or spans[1][1] < height:
        stop("the %s obstruction of dem_tile is not two strips around one band" % BAND_LAYER)
    return width, height, (spans[0][1], spans[1][0])


# ----------------------------------------------------------------------------
# Routed top
# ----------------------------------------------------------------------------
def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        stop("cannot read DEF %s: %s" % (path, error))
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        stop("no UNITS in %s" % path)
    dbu = float(units.group(1))

    masters = {}
    places = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        stop("no COMPONENTS in %s" % path)
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not match:
            if entry.strip():
                stop("cannot read component: %s" % entry.strip()[:80])
            continue
        name, master = match.groups()
        masters[name] = master
        place = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if place:
            places[name] = (int(place.group(1)) / dbu, int(place.group(2)) / dbu)

    nets = {}
    pins_of = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        stop("no NETS in %s" % path)
    for entry in section.group(1).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            stop("cannot read net: %s" % entry[:80])
        name, body = match.groups()
        head = body.split("+", 1)[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        segments = []
        for route in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)",
                                 body):
            layer = route.group(1)
            points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", route.group(2))
            last = None
            for x, y in points:
                if last is None:
                    last = (int(x), int(y))
                    continue
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                segments.append((layer, last[0] / dbu, last[1] / dbu, point[0] / dbu, point[1] / dbu))
                last = point
        nets[name] = (pins, segments)
        for pin in pins:
            pins_of.setdefault(pin, []).append(name)
    return masters, places, nets, pins_of


# ----------------------------------------------------------------------------
# Lengths
# ----------------------------------------------------------------------------
def clipped_length(segment, box):
    """Length of a horizontal or vertical segment inside a box."""
    _, x0, y0, x1, y1 = segment
    bx0, by0, bx1, by1 = box
    if y0 == y1:
        if not by0 <= y0 <= by1:
            return 0.0
        low, high = sorted((x0, x1))
        return max(0.0, min(high, bx1) - max(low, bx0))
    if x0 == x1:
        if not bx0 <= x0 <= bx1:
            return 0.0
        low, high = sorted((y0, y1))
        return max(0.0, min(high, by1) - max(low, by0))
    stop("diagonal wire segment %s" % (segment,))


def segment_length(segment):
    _, x0, y0, x1, y1 = segment
    return abs(x1 - x0) + abs(y1 - y0)


def connection(start, masters, nets, pins_of):
    """Nets from a tile pin to the first loads that are no repeaters."""
    found = []
    todo = [start]
    while todo:
        net = todo.pop()
        if net in found:
            continue
        found.append(net)
        for inst, pin in nets[net][0]:
            if inst == "PIN" or pin != "A":
                continue
            if REPEATER.match(masters.get(inst, "")):
                outputs = [name for name in pins_of.get((inst, "Y"), [])]
                if len(outputs) != 1:
                    stop("repeater %s has no single output net" % inst)
                todo.append(outputs[0])
    return found


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_def")
    parser.add_argument("tile_lef")
    parser.add_argument("--least", type=float, default=0.7)
    parser.add_argument("--report")
    args = parser.parse_args()

    tile_width, tile_height, band = read_band(args.tile_lef)
    masters, places, nets, pins_of = read_def(args.top_def)

    lines = []
    shares = []
    crossings = []
    short = []
    for west in WEST_TILES:
        index = int(west.rsplit("_", 1)[1])
        east = "u_tile_%d" % (index + 1)
        if west not in places or east not in places:
            stop("tile %s or %s is not placed" % (west, east))
        ex, ey = places[east]
        box = (ex, ey + band[0], ex + tile_width, ey + band[1])
        starts = sorted((pin, names) for pin, names in pins_of.items()
                        if pin[0] == west and pin[1].startswith("sel_data"))
        if len(starts) == 0:
            stop("%s has no connected sel_data pin" % west)
        for (inst, pin), names in starts:
            if len(names) != 1:
                stop("%s/%s is on %d nets" % (inst, pin, len(names)))
            chain = connection(names[0], masters, nets, pins_of)
            segments = [segment for net in chain for segment in nets[net][1]]
            if not segments:
                stop("%s/%s has no routed wire" % (inst, pin))
            total = sum(segment_length(segment) for segment in segments)
            inside = sum(clipped_length(segment, box) for segment in segments
                         if segment[0] == BAND_LAYER)
            share = inside / total
            shares.append(share)
            crossings.append(inside / tile_width)
            lines.append("%-10s %-16s %3d nets %8.1f um %8.1f um in band %5.1f %%" % (
                inst, pin, len(chain), total, inside, 100 * share))
            if share < args.least:
                short.append("%s/%s" % (inst, pin))

    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    shares.sort()
    print("band     y %.3f to %.3f um over each east tile, layer %s" % (band[0], band[1], BAND_LAYER))
    print("nets     %d west selection connections" % len(shares))
    print("share    least %.1f %%, median %.1f %%, mean %.1f %% (at least %.0f %% asked)" % (
        100 * shares[0], 100 * shares[len(shares) // 2], 100 * sum(shares) / len(shares), 100 * args.least))
    crossings.sort()
    print("crossing least %.1f %%, median %.1f %% of the east tile's width in the band" % (
        100 * crossings[0], 100 * crossings[len(crossings) // 2]))
    if short:
        print("FAIL %d of %d connections under %.0f %% in the band, first %s" % (
            len(short), len(shares), 100 * args.least, ", ".join(short[:4])))
        return 1
    print("PASS every west selection connection crosses its east tile in the band")
    return 0


if __name__ == "__main__":
    sys.exit(main())
