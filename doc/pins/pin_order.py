#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_order.py  Pin order of a routed level
# ----------------------------------------------------------------------------
"""Usage: pin_order.py DEF --run NAME [--out FILE]

Writes one line a port: side, order along that edge, layer and position.
Exit 0 when written, 2 when the DEF cannot be read.
"""

import argparse
import os
import re
import sys

SIDES = ("west", "east", "south", "north")
COLUMNS = "pin,direction,use,side,order,layer,x_um,y_um"


def stop(text):
    print("ERROR " + text, file=sys.stderr)
    sys.exit(2)


def section(text, name):
    match = re.search(r"^%s\s+(\d+)\s*;(.*?)^END\s+%s" % (name, name), text, re.S | re.M)
    if not match:
        return None, None
    return int(match.group(1)), match.group(2)


def read_pins(path):
    """Ports of a DEF as a list of dicts, positions in DEF units."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        stop("cannot read DEF %s: %s" % (path, error))

    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not design or not units or not die:
        stop("%s lacks DESIGN, UNITS or DIEAREA" % path)
    count, body = section(text, "PINS")
    if body is None:
        stop("%s has no PINS section" % path)

    pins = []
    for entry in body.split(";"):
        if not entry.strip():
            continue
        name = re.match(r"\s*-\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", entry)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        if not name or not place or not layers or not direction:
            stop("pin entry not understood in %s: %s" % (path, " ".join(entry.split())[:120]))
        pins.append({
            "name": name.group(1).replace("\\", ""),
            "direction": direction.group(1).lower(),
            "use": use.group(1).lower() if use else "signal",
            "x": int(place.group(1)),
            "y": int(place.group(2)),
            "layers": sorted(set(layers), key=lambda layer: (len(layer), layer)),
        })
    if len(pins) != count:
        stop("%s declares %d pins and holds %d" % (path, count, len(pins)))
    return {
        "design": design.group(1),
        "scale": int(units.group(1)),
        "die": [int(value) for value in die.groups()],
        "pins": pins,
    }


def side_of(pin, die):
    """Nearest die edge of a signal pin; supply pins cover the area."""
    if pin["use"] in ("power", "ground"):
        return "area"
    x0, y0, x1, y1 = die
    distances = {
        "west": abs(pin["x"] - x0),
        "east": abs(x1 - pin["x"]),
        "south": abs(pin["y"] - y0),
        "north": abs(y1 - pin["y"]),
    }
    return min(SIDES, key=lambda side: distances[side])


def bit_key(name):
    match = re.match(r"(.*?)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def pin_rows(layout):
    """Rows in file order: each edge from its south or west end, then supplies."""
    rows = []
    for pin in layout["pins"]:
        rows.append(dict(pin, side=side_of(pin, layout["die"])))

    ordered = []
    for side in SIDES:
        along = "y" if side in ("west", "east") else "x"
        edge = sorted((row for row in rows if row["side"] == side),
                      key=lambda row: (row[along], bit_key(row["name"])))
        for order, row in enumerate(edge, 1):
            ordered.append(dict(row, order=str(order)))
    supplies = sorted((row for row in rows if row["side"] == "area"), key=lambda row: row["name"])
    ordered.extend(dict(row, order="-") for row in supplies)
    return ordered


def format_row(row, scale):
    return ",".join([
        row["name"], row["direction"], row["use"], row["side"], row["order"],
        " ".join(row["layers"]),
        "%.3f" % (row["x"] / scale),
        "%.3f" % (row["y"] / scale),
    ])


def main():
    parser = argparse.ArgumentParser(usage=__doc__.strip().splitlines()[0][7:])
    parser.add_argument("def_path")
    parser.add_argument("--run", required=True)
    parser.add_argument("--out")
    options = parser.parse_args()

    layout = read_pins(options.def_path)
    lines = [
        "# %s pin order, written by doc/pins/pin_order.py from %s of run %s"
        % (layout["design"], os.path.basename(options.def_path), options.run),
        "# order counts from the south end of the west and east edges and from"
        " the west end of the south and north edges; positions are placed origins in um,"
        " the centre of a signal pin",
        COLUMNS,
    ]
    lines += [format_row(row, layout["scale"]) for row in pin_rows(layout)]

    text = "\n".join(lines) + "\n"
    if options.out:
        with open(options.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
