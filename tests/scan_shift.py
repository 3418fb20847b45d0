#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py  Scan shift simulation through every chain
# ----------------------------------------------------------------------------
"""Usage: scan_shift.py --level dem_tile|dem_top --netlist V --chains FILE
                     [--tile-netlist V --tile-chains FILE] [--model V...]
                     [--cells DIR] --work DIR

Shifts a pattern through every chain of the stitched netlist with test_mode
and scan_en at 1, checks every scan output once the chain is full, and
checks the value held by every listed cell at the last cycles, so that the
chain file is proved cell by cell. The simulator command comes from
SIM_RUN. Exit 0 on a pass, 1 on a miss, 2 when the check cannot run.
"""

import argparse
import os
import random
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit_cells  # noqa: E402

TILES = 8
CELL_CHECKS = 16
PERIOD_NS = 5

# The tester drives every functional clock from the shift clock. trst_n
# stays low to hold the TAP, which is not scanned.
CLOCKS = ("dac_clk", "hclk")
HELD = {"test_mode": 1, "scan_en": 1, "rst_n": 1, "dac_rst_n": 1,
        "hresetn": 1, "trst_n": 0, "jtag_tms": 1}


def stop(text):
    print("SCAN SHIFT FAIL: cannot run: %s" % text)
    sys.exit(2)


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
def read_chains(path, cells):
    chains = []
    try:
        handle = open(path)
    except OSError as error:
        stop("chain file: %s" % error)
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if not words[0].isdigit():
                stop("%s line %d: no chain index" % (path, number))
            entries = []
            flops = 0
            for word in words[1:]:
                name = word[len("lockup:"):] if word.startswith("lockup:") else word
                cell = cells.get(name)
                if cell is None:
                    stop("%s line %d: %s is not in the netlist" % (path, number, name))
                if cell.startswith("SDFH"):
                    flops += 1
                    entries.append((name, "QN", flops))
                elif cell.startswith("DLL"):
                    # A lockup latch is open while its clock is low and passes
                    # the flop before it without a cycle or an inversion.
                    entries.append((name, "Q", flops))
                else:
                    stop("%s is a %s, neither scan flop nor lockup latch" % (name, cell))
            chains.append({"port": int(words[0]), "cells": entries, "length": flops})
    if not chains:
        stop("no chains in %s" % path)
    return chains


def top_chains(args):
    tile_cells = kit_cells.instances(args.tile_netlist)
    top_cells = kit_cells.instances(args.netlist)
    tile = read_chains(args.tile_chains, tile_cells)
    tile_ports = dict((name, width) for name, _, width in
                      kit_cells.module_ports(args.tile_netlist, "dem_tile"))
    tile_chains = tile_ports.get("scan_in", 0)
    chains = []
    for index in range(TILES):
        instance = "u_tile_%d" % index
        if top_cells.get(instance) != "dem_tile":
            stop("%s is not a dem_tile instance in %s" % (instance, args.netlist))
        for chain in tile:
            chains.append({"port": tile_chains * index + chain["port"],
                           "cells": [(instance + "." + kit_cells.escaped(name), pin, position)
                                     for name, pin, position in chain["cells"]],
                           "length": chain["length"],
                           "escaped": True})
    own = read_chains(args.chains, top_cells)
    chains.extend(own)
    ports = [chain["port"] for chain in chains]
    if len(set(ports)) != len(ports):
        stop("chain indices of the top collide with the tiles' scan ports")
    return chains


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
def patterns(chains, generator):
    """A walking 1, 0101..., a walking 0 and the chain index, then random
    bits enough to fill the longest chain for the cell checks."""
    longest = max(chain["length"] for chain in chains)
    head = [1] + [0] * 15 + [0, 1] * 8 + [0] + [1] * 15
    for chain in chains:
        index = [(chain["port"] >> bit) & 1 for bit in range(8)]
        tail = [generator.randint(0, 1) for _ in range(longest + CELL_CHECKS)]
        chain["pattern"] = head + index + [1 - bit for bit in index] + tail
    return len(chains[0]["pattern"])


