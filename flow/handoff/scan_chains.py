#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains.py  Scan chain description of a routed level
# ----------------------------------------------------------------------------
"""Usage: scan_chains.py CHAINS DEF --run NAME [--out FILE]
                        [--tile-chains CHAINS --tile-def DEF]

Every hop of every chain is traced in the routed DEF, through buffers and
inverters, from scan_in to scan_out. For the top, the tiles' chains are
taken from the tile's chain file and DEF and entered under their instance.
Exit 0 when written, 1 when a chain breaks in the DEF, 2 when an input
cannot be read.
"""

import argparse
import os
import re
import sys

TILE_MASTER = "dem_tile"
COLUMNS = "chain,scan_in,scan_out,length,position,kind,cell,master,x_um,y_um,inversions_before"
HOP_LIMIT = 64


class ChainBroken(Exception):
    pass


def stop(text):
    print("ERROR " + text, file=sys.stderr)
    sys.exit(2)


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, re.S | re.M)
    if not match:
        stop("DEF has no %s section" % name)
    return match.group(1)


# ----------------------------------------------------------------------------
# Routed DEF
# ----------------------------------------------------------------------------
class Layout:
    def __init__(self, path):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            stop("cannot read DEF %s: %s" % (path, error))
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        if not units:
            stop("%s has no UNITS" % path)
        self.path = path
        self.scale = float(units.group(1))

        self.cells = {}
        for entry in section(text, "COMPONENTS").split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
            if not match:
                continue
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
            if not place:
                stop("%s: %s is not placed" % (path, match.group(1)))
            self.cells[match.group(1).replace("\\", "")] = (
                match.group(2), int(place.group(1)), int(place.group(2)), place.group(3))

        # (instance or PIN, pin) -> net, and net -> its connections
        self.net_of = {}
        self.members = {}
        for entry in section(text, "NETS").split(";"):
            head = re.match(r"\s*-\s+(\S+)(.*?)(?:\s\+\s|$)", entry, re.S)
            if not head:
                continue
            net = head.group(1).replace("\\", "")
            connections = [(owner.replace("\\", ""), pin.replace("\\", ""))
                           for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.group(2))]
            self.members[net] = connections
            for connection in connections:
                self.net_of[connection] = net

    def master(self, cell):
        if cell not in self.cells:
            raise ChainBroken("%s is not in %s" % (cell, self.path))
        return self.cells[cell][0]

    def net(self, owner, pin):
        net = self.net_of.get((owner, pin))
        if net is None:
            raise ChainBroken("%s/%s is not connected in %s" % (owner, pin, self.path))
        return net

    def follow(self, net, wanted):
        """Inversions from a net to the pin wanted, searched through the
        buffers and inverters that the net drives."""
        level = {net: 0}
        seen = {net}
        for _ in range(HOP_LIMIT):
            following = {}
            for current, inversions in level.items():
                members = self.members.get(current, [])
                if wanted in members:
                    return inversions
                for owner, pin in members:
                    if owner == "PIN" or pin != "A":
                        continue
                    master = self.master(owner)
                    if not master.startswith(("BUF", "HB", "INV")):
                        continue
                    driven = self.net_of.get((owner, "Y"))
                    if driven and driven not in seen:
                        seen.add(driven)
                        following[driven] = inversions + master.startswith("INV")
            if not following:
                break
            level = following
        raise ChainBroken("%s/%s is not reached from net %s" % (wanted[0], wanted[1], net))


# ----------------------------------------------------------------------------
# Chain files
# ----------------------------------------------------------------------------
def read_chains(path):
    chains = {}
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if not words[0].isdigit() or len(words) < 2:
                    stop("line not understood in %s: %s" % (path, line.strip()[:80]))
                chains[int(words[0])] = words[1:]
    except OSError as error:
        stop("cannot read chain file %s: %s" % (path, error))
    if not chains:
        stop("%s lists no chains" % path)
    return chains


def cell_kind(word):
    if word.startswith("lockup:"):
        return word[len("lockup:"):], "lockup"
    return word, "flop"


def trace_chain(layout, port, words, prefix=""):
    """Cells of one chain from scan_in[port] to scan_out[port], as rows."""
    rows = []
    source = ("PIN", "scan_in[%d]" % port)
    inversions = 0
    for word in words:
        cell, kind = cell_kind(word)
        master = layout.master(cell)
        inversions += layout.follow(layout.net(*source), (cell, "SI" if kind == "flop" else "D"))
        rows.append({"cell": prefix + cell, "kind": kind, "master": master,
                     "x": layout.cells[cell][1], "y": layout.cells[cell][2],
                     "inversions": inversions})
        if kind == "flop":
            if not master.startswith("SDFH"):
                raise ChainBroken("%s is a %s, not a scan flop" % (cell, master))
            source = (cell, "QN")
            inversions += 1
        else:
            source = (cell, "Q")
    inversions += layout.follow(layout.net(*source), ("PIN", "scan_out[%d]" % port))
    return rows, inversions


