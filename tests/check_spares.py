#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_spares.py  Reach, area and ties of a level's spare cells
# ----------------------------------------------------------------------------
"""Usage: check_spares.py [--reach UM] [--report FILE] DEF SPARE_LIST LEF...

Reads a level's DEF and the flow's list of its spare cells (instance,
cell, group, x, y) and reports the groups, cells and area of the spares,
their share of the level's standard cell area, and for each spare type the
farthest distance from a standard cell to the nearest spare of that type,
centre to centre.

Exit 1 when a distance exceeds --reach (20 um unless given), a listed spare
is missing from the DEF or is another cell there, a spare cell of the DEF
is not listed, a spare flop is not clocked from the dac_clk port through
buffers, inverters and clock gates, a spare input is not on its group's tie net, or an
output other than a tie-low cell's is connected. Exit 2 when an input
cannot be read.
"""

import collections
import math
import os
import re
import sys

SPARE_COLUMNS = "instance,cell,group,x,y"
SPARE_NAME    = re.compile(r"spare_([a-z]\d+)_[a-z0-9]+(?:_\d+)?$")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
REPEATER      = re.compile(r"^(BUF|CKBUF|HB|INV|CKINV)")
CLOCK_PORT    = "dac_clk"
REACH         = 20.0
BUCKET        = 10.0
PLANNED_SHARE = (1.0, 2.0)

failures = []
lines = []


def say(text):
    lines.append(text)
    print(text)


def fail(text, names=()):
    failures.append(text)
    say("FAIL " + text)
    for name in list(names)[:10]:
        say("       " + name)
    if len(names) > 10:
        say("       ... and %d more" % (len(names) - 10))


def note(text):
    say("ok   " + text)


def stop(text):
    print("spares: ERROR " + text)
    sys.exit(2)


# ============================================================================
# Inputs
# ============================================================================
def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        stop("cannot read %s %s: %s" % (what, path, error))


def read_lefs(paths):
    """Returns {macro: (width, height, class, {pin: (direction, use)})}."""
    macros = {}
    for path in paths:
        text = read_text(path, "LEF")
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([\w ]+?)\s*;", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "INOUT",
                                      use.group(1) if use else "SIGNAL")
            if size:
                macros[match.group(1)] = (float(size.group(1)), float(size.group(2)),
                                          kind.group(1) if kind else "CORE", pins)
    if not macros:
        stop("no cells in the LEF files")
    return macros


def read_spare_list(path):
    rows = [line for line in read_text(path, "spare list").splitlines() if line.strip()]
    if not rows or rows[0] != SPARE_COLUMNS or len(rows) < 2:
        stop("%s does not start with the columns %s, or lists no cell" % (path, SPARE_COLUMNS))
    spares = {}
    for row in rows[1:]:
        fields = row.split(",")
        if len(fields) != 5:
            stop("line not understood in %s: %s" % (path, row))
        try:
            spares[fields[0]] = {"cell": fields[1], "group": fields[2],
                                 "x": float(fields[3]), "y": float(fields[4])}
        except ValueError:
            stop("line not understood in %s: %s" % (path, row))
    return spares


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """Returns the components, the port directions and the connections of every net."""
    scale = None
    components = {}
    ports = {}
    nets = {}
    section = None
    statement = []
    try:
        handle = open(path)
    except OSError as error:
        stop("cannot read DEF %s: %s" % (path, error))
    with handle:
        for line in handle:
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS" and len(words) >= 4:
                    scale = float(words[3])
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    statement = []
                    collecting = False
                continue
            if line.startswith("END " + section):
                section = None
                continue

            if section == "NETS":
                # Only the connections before the first '+' are kept; the
                # routing that follows is skipped line by line.
                stripped = line.strip()
                if stripped.startswith("- "):
                    words = stripped.split(None, 2)
                    connections = nets.setdefault(plain(words[1]), [])
                    collecting = True
                    stripped = words[2] if len(words) > 2 else ""
                if collecting:
                    head = stripped.split("+", 1)
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]):
                        connections.append((plain(inst), plain(pin)))
                    if len(head) > 1 or stripped.endswith(";"):
                        collecting = False
                continue

            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            words = text.split()
            if not words or words[0] != "-":
                continue
            if section == "COMPONENTS":
                place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                components[plain(words[1])] = {
                    "cell": words[2],
                    "x": int(place.group(2)) if place else None,
                    "y": int(place.group(3)) if place else None,
                    "orient": place.group(4) if place else None,
                }
            elif section == "PINS":
                direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
                ports[plain(words[1])] = direction.group(1) if direction else "INOUT"
    if scale is None or not components or not nets:
        stop("%s lacks UNITS, COMPONENTS or NETS" % path)
    for component in components.values():
        if component["x"] is not None:
            component["x"] /= scale
            component["y"] /= scale
    return components, ports, nets


