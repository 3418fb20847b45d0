#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py  Floorplan and scan targets of a placed level
# ----------------------------------------------------------------------------
"""Usage: check_floorplan.py LEVEL DEF CONFIG_MK LEF... [--chains FILE]
                                             [--peer-chains FILE]
                                             [--spares FILE]
                                             [--pin-order FILE [--pins-only]]

--spares names the flow's list of spare cells (instance,cell,group,x,y),
which the floorplan targets need: the spares are counted apart.
--pin-order compares every port of the DEF with a committed pin order file.
--pins-only skips the floorplan targets, for a routed DEF with fill.

Exit 0 when every target holds, 1 when one fails, 2 when the check cannot run.
"""

import re
import sys


# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------
TILE = {
    "die": (0.0, 0.0, 114.156, 58.320),
    "core": (1.08, 1.08, 113.076, 57.240),
    "aspect": (1.9, 2.1),
    "utilization": (0.50, 0.62),
    "band_layer": "M6",
    "max_layer": "M6",
    "sides": {
        "W": ["sample_valid", "sample_code*", "cap_valid", "cap_tag*",
              "res_valid", "res_tag*", "res_data*", "dem_enable", "phase_id*"],
        "E": ["sel_data*"],
        "N": ["psum_req", "psum_index*", "psum_data*"],
        "S": ["dac_clk", "rst_n", "test_mode", "scan_en", "scan_in*",
              "scan_out*"],
    },
    "in_band": ["W", "E"],
}

TOP = {
    "die": (0.0, 0.0, 274.752, 275.940),
    "core": (1.08, 1.08, 273.672, 274.860),
    "max_layer": "M7",
    "sides": {
        "W": ["sample_*", "fb_*"],
        "E": ["sel_*"],
        "S": ["ahb_*", "jtag_*"],
    },
    "macro_orient": {"fakeram7_256x32": "FN", "dem_tile": "N"},
    "tiles": 8,
    "srams": 4,
}

SPARE_COLUMNS = "instance,cell,group,x,y"
CHAIN_MAX = 256
CHAIN_SPREAD = 4
PACKAGE = "rtl/dem_pkg.sv"


failures = []


def fail(text):
    failures.append(text)
    print("FAIL " + text)


def note(text):
    print("ok   " + text)


