#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# signoff_figures.py  IR drop of both levels and latency figures
# ----------------------------------------------------------------------------
"""Usage:
  signoff_figures.py ir TILE_REPORT TOP_REPORT [--peak PCT --over PCT]
  signoff_figures.py latency LOG_OR_REPORT [--latency N --spread N]

ir: the static drops of tile and top add, so their sum at the peak workload
must stay within PEAK (2.4 %), which is OVER (3 %) at 1.25 times the power.
Both figures come from each level's sign-off report.json.
latency: latency_cycles and latency_spread_cycles from the testbench's
FIGURE lines (workload run log) or from a sign-off report.json.
Exit 0 on a pass, 1 on a miss, 2 when the check cannot run.
"""

import argparse
import json
import re
import sys


class CannotRun(Exception):
    pass


def load_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise CannotRun("%s: %s" % (path, error))
    if not isinstance(report.get("figures"), dict):
        raise CannotRun("%s has no figures" % path)
    return report


# ----------------------------------------------------------------------------
# IR drop
# ----------------------------------------------------------------------------
def ir_drop(path):
    report = load_report(path)
    if report.get("early"):
        raise CannotRun("%s comes from an early run, which has no IR drop" % path)
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") in (None, "n/a", "error"):
        raise CannotRun("%s has no IR drop result" % path)
    value = report["figures"].get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        raise CannotRun("%s has no ir_drop_pct" % path)
    return float(value), check.get("status")


def ir(args):
    tile, tile_status = ir_drop(args.tile)
    top, top_status = ir_drop(args.top)
    total = tile + top
    scale = args.over / args.peak
    print("Static IR drop at the peak workload")
    print("  %-8s %8s  %s" % ("level", "drop", "sign-off ir"))
    print("  %-8s %7.2f%%  %s" % ("tile", tile, tile_status))
    print("  %-8s %7.2f%%  %s" % ("top", top, top_status))
    print("  %-8s %7.2f%%  limit %.1f %%" % ("sum", total, args.peak))
    print("  %-8s %7.2f%%  limit %.1f %% at %.2f times the power" % ("scaled", total * scale, args.over, scale))
    return total > args.peak


# ----------------------------------------------------------------------------
# Latency
# ----------------------------------------------------------------------------
def latency_figures(path):
    if path.endswith(".json"):
        figures = load_report(path)["figures"]
        found = {}
        for name in ("latency_cycles", "latency_spread_cycles"):
            if "bench_" + name in figures:
                found[name] = figures["bench_" + name]
        return found, "sign-off report"
    try:
        with open(path, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise CannotRun(str(error))
    if not re.search(r"^BENCH PASS\s*$", text, re.M) or re.search(r"^BENCH FAIL", text, re.M):
        raise CannotRun("%s is not a passing run of the testbench" % path)
    found = {}
    for name, value in re.findall(r"^FIGURE\s+(\w+)\s+(-?\d+)\s*$", text, re.M):
        found[name] = int(value)
    return found, "testbench run"


def latency(args):
    figures, source = latency_figures(args.source)
    for name in ("latency_cycles", "latency_spread_cycles"):
        if name not in figures:
            raise CannotRun("%s has no figure %s" % (args.source, name))
    cycles = figures["latency_cycles"]
    spread = figures["latency_spread_cycles"]
    print("Sample to selection latency (%s)" % source)
    print("  %-24s %4d  limit %d" % ("latency_cycles", cycles, args.latency))
    print("  %-24s %4d  limit %d" % ("latency_spread_cycles", spread, args.spread))
    return cycles > args.latency or spread > args.spread


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(usage=__doc__.replace("%", "%%"))
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("ir")
    command.add_argument("tile")
    command.add_argument("top")
    command.add_argument("--peak", type=float, default=2.4)
    command.add_argument("--over", type=float, default=3.0)

    command = commands.add_parser("latency")
    command.add_argument("source")
    command.add_argument("--latency", type=int, default=9)
    command.add_argument("--spread", type=int, default=0)

    args = parser.parse_args()
    name = {"ir": "IR DROP", "latency": "LATENCY"}[args.command]
    try:
        failed = {"ir": ir, "latency": latency}[args.command](args)
    except CannotRun as error:
        print("%s FAIL: cannot run: %s" % (name, error))
        return 2
    print("%s %s" % (name, "FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