# ============================================================================
# Nearest spare of a type
# ============================================================================
class Grid:
    def __init__(self, points):
        self.buckets = collections.defaultdict(list)
        for x, y in points:
            self.buckets[(int(x // BUCKET), int(y // BUCKET))].append((x, y))
        columns = [key[0] for key in self.buckets]
        rows = [key[1] for key in self.buckets]
        self.span = (min(columns), max(columns), min(rows), max(rows))

    def nearest(self, x, y):
        column, row = int(x // BUCKET), int(y // BUCKET)
        low_x, high_x, low_y, high_y = self.span
        rings = max(abs(column - low_x), abs(column - high_x), abs(row - low_y), abs(row - high_y))
        best = math.inf
        for ring in range(rings + 1):
            for key in ring_keys(column, row, ring):
                for spare_x, spare_y in self.buckets.get(key, ()):
                    distance = (spare_x - x) ** 2 + (spare_y - y) ** 2
                    if distance < best:
                        best = distance
            # A bucket of the next ring is at least this far from the cell
            if best <= (ring * BUCKET) ** 2:
                break
        return math.sqrt(best)


def ring_keys(column, row, ring):
    if ring == 0:
        return [(column, row)]
    keys = [(column + dx, row + dy) for dx in range(-ring, ring + 1) for dy in (-ring, ring)]
    keys += [(column + dx, row + dy) for dx in (-ring, ring) for dy in range(-ring + 1, ring)]
    return keys


def centre(component, macros):
    width, height = macros[component["cell"]][:2]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"] + width / 2.0, component["y"] + height / 2.0


# ============================================================================
# Checks
# ============================================================================
def kind_of(cell, macros):
    """Role of a master: logic, tap, fill, decap or macro."""
    if not STANDARD_CELL.search(cell):
        return "macro"
    if cell.startswith("TAPCELL") or macros[cell][2].endswith(("WELLTAP", "ENDCAP")):
        return "tap"
    if cell.startswith("DECAP"):
        return "decap"
    if cell.startswith("FILLER") or macros[cell][2].endswith("SPACER"):
        return "fill"
    return "logic"


def check_list(components, spares):
    absent = sorted(name for name in spares if name not in components)
    other = sorted("%s is a %s, listed as %s" % (name, components[name]["cell"], spares[name]["cell"])
                   for name in spares if name in components
                   and components[name]["cell"] != spares[name]["cell"])
    unlisted = sorted(name for name in components if SPARE_NAME.match(name) and name not in spares)
    moved = sorted(name for name in spares if name in components
                   and components[name]["x"] is not None
                   and (abs(components[name]["x"] - spares[name]["x"]) > 0.0005
                        or abs(components[name]["y"] - spares[name]["y"]) > 0.0005))
    if absent:
        fail("%d listed spares missing from the DEF" % len(absent), absent)
    if other:
        fail("%d listed spares of another cell in the DEF" % len(other), other)
    if unlisted:
        fail("%d spare cells of the DEF not on the list" % len(unlisted), unlisted)
    if not (absent or other or unlisted):
        note("every listed spare in the DEF as its cell, and no other spare there")
    if moved:
        say("     %d spares stand elsewhere than the list gives (%s)" % (len(moved), " ".join(moved[:3])))


def check_area(components, spares, macros):
    area = collections.Counter()
    for name, component in components.items():
        kind = kind_of(component["cell"], macros)
        if kind == "macro":
            continue
        width, height = macros[component["cell"]][:2]
        area["spare" if name in spares else kind] += width * height
    standard = area["logic"] + area["spare"]
    groups = len({entry["group"] for entry in spares.values()})
    share = 100.0 * area["spare"] / standard if standard else 0.0
    note("%d groups and %d cells listed, %.1f um2 of spares in the DEF" % (
        groups, len(spares), area["spare"]))
    note("spares %.2f%% of %.1f um2 of standard cells (taps %.1f, fill %.1f and decap %.1f um2 "
         "and macros left out), planned about %.0f to %.0f%%" % (
             share, standard, area["tap"], area["fill"], area["decap"], *PLANNED_SHARE))


def check_reach(components, spares, macros, reach):
    by_type = collections.defaultdict(list)
    for name, entry in spares.items():
        if name in components and components[name]["x"] is not None:
            by_type[entry["cell"]].append(centre(components[name], macros))
    cells = [(name, centre(component, macros)) for name, component in components.items()
             if name not in spares and component["x"] is not None
             and kind_of(component["cell"], macros) == "logic"]
    if not cells:
        fail("no placed standard cell in the DEF")
        return

    say("")
    say("     %-22s %6s %12s   %s" % ("type", "spares", "reach (um)", "farthest cell"))
    far = []
    for cell_type in sorted(by_type):
        grid = Grid(by_type[cell_type])
        worst, where = -1.0, None
        for name, (x, y) in cells:
            distance = grid.nearest(x, y)
            if distance > worst:
                worst, where = distance, (name, x, y)
        say("     %-22s %6d %12.1f   %s at (%.1f, %.1f)" % (
            cell_type, len(by_type[cell_type]), worst, *where))
        if worst > reach:
            far.append("%s %.1f um from %s" % (cell_type, worst, where[0]))
    say("")
    if far:
        fail("%d types beyond %.0f um of a standard cell" % (len(far), reach), far)
    else:
        note("every type within %.0f um of each of %d standard cells" % (reach, len(cells)))


def driver_of(net, nets, components, ports, macros):
    for inst, pin in nets.get(net, ()):
        if inst == "PIN":
            if ports.get(pin) == "INPUT":
                return inst, pin
            continue
        cell = components.get(inst, {}).get("cell")
        if cell in macros and macros[cell][3].get(pin, ("",))[0] == "OUTPUT":
            return inst, pin
    return None


def clock_source(net, nets, net_of, components, ports, macros):
    """The port or the cell that the net is clocked from, through repeaters and clock gates."""
    for _ in range(64):
        driver = driver_of(net, nets, components, ports, macros)
        if driver is None:
            return "no driver on %s" % net
        inst, pin = driver
        if inst == "PIN":
            return "port " + pin
        cell = components[inst]["cell"]
        if cell.startswith("ICG"):
            net = net_of.get((inst, "CLK"))
            if net is None:
                return "%s (%s) with an open clock" % (inst, cell)
            continue
        if not REPEATER.match(cell):
            return "%s (%s)" % (inst, cell)
        net = net_of.get((inst, "A"))
        if net is None:
            return "%s (%s) with an open input" % (inst, cell)
    return "more than 64 repeaters"


def check_connections(components, ports, nets, spares, macros):
    net_of = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net

    clock_faults, tie_faults, open_faults = [], [], []
    for name in sorted(spares):
        if name not in components:
            continue
        cell = components[name]["cell"]
        group = spares[name]["group"]
        pins = macros[cell][3]
        for pin, (direction, use) in sorted(pins.items()):
            if use in ("POWER", "GROUND"):
                continue
            net = net_of.get((name, pin))
            if direction == "OUTPUT":
                if cell.startswith("TIELO"):
                    continue
                others = [c for c in nets.get(net, ()) if c != (name, pin)]
                if others:
                    open_faults.append("%s/%s drives %s" % (name, pin, net))
            elif cell.startswith("SDFH") and pin == "CLK":
                source = "no net" if net is None else clock_source(net, nets, net_of, components, ports, macros)
                if source != "port " + CLOCK_PORT:
                    clock_faults.append("%s/CLK on %s, from %s" % (name, net, source))
            else:
                driver = None if net is None else driver_of(net, nets, components, ports, macros)
                tie = driver[0] if driver else None
                if tie not in spares or not spares[tie]["cell"].startswith("TIELO") \
                        or spares[tie]["group"] != group:
                    tie_faults.append("%s/%s on %s, driven by %s" % (
                        name, pin, net or "no net", "nothing" if driver is None else "/".join(driver)))

    flops = sum(1 for name, entry in spares.items()
                if entry["cell"].startswith("SDFH") and name in components)
    if clock_faults:
        fail("%d spare flops not clocked from %s" % (len(clock_faults), CLOCK_PORT), clock_faults)
    else:
        note("%d spare flops clocked from %s through buffers and inverters" % (flops, CLOCK_PORT))
    if tie_faults:
        fail("%d spare inputs not on their group's tie net" % len(tie_faults), tie_faults)
    else:
        note("every spare input on its group's tie-low net")
    if open_faults:
        fail("%d spare outputs connected" % len(open_faults), open_faults)
    else:
        note("every spare output open but the tie-low cells'")


# ============================================================================
# Main
# ============================================================================
def main(argv):
    reach = REACH
    report = None
    while argv and argv[0] in ("--reach", "--report"):
        if len(argv) < 2:
            stop("%s wants a value" % argv[0])
        if argv[0] == "--reach":
            try:
                reach = float(argv[1])
            except ValueError:
                stop("--reach takes a distance in um, not %s" % argv[1])
        else:
            report = argv[1]
        argv = argv[2:]
    if len(argv) < 3:
        print(__doc__.strip())
        return 2

    def_path, list_path = argv[0], argv[1]
    macros = read_lefs(argv[2:])
    spares = read_spare_list(list_path)
    components, ports, nets = read_def(def_path)
    unknown = sorted({c["cell"] for c in components.values()
                      if STANDARD_CELL.search(c["cell"]) and c["cell"] not in macros})
    unknown += sorted({entry["cell"] for entry in spares.values() if entry["cell"] not in macros})
    if unknown:
        stop("cells without a LEF view: %s" % " ".join(sorted(set(unknown))[:5]))

    say("Spare cells of %s" % def_path)
    say("  list  %s" % list_path)
    say("")
    check_list(components, spares)
    check_area(components, spares, macros)
    check_reach(components, spares, macros, reach)
    check_connections(components, ports, nets, spares, macros)
    if failures:
        say("SPARES FAIL: %d checks missed" % len(failures))
    else:
        say("SPARES PASS")
    if report:
        os.makedirs(os.path.dirname(os.path.abspath(report)), exist_ok=True)
        with open(report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
