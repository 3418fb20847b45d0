#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_split.py  Sign-off power of the top by cell group
# ----------------------------------------------------------------------------
"""Usage: power_split.py [--out FILE] TOP_SIGNOFF_DIR TILE_REPORT STAGE_DIR SYNTH_NETLIST CONFIG

Splits the top's sign-off power into clock tree, registers, repair cells,
spare cells, other logic, tiles and SRAMs. TOP_SIGNOFF_DIR is the out
folder of a sign-off run of the top that passed its power check,
TILE_REPORT the report.json of the tile's run, STAGE_DIR the top's stage
DEFs, SYNTH_NETLIST the top's synthesized netlist and CONFIG the top's
sign-off configuration.
Exit 2 if an input is missing or of another layout, a line can't be read,
or the groups do not add up to the sign-off's figure.
"""

import collections
import csv
import hashlib
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import repair_census

TILE          = "dem_tile"
SRAM          = "fakeram7_256x32"
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
REGISTER      = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL)")
CLOCK_TREE    = re.compile(r"^(clkbuf_|clkload|clock_skew_|hclk_delay_)")
TOLERANCE_MW  = 0.001

GROUPS = [
    ("clock",    "clock tree"),
    ("register", "registers"),
    ("repair",   "repair cells"),
    ("spare",    "spare cells"),
    ("other",    "other logic"),
    ("tile",     "tiles"),
    ("sram",     "SRAMs"),
    ("physical", "taps, fill and decap"),
]


