#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flat_report.py  Verdicts of the flat timing sessions
# ----------------------------------------------------------------------------
"""Usage:
  flat_report.py timing DIR --modes M... --corners C... [--estimate]
  flat_report.py skew DIR --mode M --corners C... [--limit PS] [--estimate]

timing: setup and hold slack of every mode and corner (slack_MODE_CORNER.txt).
skew: spread of clock latency at the registers of each clock, top and tiles
together (latency_MODE_CORNER.txt).
With --estimate the parasitics are placement estimates and the clocks ideal:
slack is then judged with a note, and skew cannot be judged.
Exit 0 on a pass, 1 on a miss, 2 when the check cannot run.
"""

import argparse
import os
import sys

ESTIMATE_NOTE = ("note: placement parasitics estimates with ideal clocks, "
                 "not a sign-off figure")


class CannotRun(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return [line.split() for line in handle if line.strip()]
    except OSError as error:
        raise CannotRun("%s (did the session run?)" % error)


def timing(args):
    print("Flat timing, top and eight tiles")
    print("  %-8s %-5s %-5s %10s %12s %8s" % ("mode", "corner", "check", "WNS ps", "TNS ps", "failing"))
    failed = False
    for mode in args.modes:
        for corner in args.corners:
            for words in read_lines(os.path.join(args.dir, "slack_%s_%s.txt" % (mode, corner))):
                if len(words) != 6:
                    raise CannotRun("unreadable line in slack_%s_%s.txt" % (mode, corner))
                _, _, check, wns, tns, count = words
                miss = float(wns) < 0.0
                failed = failed or miss
                print("  %-8s %-5s %-5s %10.1f %12s %8s%s" % (mode, corner, check, float(wns), tns, count,
                                                           "  miss" if miss else ""))
    if args.estimate:
        print("  " + ESTIMATE_NOTE)
    return failed


def register_latencies(path):
    """Clock to a list of (latency, pin) of its registers."""
    clocks = {}
    for words in read_lines(path):
        if len(words) != 4:
            raise CannotRun("unreadable line in %s" % path)
        clock, _, latency, pin = words
        clocks.setdefault(clock, []).append((float(latency), pin))
    if not clocks:
        raise CannotRun("no register latency in %s" % path)
    return clocks


def skew(args):
    print("Clock latency at the registers, top and tiles (%s mode)" % args.mode)
    print("  %-8s %-5s %9s %7s %9s %9s %8s" % ("clock", "corner", "registers", "tiles", "early ps",
                                               "late ps", "skew ps"))
    failed = False
    extremes = []
    for corner in args.corners:
        clocks = register_latencies(os.path.join(args.dir, "latency_%s_%s.txt" % (args.mode, corner)))
        for clock in sorted(clocks):
            registers = sorted(clocks[clock])
            tiles = len([pin for _, pin in registers if pin.startswith("u_tile_")])
            early, late = registers[0], registers[-1]
            spread = late[0] - early[0]
            miss = spread > args.limit
            failed = failed or miss
            print("  %-8s %-5s %9d %7d %9.1f %9.1f %8.1f%s" % (clock, corner, len(registers), tiles,
                                                            early[0], late[0], spread,
                                                            "  miss" if miss else ""))
            if miss:
                extremes.append("%s %s: earliest %s, latest %s" % (clock, corner, early[1], late[1]))
    for line in extremes:
        print("  " + line)
    print("  limit %.0f ps per clock" % args.limit)
    if args.estimate:
        raise CannotRun("the top has no clock tree yet (%s)" % ESTIMATE_NOTE[6:])
    return failed


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("timing")
    command.add_argument("dir")
    command.add_argument("--modes", nargs="+", required=True)
    command.add_argument("--corners", nargs="+", required=True)
    command.add_argument("--estimate", action="store_true")

    command = commands.add_parser("skew")
    command.add_argument("dir")
    command.add_argument("--mode", default="func")
    command.add_argument("--corners", nargs="+", required=True)
    command.add_argument("--limit", type=float, default=100.0)
    command.add_argument("--estimate", action="store_true")

    args = parser.parse_args()
    name = {"timing": "FLAT TIMING", "skew": "CLOCK SKEW"}[args.command]
    try:
        failed = {"timing": timing, "skew": skew}[args.command](args)
    except CannotRun as error:
        print("%s FAIL: cannot run: %s" % (name, error))
        return 2
    print("%s %s" % (name, "FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