def testbench(level, ports, chains, cycles):
    scan_width = dict((name, width) for name, _, width in ports)["scan_in"]
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "  localparam int CYCLES = %d;" % cycles,
        "  logic clock = 1'b0;",
        "  logic [%d:0] scan_in = '0;" % (scan_width - 1),
        "  wire  [%d:0] scan_out;" % (scan_width - 1),
        "  int n;",
        "  int misses = 0;",
        "  int checks = 0;",
        "",
    ]

    connections = []
    for name, kind, width in ports:
        if name in CLOCKS:
            value = "clock"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif kind == "output":
            value = ""
        else:
            value = "%d'd%d" % (width, HELD.get(name, 0))
        connections.append("    .%s(%s)" % (name, value))
    lines.append("  %s dut (\n%s\n  );" % (level, ",\n".join(connections)))
    lines.append("")

    for index, chain in enumerate(chains):
        bits = "".join(str(bit) for bit in reversed(chain["pattern"]))
        lines.append("  localparam bit [CYCLES-1:0] PATTERN_%d = %d'b%s;" % (index, cycles, bits))
    lines.append("")

    lines.append("  function automatic void expect_bit(string what, logic got, logic expected);")
    lines.append("    checks++;")
    lines.append("    if (got !== expected) begin")
    lines.append("      misses++;")
    lines.append("      if (misses <= 20) $display(\"MISS cycle %0d %s: %b, expected %b\", n, what, got, expected);")
    lines.append("    end")
    lines.append("  endfunction")
    lines.append("")

    # Scan inputs and outputs
    lines.append("  task automatic drive();")
    for index, chain in enumerate(chains):
        lines.append("    scan_in[%d] = PATTERN_%d[n];" % (chain["port"], index))
    lines.append("  endtask")
    lines.append("")
    lines.append("  task automatic check_outputs();")
    for index, chain in enumerate(chains):
        length = chain["length"]
        lines.append("    if (n >= %d) expect_bit(\"scan_out[%d]\", scan_out[%d], PATTERN_%d[n - %d] ^ 1'b%d);"
                     % (length - 1, chain["port"], chain["port"], index, length - 1, length & 1))
    lines.append("  endtask")
    lines.append("")

    # Cells of the chain files
    lines.append("  task automatic check_cells();")
    for index, chain in enumerate(chains):
        for name, pin, position in chain["cells"]:
            reference = name if chain.get("escaped") else kit_cells.escaped(name)
            lines.append("    expect_bit(\"chain %d cell %d\", dut.%s.%s, PATTERN_%d[n - %d] ^ 1'b%d);"
                         % (chain["port"], position, reference, pin, index,
                            max(position - 1, 0), position & 1))
    lines.append("  endtask")
    lines.append("")

    quarter = PERIOD_NS / 4.0
    lines.extend([
        "  initial begin",
        "    for (n = 0; n < CYCLES; n++) begin",
        "      drive();",
        "      #%g clock = 1'b1;" % quarter,
        "      #%g clock = 1'b0;" % quarter,
        "      #%g;" % quarter,
        "      check_outputs();",
        "      if (n >= CYCLES - %d) check_cells();" % CELL_CHECKS,
        "      #%g;" % quarter,
        "    end",
        "    $display(\"scan shift: %0d checks, %0d misses\", checks, misses);",
        "    if (misses == 0) $display(\"SCAN SHIFT SIM PASS\");",
        "    else $display(\"SCAN SHIFT SIM FAIL\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ])
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(usage=__doc__.replace("%", "%%"))
    parser.add_argument("--level", required=True, choices=["dem_tile", "dem_top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--tile-netlist")
    parser.add_argument("--tile-chains")
    parser.add_argument("--model", nargs="*", default=[])
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms", "asap7", "verilog", "stdcell"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    simulator = os.environ.get("SIM_RUN")
    if not simulator:
        stop("SIM_RUN is not set")
    netlists = [args.netlist]
    for path in [args.netlist, args.chains] + args.model:
        if not os.path.isfile(path):
            stop("%s not found" % path)
    try:
        if args.level == "dem_top":
            if not (args.tile_netlist and args.tile_chains):
                stop("the top needs --tile-netlist and --tile-chains")
            for path in [args.tile_netlist, args.tile_chains]:
                if not os.path.isfile(path):
                    stop("%s not found" % path)
            netlists.append(args.tile_netlist)
            chains = top_chains(args)
        else:
            chains = read_chains(args.chains, kit_cells.instances(args.netlist))
        ports = kit_cells.module_ports(args.netlist, args.level)
        os.makedirs(args.work, exist_ok=True)
        models = kit_cells.write_models(netlists, args.cells, args.work)
    except (kit_cells.KitError, OSError) as error:
        stop(str(error))

    # Every scan port pair must carry a chain
    width = dict((name, size) for name, _, size in ports).get("scan_in", 0)
    unused = sorted(set(range(width)) - set(chain["port"] for chain in chains))
    if unused:
        print("  scan ports %s carry no chain of the chain files"
              % ", ".join(str(port) for port in unused[:8]))

    cycles = patterns(chains, random.Random(args.seed))
    bench = os.path.join(args.work, "scan_shift_tb.sv")
    with open(bench, "w") as handle:
        handle.write(testbench(args.level, ports, chains, cycles))
    filelist = os.path.join(args.work, "scan_shift.f")
    with open(filelist, "w") as handle:
        handle.write("\n".join(models + [os.path.abspath(path) for path in netlists + args.model]
                                + [bench]) + "\n")

    lengths = [chain["length"] for chain in chains]
    print("Scan shift of %s: %d chains of %d..%d flops, %d cycles"
          % (args.level, len(chains), min(lengths), max(lengths), cycles))

    log_path = os.path.join(args.work, "scan_shift.log")
    with open(log_path, "w") as log:
        result = subprocess.run(simulator.split() + ["gate", filelist, "scan_shift_tb"],
                                stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        text = log.read()
    for line in text.splitlines():
        if line.startswith("MISS") or line.startswith("scan shift:"):
            print("  " + line)

    if "SCAN SHIFT SIM PASS" in text and result.returncode == 0 and not unused:
        print("SCAN SHIFT PASS %s" % args.level)
        return 0
    if "SCAN SHIFT SIM FAIL" in text or "SCAN SHIFT SIM PASS" in text:
        print("SCAN SHIFT FAIL %s" % args.level)
        return 1
    print("\n".join("  " + line for line in text.splitlines()[-10:]))
    print("SCAN SHIFT FAIL %s: the simulation did not finish (exit %d, log %s)"
          % (args.level, result.returncode, log_path))
    return 2


if __name__ == "__main__":
    sys.exit(main())