class SplitError(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================
def read_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise SplitError("cannot read %s: %s" % (path, error))


def digest(path):
    sha = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                sha.update(block)
    except OSError as error:
        raise SplitError("cannot read %s: %s" % (path, error))
    return sha.hexdigest()


def power_figure(report, path):
    check = report.get("checks", {}).get("power")
    if check is None:
        raise SplitError("%s holds no power check" % path)
    if check.get("status") != "pass":
        raise SplitError("the power check of %s did not pass (%s)" % (path, check.get("status")))
    value = report.get("figures", {}).get("power_mw")
    if not isinstance(value, (int, float)):
        raise SplitError("%s holds no power_mw figure" % path)
    return float(value)


def read_config(path, seen=()):
    """Returns the [power] macro_mw table and the [[macro]] entries, includes merged."""
    if path in seen:
        raise SplitError("%s includes itself" % path)
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise SplitError("cannot read %s: %s" % (path, error))
    macro_mw = dict(config.get("power", {}).get("macro_mw", {}))
    macros = list(config.get("macro", []))
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        more_mw, more_macros = read_config(include, seen + (path,))
        macro_mw.update(more_mw)
        macros += more_macros
    return macro_mw, macros


def read_instances(path):
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    rows = {}
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise SplitError("cannot read %s: %s" % (path, error))
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != header:
            raise SplitError("%s: the header is not %s" % (path, " ".join(header)))
        for row in reader:
            if len(row) != len(header):
                raise SplitError("%s:%d: line not understood: %s"
                                 % (path, reader.line_num, "\t".join(row)))
            try:
                total = float(row[5])
            except ValueError:
                raise SplitError("%s:%d: power not understood: %s" % (path, reader.line_num, row[5]))
            if row[0] in rows:
                raise SplitError("%s:%d: %s listed twice" % (path, reader.line_num, row[0]))
            rows[row[0]] = (row[1], total * 1000.0)
    if not rows:
        raise SplitError("no instances in %s" % path)
    return rows


# ============================================================================
# Split
# ============================================================================
# The tree's cells go by name, and so do the inverter copies that the
# census puts in the tree. A lockup latch added by the flow is a register,
# a spare flop a spare cell.
def group_of(name, master, first, steps):
    if master == TILE:
        return "tile"
    if master == SRAM:
        return "sram"
    if not STANDARD_CELL.search(master):
        raise SplitError("%s is a %s, which is neither a kit cell, a tile nor an SRAM"
                         % (name, master))
    step = steps.get(name)
    if step == "spares":
        return "spare"
    if CLOCK_TREE.match(name) or step in ("clock", "clock_delay"):
        return "clock"
    if REGISTER.match(master):
        return "register"
    if step in ("taps", "fill", "decap"):
        return "physical"
    if name in first:
        return "repair"
    return "other"


def split(top_dir, tile_report_path, stage_dir, netlist, config_path):
    top_report_path = os.path.join(top_dir, "report.json")
    top_report = read_json(top_report_path)
    top_mw = power_figure(top_report, top_report_path)
    tile_report = read_json(tile_report_path)
    tile_mw = power_figure(tile_report, tile_report_path)
    macro_mw, macros = read_config(config_path)

    # The sign-off must have read this very DEF. A tile run that read its
    # GDS must have read the one that the top's run placed.
    final_def = os.path.join(stage_dir, "6_final.def")
    top_inputs = top_report.get("inputs", {})
    if digest(final_def) not in top_inputs.values():
        raise SplitError("%s is not the DEF that %s was run on" % (final_def, top_report_path))
    tile_gds = [entry.get("gds") for entry in macros if entry.get("name") == TILE]
    if len(tile_gds) != 1 or tile_gds[0] not in top_inputs:
        raise SplitError("%s names no tile GDS that %s read" % (config_path, top_report_path))
    tile_inputs = tile_report.get("inputs", {})
    tile_gds_read = [sha for path, sha in tile_inputs.items() if path.endswith(".gds")]
    if tile_gds_read and top_inputs[tile_gds[0]] not in tile_gds_read:
        raise SplitError("%s is of another tile than the one in %s"
                         % (tile_report_path, top_report_path))
    tile_def = [path for path in tile_inputs if path.endswith(".def")]

    instances = read_instances(os.path.join(top_dir, "power", "instances.tsv"))
    synthesized = repair_census.read_netlist(netlist)
    stages = repair_census.read_stages(stage_dir)
    first, steps = repair_census.added_cells(stages, synthesized)
    final = stages["6_final"]
    missing = sorted(set(final) - set(instances))
    extra = sorted(set(instances) - set(final))
    if missing or extra:
        raise SplitError("the instances of the power run and of %s differ: %d only in the DEF "
                         "(%s), %d only in the power run (%s)" % (final_def, len(missing),
                         " ".join(missing[:3]), len(extra), " ".join(extra[:3])))

    power = collections.Counter()
    cells = collections.Counter()
    repair = collections.Counter()
    repair_cells = collections.Counter()
    clock_gates = 0.0
    for name, (master, mw) in instances.items():
        if final[name] != master:
            raise SplitError("%s is a %s in the DEF and a %s in the power run"
                             % (name, final[name], master))
        group = group_of(name, master, first, steps)
        power[group] += mw
        cells[group] += 1
        if group == "repair":
            repair[steps[name]] += mw
            repair_cells[steps[name]] += 1
        if group == "other" and master.startswith("ICG"):
            clock_gates += mw

    # Macro power beyond Liberty: the configuration's figure for each SRAM,
    # and each tile's own sign-off run
    listed = sum(power.values())
    sram_added = cells["sram"] * float(macro_mw.get(SRAM, 0.0))
    tile_added = cells["tile"] * tile_mw
    power["sram"] += sram_added
    power["tile"] += tile_added
    total = sum(power.values())
    if abs(total - top_mw) <= TOLERANCE_MW:
        tiles_counted = True
    elif abs(total - tile_added - top_mw) <= TOLERANCE_MW:
        tiles_counted = False
    else:
        raise SplitError("the groups add up to %.3f mW, %.3f mW without the tiles' own runs, "
                         "and the sign-off gives %.3f mW" % (total, total - tile_added, top_mw))

    return {
        "top_dir": top_dir, "tile_report": tile_report_path, "final_def": final_def,
        "netlist": netlist, "version": top_report.get("version", "?"),
        "power": power, "cells": cells, "repair": repair, "repair_cells": repair_cells,
        "listed": listed, "sram_added": sram_added, "sram_mw": float(macro_mw.get(SRAM, 0.0)),
        "tile_added": tile_added, "tile_mw": tile_mw, "total": total, "top_mw": top_mw,
        "tiles_counted": tiles_counted, "figures": top_report.get("figures", {}),
        "tile_matched": bool(tile_gds_read), "tile_def": tile_def, "clock_gates": clock_gates,
    }


# ============================================================================
# Report
# ============================================================================
def report(result):
    power = result["power"]
    cells = result["cells"]
    total = result["total"]
    lines = [
        "Power of dem_top at TT on the workload, by cell group",
        "  sign-off run  %s (version %s)" % (result["top_dir"], result["version"]),
        "  tile run      %s" % result["tile_report"],
        "  routed DEF    %s" % result["final_def"],
        "  netlist       %s" % result["netlist"],
        "",
        "1. Groups",
        "",
        "  %-24s %8s %10s %8s" % ("group", "cells", "mW", "share"),
        "  " + "-" * 53,
    ]
    for key, title in GROUPS:
        lines.append("  %-24s %8d %10.3f %7.1f%%" % (title, cells[key], power[key],
                                                    100.0 * power[key] / total))
    lines.append("  " + "-" * 53)
    lines.append("  %-24s %8d %10.3f %7.1f%%" % ("total", sum(cells.values()), total, 100.0))
    lines.append("")

    lines.append("2. Repair cells by step of the layout flow")
    lines.append("")
    lines.append("  %-32s %8s %10s" % ("step", "cells", "mW"))
    lines.append("  " + "-" * 52)
    for key, title in repair_census.STEP_NAMES:
        if result["repair_cells"][key]:
            lines.append("  %-32s %8d %10.3f" % (title, result["repair_cells"][key],
                                                 result["repair"][key]))
    lines.append("")

    figures = result["figures"]
    lines.append("3. Reconciliation with the sign-off's figures")
    lines.append("")
    rows = [
        ("instance rows of power/instances.tsv", result["listed"]),
        ("SRAMs, %d at %.3f mW from the configuration" % (cells["sram"], result["sram_mw"]),
         result["sram_added"]),
        ("tiles, %d at %.3f mW from the tile's run" % (cells["tile"], result["tile_mw"]),
         result["tile_added"]),
        ("total of the groups", total),
        ("power_mw of the sign-off run", result["top_mw"]),
    ]
    for title, value in rows:
        lines.append("  %-50s %10.3f" % (title, value))
    lines.append("")
    lines.append("  %-50s %10.3f" % ("clock gates (ICG) within other logic", result["clock_gates"]))
    for name in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                 "macro_power_mw"):
        if name in figures:
            lines.append("  %-50s %10.3f" % (name + " of the sign-off run", figures[name]))
    lines.append("")
    if result["tiles_counted"]:
        lines.append("  The sign-off run counted the tiles' own power.")
    else:
        lines.append("  The sign-off run found no run of the tile and counted the tiles at")
        lines.append("  0 mW. The total above adds them from the tile's run, as a sign-off")
        lines.append("  with that run does, and is %.3f mW above the run's figure."
                     % result["tile_added"])
    if not result["tile_matched"]:
        lines.append("  The tile's run read no GDS, so the tile layout that it measured was")
        lines.append("  not matched to the tile views that the top's run placed. It read")
        lines.extend("    %s" % path for path in result["tile_def"])
    return "\n".join(lines) + "\n"


def main(argv):
    out = None
    if len(argv) >= 2 and argv[0] == "--out":
        out = argv[1]
        argv = argv[2:]
    if len(argv) != 5:
        print(__doc__.strip())
        return 2
    try:
        result = split(*argv)
    except (SplitError, repair_census.CensusError) as error:
        print("power split: ERROR %s" % error)
        return 2
    text = report(result)
    if out:
        os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
        with open(out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