def stop(text):
    print("ERROR " + text)
    sys.exit(2)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        opener = open
        try:
            with opener(path) as handle:
                text = handle.read()
        except OSError as error:
            stop("cannot read LEF %s: %s" % (path, error))
        for match in re.finditer(
                r"MACRO\s+(\S+)(.*?)END\s+\1", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"CLASS\s+(\w+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)),
                                         float(size.group(2)),
                                         kind.group(1) if kind else "CORE")
    return sizes


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name),
                      text, re.S | re.M)
    return match.group(1) if match else None


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        stop("cannot read DEF %s: %s" % (path, error))

    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                    text)
    if not units or not die:
        stop("DEF lacks UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {
        "die": [int(value) / scale for value in die.groups()],
        "components": [],
        "pins": {},
        "blockages": [],
        "rows": [],
    }

    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        x, y, count_x, count_y, step_x, step_y = [int(v) for v in row.groups()]
        design["rows"].append((x / scale, y / scale, count_x * step_x / scale))

    components = section(text, "COMPONENTS")
    if components is None:
        stop("DEF has no COMPONENTS section")
    for entry in components.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry)
        design["components"].append({
            "name": match.group(1),
            "cell": match.group(2),
            "placed": bool(place),
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        })

    pins = section(text, "PINS")
    if pins is None:
        stop("DEF has no PINS section")
    for entry in pins.split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", entry)
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        design["pins"][match.group(1).replace("\\", "")] = {
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "layer": layers[0] if layers else None,
            "layers": set(layers),
            "use": use.group(1).lower() if use else "signal",
        }

    blockages = section(text, "BLOCKAGES") or ""
    for entry in blockages.split(";"):
        match = re.search(r"LAYER\s+(\S+).*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                          entry, re.S)
        if match:
            box = [int(value) / scale for value in match.groups()[1:]]
            design["blockages"].append((match.group(1), box))
    return design


def read_config(path):
    settings = {}
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*export\s+(\w+)\s*[?:]?=\s*(.*)", line)
                if match:
                    settings[match.group(1)] = match.group(2).strip()
    except OSError as error:
        stop("cannot read %s: %s" % (path, error))
    return settings


def read_spares(path):
    if path is None:
        stop("no spare list given (--spares)")
    try:
        with open(path) as handle:
            lines = handle.read().split()
    except OSError as error:
        stop("cannot read spare list %s: %s" % (path, error))
    if not lines or lines[0] != SPARE_COLUMNS or len(lines) < 2:
        stop("%s does not start with the columns %s, or lists no cell" % (path, SPARE_COLUMNS))
    spares = {}
    for line in lines[1:]:
        fields = line.split(",")
        if len(fields) != 5:
            stop("line not understood in %s: %s" % (path, line))
        spares[fields[0]] = (fields[1], fields[2])
    return spares


def check_spares(design, spares, sizes):
    """Spare cells of the list, which must all be in the DEF as listed."""
    found = {c["name"]: c["cell"] for c in design["components"] if c["name"] in spares}
    absent = sorted(set(spares) - set(found))
    other = sorted(name for name, cell in found.items() if cell != spares[name][0])
    if absent:
        fail("%d listed spares not in the DEF (%s)" % (len(absent), " ".join(absent[:3])))
    if other:
        fail("%d listed spares of another cell in the DEF (%s)" % (len(other), " ".join(other[:3])))
    area = sum(sizes[cell][0] * sizes[cell][1] for cell in found.values() if cell in sizes)
    groups = len({group for _, group in spares.values()})
    return area, "%d cells in %d groups" % (len(found), groups)


def read_chains(path):
    chains = []
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                chains.append(words)
    except OSError as error:
        stop("cannot read chain file %s: %s" % (path, error))
    return chains


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def matches(name, patterns):
    base = re.sub(r"\[\d+\]$", "", name)
    for pattern in patterns:
        if pattern.endswith("*"):
            if base.startswith(pattern[:-1]):
                return True
        elif base == pattern:
            return True
    return False


def pin_side(pin, die):
    x0, y0, x1, y1 = die
    distances = {
        "W": abs(pin["x"] - x0),
        "E": abs(x1 - pin["x"]),
        "S": abs(pin["y"] - y0),
        "N": abs(y1 - pin["y"]),
    }
    return min(distances, key=distances.get)


def check_sides(design, targets, band=None):
    wrong = []
    unplaced = []
    for name, pin in design["pins"].items():
        if pin["x"] is None:
            unplaced.append(name)
            continue
        for side, patterns in targets["sides"].items():
            if not matches(name, patterns):
                continue
            actual = pin_side(pin, design["die"])
            if actual != side:
                wrong.append("%s on %s, wants %s" % (name, actual, side))
            elif band and side in targets.get("in_band", []):
                if not band[0] <= pin["y"] <= band[1]:
                    wrong.append("%s at y %.2f outside the band" % (name, pin["y"]))
    if unplaced:
        fail("%d pins unplaced (%s ...)" % (len(unplaced), unplaced[0]))
    if wrong:
        fail("%d pins off their side (%s)" % (len(wrong), "; ".join(wrong[:4])))
    else:
        note("every pin on its side (%d pins)" % len(design["pins"]))


def same_box(box, want):
    return all(abs(value - target) < 0.0005 for value, target in zip(box, want))


def check_outline(design, settings, targets):
    """The outline is fixed at RTL freeze, in the settings and in the layout."""
    row_height = 0.27
    missed = len(failures)
    rows = design["rows"]
    if not rows:
        fail("no rows in the DEF")
        return
    core = (min(x for x, _, _ in rows), min(y for _, y, _ in rows),
            max(x + length for x, _, length in rows), max(y for _, y, _ in rows) + row_height)
    for name, box in (("die", design["die"]), ("core", core)):
        if not same_box(box, targets[name]):
            fail("%s %s um, fixed at %s" % (name, " ".join("%.3f" % v for v in box),
                                           " ".join("%.3f" % v for v in targets[name])))
    for name, key in (("die", "DIE_AREA"), ("core", "CORE_AREA")):
        try:
            box = [float(value) for value in settings.get(key, "").split()]
        except ValueError:
            box = []
        if len(box) != 4 or not same_box(box, targets[name]):
            fail("%s is '%s' in the settings, fixed at %s" % (
                key, settings.get(key, ""), " ".join("%.3f" % v for v in targets[name])))
    x0, y0, x1, y1 = targets["die"]
    if len(failures) == missed:
        note("outline %.3f x %.3f um, as fixed" % (x1 - x0, y1 - y0))


def check_layer(settings, targets):
    layer = settings.get("MAX_ROUTING_LAYER")
    if layer != targets["max_layer"]:
        fail("MAX_ROUTING_LAYER is %s, wants %s" % (layer, targets["max_layer"]))
    else:
        note("routing ends at %s" % layer)


def check_chains(path, count, peer_path):
    if path is None:
        fail("no chain file given")
        return
    chains = read_chains(path)
    lengths = []
    for words in chains:
        flops = [word for word in words[1:] if not word.startswith("lockup:")]
        lengths.append(len(flops))
    if len(chains) != count:
        fail("%d chains, wants %d" % (len(chains), count))
    else:
        note("%d chains" % count)
    if lengths and max(lengths) > CHAIN_MAX:
        fail("longest chain %d flops, limit %d" % (max(lengths), CHAIN_MAX))
    all_lengths = list(lengths)
    if peer_path:
        for words in read_chains(peer_path):
            all_lengths.append(len([w for w in words[1:] if not w.startswith("lockup:")]))
    if all_lengths and max(all_lengths) - min(all_lengths) > CHAIN_SPREAD:
        fail("chain lengths %d..%d differ by more than %d" %
             (min(all_lengths), max(all_lengths), CHAIN_SPREAD))
    elif all_lengths:
        note("chain lengths %d..%d" % (min(all_lengths), max(all_lengths)))
    return chains


def chain_count(name):
    try:
        text = open(PACKAGE).read()
    except OSError as error:
        stop("cannot read %s: %s" % (PACKAGE, error))
    match = re.search(r"%s\s*=\s*(\d+)" % name, text)
    if not match:
        stop("%s does not set %s" % (PACKAGE, name))
    return int(match.group(1))


def check_tile(design, settings, sizes, chain_path, peer_path, spares):
    check_outline(design, settings, TILE)
    x0, y0, x1, y1 = design["die"]
    width = x1 - x0
    height = y1 - y0
    aspect = width / height
    low, high = TILE["aspect"]
    if not low <= aspect <= high:
        fail("aspect %.2f (%.1f x %.1f um), wants 2:1 east-west" % (aspect, width, height))
    else:
        note("outline %.1f x %.1f um, aspect %.2f" % (width, height, aspect))

    core = sum(length * 0.27 for _, _, length in design["rows"])
    if core <= 0:
        fail("no rows in the DEF")
        core = 1.0
    spare_area, spare_text = check_spares(design, spares, sizes)
    area = 0.0
    tap_area = 0.0
    missing = set()
    for component in design["components"]:
        size = sizes.get(component["cell"])
        if size is None:
            missing.add(component["cell"])
        elif component["cell"].startswith("TAPCELL"):
            tap_area += size[0] * size[1]
        elif component["name"] not in spares:
            area += size[0] * size[1]
    if missing:
        fail("cells without a LEF size: %s" % ", ".join(sorted(missing)[:5]))
    note("cell area %.1f um2: logic %.1f, taps and end caps %.1f, spares %.1f (%s)" % (
        area + tap_area + spare_area, area, tap_area, spare_area, spare_text))

    # The range holds for every cell of the DEF, spares included
    utilization = (area + tap_area + spare_area) / core
    bare = (area + tap_area) / core
    low, high = TILE["utilization"]
    if not low <= utilization <= high:
        fail("utilization %.1f%% with the spares (%.1f%% without them), wants %.0f..%.0f%%" % (
            100 * utilization, 100 * bare, 100 * low, 100 * high))
    else:
        note("utilization %.1f%% with the spares, %.1f%% without them, within %.0f..%.0f%%" % (
            100 * utilization, 100 * bare, 100 * low, 100 * high))

    band = (y0 + height / 3.0, y0 + 2.0 * height / 3.0)
    covered = [box for layer, box in design["blockages"]
               if layer == TILE["band_layer"]
               and box[0] <= x0 + 0.5 and box[2] >= x1 - 0.5
               and box[1] <= band[0] + 0.5 and box[3] >= band[1] - 0.5]
    if not covered:
        fail("no %s routing blockage over the middle third (%.1f..%.1f um)" %
             (TILE["band_layer"], band[0], band[1]))
    else:
        note("%s band kept out over %.1f..%.1f um" % (TILE["band_layer"], band[0], band[1]))

    check_sides(design, TILE, band)
    check_layer(settings, TILE)
    chains = check_chains(chain_path, chain_count("TILE_SCAN_CHAINS"), peer_path)
    if chains:
        open_ends = [words[0] for words in chains if not words[-1].startswith("lockup:")]
        if open_ends:
            fail("%d tile chains end without a lockup latch" % len(open_ends))
        else:
            note("every tile chain ends in a lockup latch")


def check_top(design, settings, sizes, chain_path, peer_path, spares):
    check_outline(design, settings, TOP)
    spare_area, spare_text = check_spares(design, spares, sizes)
    note("spares %.1f um2 (%s)" % (spare_area, spare_text))
    counts = {}
    for component in design["components"]:
        want = TOP["macro_orient"].get(component["cell"])
        if want is None:
            continue
        counts[component["cell"]] = counts.get(component["cell"], 0) + 1
        if not component["placed"]:
            fail("%s is not placed" % component["name"])
        elif component["orient"] != want:
            fail("%s is %s, wants %s" % (component["name"], component["orient"], want))
    if counts.get("dem_tile", 0) != TOP["tiles"]:
        fail("%d tiles, wants %d" % (counts.get("dem_tile", 0), TOP["tiles"]))
    if counts.get("fakeram7_256x32", 0) != TOP["srams"]:
        fail("%d SRAMs, wants %d" % (counts.get("fakeram7_256x32", 0), TOP["srams"]))
    if not failures:
        note("macros placed and oriented")

    tiles = sorted((c for c in design["components"] if c["cell"] == "dem_tile"),
                   key=lambda c: c["name"])
    if len(tiles) == TOP["tiles"] and "dem_tile" in sizes:
        width = sizes["dem_tile"][0]
        for row in range(4):
            west = tiles[2 * row]
            east = tiles[2 * row + 1]
            if abs(west["y"] - east["y"]) > 0.01 or east["x"] <= west["x"]:
                fail("row %d: %s and %s are not side by side" % (row, west["name"], east["name"]))
            gap = east["x"] - (west["x"] + width)
            if gap > 10.0 + 1e-6:
                fail("row %d: channel %.1f um, at most 10" % (row, gap))
        note("tiles in two columns of four")

    check_sides(design, TOP)
    check_layer(settings, TOP)
    check_chains(chain_path, chain_count("TOP_SCAN_CHAINS"), peer_path)


# ----------------------------------------------------------------------------
# Pin order against the committed file
# ----------------------------------------------------------------------------
PIN_COLUMNS = "pin,direction,use,side,order,layer,x_um,y_um"
PIN_TOLERANCE = 0.001
SIDE_NAMES = {"W": "west", "E": "east", "S": "south", "N": "north"}


def read_pin_order(path):
    pins = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        stop("cannot read pin order %s: %s" % (path, error))
    body = [line for line in lines if line.strip() and not line.startswith("#")]
    if not body or body[0] != PIN_COLUMNS:
        stop("%s does not start with the columns %s" % (path, PIN_COLUMNS))
    for line in body[1:]:
        fields = line.split(",")
        if len(fields) != 8:
            stop("line not understood in %s: %s" % (path, line))
        name, _, _, side, order, layers, x, y = fields
        try:
            pins[name] = {"side": side, "order": order, "layers": set(layers.split()),
                          "x": float(x), "y": float(y)}
        except ValueError:
            stop("line not understood in %s: %s" % (path, line))
    if not pins:
        stop("%s lists no pins" % path)
    return pins


def bit_key(name):
    match = re.match(r"(.*?)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def routed_pin_order(design):
    """Side and order of each port as the pin order file gives them."""
    found = {}
    for name, pin in design["pins"].items():
        if pin["x"] is None:
            continue
        if pin["use"] in ("power", "ground"):
            side = "area"
        else:
            side = SIDE_NAMES[pin_side(pin, design["die"])]
        found[name] = dict(pin, side=side, order="-")
    for side in ("west", "east", "south", "north"):
        along = "y" if side in ("west", "east") else "x"
        edge = sorted((name for name in found if found[name]["side"] == side),
                      key=lambda name: (found[name][along], bit_key(name)))
        for order, name in enumerate(edge, 1):
            found[name]["order"] = str(order)
    return found


def check_pin_order(design, path):
    committed = read_pin_order(path)
    routed = routed_pin_order(design)
    unplaced = sorted(name for name, pin in design["pins"].items() if pin["x"] is None)

    missing = sorted(set(committed) - set(routed))
    extra = sorted(set(routed) - set(committed))
    moved, layered, reordered = [], [], []
    for name in sorted(set(committed) & set(routed)):
        want, have = committed[name], routed[name]
        dx, dy = have["x"] - want["x"], have["y"] - want["y"]
        if abs(dx) > PIN_TOLERANCE + 1e-9 or abs(dy) > PIN_TOLERANCE + 1e-9 or have["side"] != want["side"]:
            moved.append("%s from %s %.3f %.3f to %s %.3f %.3f" % (
                name, want["side"], want["x"], want["y"], have["side"], have["x"], have["y"]))
        elif have["order"] != want["order"]:
            reordered.append("%s %s %s, committed %s" % (name, have["side"], have["order"], want["order"]))
        if have["layers"] != want["layers"]:
            layered.append("%s on %s, committed %s" % (
                name, " ".join(sorted(have["layers"])), " ".join(sorted(want["layers"]))))

    for label, names in (("unplaced", unplaced), ("missing", missing), ("extra", extra),
                         ("moved", moved), ("out of order", reordered),
                         ("on another layer", layered)):
        if names:
            fail("%d pins %s against %s (%s%s)" % (
                len(names), label, path, "; ".join(names[:4]), " ..." if len(names) > 4 else ""))
    if not (unplaced or missing or extra or moved or reordered or layered):
        note("pin order as committed in %s (%d pins, within %.0f nm)" % (
            path, len(committed), PIN_TOLERANCE * 1000))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main(argv):
    chain_path = None
    peer_path = None
    spare_path = None
    pin_order_path = None
    pins_only = False
    words = []
    index = 0
    while index < len(argv):
        if argv[index] in ("--chains", "--peer-chains", "--spares", "--pin-order") \
                and index + 1 >= len(argv):
            stop("%s wants a file" % argv[index])
        if argv[index] == "--chains":
            chain_path = argv[index + 1]
            index += 2
        elif argv[index] == "--peer-chains":
            peer_path = argv[index + 1]
            index += 2
        elif argv[index] == "--spares":
            spare_path = argv[index + 1]
            index += 2
        elif argv[index] == "--pin-order":
            pin_order_path = argv[index + 1]
            index += 2
        elif argv[index] == "--pins-only":
            pins_only = True
            index += 1
        else:
            words.append(argv[index])
            index += 1
    if len(words) < 4 or words[0] not in ("tile", "top"):
        stop(__doc__.strip())
    if pins_only and not pin_order_path:
        stop("--pins-only wants --pin-order")

    level, def_path, config_path = words[0], words[1], words[2]
    sizes = read_lef_sizes(words[3:])
    design = read_def(def_path)
    settings = read_config(config_path)
    if pins_only:
        pass
    elif level == "tile":
        check_tile(design, settings, sizes, chain_path, peer_path, read_spares(spare_path))
    else:
        check_top(design, settings, sizes, chain_path, peer_path, read_spares(spare_path))
    if pin_order_path:
        check_pin_order(design, pin_order_path)

    label = "PIN ORDER" if pins_only else "FLOORPLAN"
    if failures:
        print("%s FAIL: %d targets missed" % (label, len(failures)))
        return 1
    print("%s PASS" % label)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