def tile_port(layout, port, tiles, count):
    """Tile instance and tile chain that top port scan_in[port] reaches."""
    net = layout.net("PIN", "scan_in[%d]" % port)
    found = []
    for tile in tiles:
        for index in range(count):
            try:
                layout.follow(net, (tile, "scan_in[%d]" % index))
            except ChainBroken:
                continue
            found.append((tile, index))
    return found[0] if len(found) == 1 else None


# ----------------------------------------------------------------------------
# Description
# ----------------------------------------------------------------------------
def describe(chain, port, rows, inversions, scale, summary, lines):
    flops = sum(1 for row in rows if row["kind"] == "flop")
    lockups = len(rows) - flops
    summary.append("# chain %d: scan_in[%d] to scan_out[%d], %d flops, %d lockup latch%s, "
                   "%d inversions" % (chain, port, port, flops, lockups,
                                      "" if lockups == 1 else "es", inversions))
    for position, row in enumerate(rows, 1):
        lines.append(",".join([
            str(chain), "scan_in[%d]" % port, "scan_out[%d]" % port, str(flops),
            str(position), row["kind"], row["cell"], row["master"],
            "%.3f" % (row["x"] / scale), "%.3f" % (row["y"] / scale), str(row["inversions"]),
        ]))


def main():
    parser = argparse.ArgumentParser(usage=__doc__.strip().splitlines()[0][7:])
    parser.add_argument("chains")
    parser.add_argument("def_path")
    parser.add_argument("--run", required=True)
    parser.add_argument("--out")
    parser.add_argument("--tile-chains")
    parser.add_argument("--tile-def")
    options = parser.parse_args()
    if bool(options.tile_chains) != bool(options.tile_def):
        stop("--tile-chains and --tile-def go together")

    layout = Layout(options.def_path)
    own = read_chains(options.chains)
    design = os.path.basename(options.chains).rsplit(".", 1)[0]
    summary, lines = [], []
    broken = []

    ports = sorted(own)
    if options.tile_chains:
        tile_layout = Layout(options.tile_def)
        tile_chains = read_chains(options.tile_chains)
        tiles = sorted(cell for cell, value in layout.cells.items() if value[0] == TILE_MASTER)
        ports = sorted(set(ports) | set(range(len(tiles) * len(tile_chains))))

    for port in ports:
        try:
            if port in own:
                rows, inversions = trace_chain(layout, port, own[port])
            else:
                entry = tile_port(layout, port, tiles, len(tile_chains))
                if entry is None:
                    raise ChainBroken("scan_in[%d] reaches no tile scan input" % port)
                tile, tile_index = entry
                if tile_index not in tile_chains:
                    raise ChainBroken("%s has no chain %d" % (tile, tile_index))
                _, origin_x, origin_y, orient = layout.cells[tile]
                if orient != "N":
                    raise ChainBroken("%s is placed %s; only N is described" % (tile, orient))
                into = layout.follow(layout.net("PIN", "scan_in[%d]" % port), (tile, "scan_in[%d]" % tile_index))
                rows, inside = trace_chain(tile_layout, tile_index, tile_chains[tile_index], tile + "/")
                for row in rows:
                    row["x"] += origin_x
                    row["y"] += origin_y
                    row["inversions"] += into
                out = layout.follow(layout.net(tile, "scan_out[%d]" % tile_index), ("PIN", "scan_out[%d]" % port))
                inversions = into + inside + out
        except ChainBroken as error:
            broken.append("chain %d: %s" % (port, error))
            continue
        describe(port, port, rows, inversions, layout.scale, summary, lines)

    if broken:
        for text in broken:
            print("FAIL " + text)
        print("SCAN CHAINS FAIL: %d of %d chains broken in %s" % (len(broken), len(ports), options.def_path))
        return 1

    header = [
        "# %s scan chains, written by flow/handoff/scan_chains.py from %s and %s of run %s"
        % (design, os.path.basename(options.chains), os.path.basename(options.def_path), options.run),
        "# One line a cell from scan_in to scan_out. Every SDFH flop shifts out QN, lockup latches do",
        "# not invert, and inversions_before counts the inversions between scan_in and the cell's input.",
        "# length counts the flops of the chain, lockup latches left out. Positions are cell origins in um.",
    ]
    text = "\n".join(header + summary + [COLUMNS] + lines) + "\n"
    if options.out:
        with open(options.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    print("scan chains: %d chains of %s traced in %s" % (len(ports), design, options.def_path),
          file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
