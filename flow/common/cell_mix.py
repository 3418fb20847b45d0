#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_mix.py  Cell count and Vt share of a netlist or DEF
# ----------------------------------------------------------------------------
"""Usage: cell_mix.py [--limit-slvt PERCENT] NETLIST.v|LAYOUT.def

Counts standard cells by threshold voltage. Taps, fillers and decaps are left
out. Exit 1 if the SLVT share is above the limit, 2 if the file can't be read.
"""

import re
import sys

VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def cells_of_verilog(text):
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.M)


def cells_of_def(text):
    match = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    if not match:
        return None
    return re.findall(r"^\s*-\s+\S+\s+(\w+_ASAP7_75t_\w+)", match.group(1), re.M)


def main(argv):
    limit = None
    if len(argv) >= 2 and argv[0] == "--limit-slvt":
        limit = float(argv[1])
        argv = argv[2:]
    if len(argv) != 1:
        print(__doc__.strip())
        return 2
    try:
        with open(argv[0]) as handle:
            text = handle.read()
    except OSError as error:
        print("ERROR cannot read %s: %s" % (argv[0], error))
        return 2

    cells = cells_of_def(text) if argv[0].endswith(".def") else cells_of_verilog(text)
    if not cells:
        print("ERROR no ASAP7 cells found in %s" % argv[0])
        return 2

    counts = {name: 0 for name in VT_NAMES.values()}
    registers = 0
    for cell in cells:
        if PHYSICAL.match(cell):
            continue
        suffix = cell.rsplit("_", 1)[1]
        if suffix not in VT_NAMES:
            print("ERROR unknown Vt in cell %s" % cell)
            return 2
        counts[VT_NAMES[suffix]] += 1
        if re.match(r"^(DFF|SDF|DLL|DHL)", cell):
            registers += 1

    total = sum(counts.values())
    print("Cells of %s" % argv[0])
    print("  %-10s %8d" % ("cells", total))
    print("  %-10s %8d" % ("registers", registers))
    for name, count in counts.items():
        print("  %-10s %8d  %5.1f %%" % (name, count, 100.0 * count / total))

    share = 100.0 * counts["SLVT"] / total
    if limit is not None and share > limit:
        print("FAIL SLVT share %.1f %% is above %.1f %%" % (share, limit))
        return 1
    if limit is not None:
        print("PASS SLVT share %.1f %% within %.1f %%" % (share, limit))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
