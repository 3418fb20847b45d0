#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_cones.py  Changed register cones between two netlists
# ----------------------------------------------------------------------------
"""Write the cones that an ECO copies from the new netlist into the database.

Registers pair by name. A register of the new netlist is changed when its
name is not in the old netlist, or when it matches a pattern of --changed,
which names the old registers that the patch gives a new next state. Nets
pair from the ports and the register and macro outputs forward through
gates of the same function on the same paired inputs. A cone runs back from the inputs of the changed registers to the
nearest paired net, and every combinational cell of a cone is added. The result
is a Tcl file of the cells to add, with their pin connections, and of the
old registers whose inputs move.
"""

import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_$]+)\s*\(\s*$")
PIN = re.compile(r"^\s*\.([A-Za-z0-9_]+)\((.*)\),?\s*$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);")

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SEQUENTIAL = ("DFF", "SDF", "ICG", "DLL", "DHL")


# ============================================================================
# Netlist reading
# ============================================================================
def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances {name: (master, {pin: net})} and port bit names."""
    instances = {}
    ports = set()
    current = None
    with open(path) as handle:
        for line in handle:
            port = PORT.match(line)
            if port:
                kind, high, low, name = port.groups()
                if high is None:
                    ports.add(name)
                else:
                    for bit in range(int(low), int(high) + 1):
                        ports.add(f"{name}[{bit}]")
                continue
            if current is None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "wire", "input", "output"):
                    current = plain(match.group(2))
                    instances[current] = [match.group(1), {}]
                continue
            pin = PIN.match(line)
            if pin:
                net = pin.group(2).strip()
                if net.startswith("{"):
                    bits = [plain(bit.strip()) for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(bits):
                        instances[current][1][f"{pin.group(1)}[{len(bits) - 1 - index}]"] = bit
                else:
                    instances[current][1][pin.group(1)] = plain(net) if net else ""
            if line.strip().startswith(");"):
                current = None
    if current is not None:
        sys.exit(f"eco_cones: {path} ends inside instance {current}")
    return instances, ports


def is_output(master, pin):
    if master.startswith(("TIEHI", "TIELO")):
        return True
    return pin in OUTPUT_PINS


def function(master):
    """Cell type without drive strength and threshold voltage."""
    return re.sub(r"x[0-9p]+_ASAP7_75t_[A-Z]+$", "", master)


def is_sequential(master):
    return master.startswith(SEQUENTIAL)


# ============================================================================
# Cones
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--changed", action="append", default=[],
                        help="name pattern of an old register whose next state changes")
    parser.add_argument("--macros", default="dem_tile fakeram7_256x32")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    old, old_ports = read_netlist(args.old)
    new, new_ports = read_netlist(args.new)
    macros = set(args.macros.split())
    if old_ports != new_ports:
        sys.exit("eco_cones: the port lists differ; the ECO keeps the ports")

    # Drivers of both netlists
    def drivers(instances):
        table = {}
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                if net and is_output(master, pin) and master not in macros:
                    if net in table:
                        sys.exit(f"eco_cones: net {net} has two drivers")
                    table[net] = (name, pin)
        return table

    old_driver = drivers(old)
    new_driver = drivers(new)
    for instances, table in ((old, old_driver), (new, new_driver)):
        for name, (master, pins) in instances.items():
            if master in macros:
                for pin, net in pins.items():
                    if net and net not in table and net not in new_ports:
                        table[net] = (name, pin)

    # Nets of the new netlist that the old one also has. Ports, constants and
    # the outputs of registers and macros pair by name. A combinational cell
    # pairs with an old one of the same cell type whose inputs are the same
    # paired nets, and then its outputs pair too.
    paired = {}
    for port in new_ports:
        paired[port] = port
    for name, (master, pins) in new.items():
        if (is_sequential(master) or master in macros) and name in old:
            for pin, net in pins.items():
                old_net = old[name][1].get(pin)
                if net and old_net and is_output(master, pin) or (net and master in macros
                                                                  and net in new_driver
                                                                  and new_driver[net][0] == name):
                    paired[net] = old_net

    def is_constant(net):
        return re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net) is not None

    def inputs(master, pins):
        return tuple(sorted((pin, net) for pin, net in pins.items()
                            if net and not is_output(master, pin)))

    old_index = {}
    for name, (master, pins) in old.items():
        if not is_sequential(master) and master not in macros:
            old_index.setdefault((function(master), inputs(master, pins)), name)

    combinational = [n for n, (m, _p) in new.items() if not is_sequential(m) and m not in macros]
    changed = True
    while changed:
        changed = False
        for name in combinational:
            master, pins = new[name]
            outputs = [net for pin, net in pins.items() if net and is_output(master, pin)]
            if all(net in paired for net in outputs):
                continue
            key = []
            for pin, net in inputs(master, pins):
                if is_constant(net):
                    key.append((pin, net))
                elif net in paired:
                    key.append((pin, paired[net]))
                else:
                    break
            else:
                match = old_index.get((function(master), tuple(key)))
                if match is not None:
                    for pin, net in pins.items():
                        if net and is_output(master, pin):
                            paired[net] = old[match][1][pin]
                            changed = True

    # Changed registers by name: the new ones, and the old ones that the
    # patch gives a new next state (--changed)
    targets = []
    for name, (master, _pins) in new.items():
        if not is_sequential(master):
            continue
        if name not in old:
            targets.append(name)
        elif any(fnmatch.fnmatchcase(name, pattern) for pattern in args.changed):
            if function(old[name][0]) != function(master):
                sys.exit(f"eco_cones: {name} changes its cell from {old[name][0]} to {master}")
            targets.append(name)
    for pattern in args.changed:
        if not any(t in old and fnmatch.fnmatchcase(t, pattern) for t in targets):
            sys.exit(f"eco_cones: no register matches {pattern}")
    removed = sorted(n for n, (m, _p) in old.items() if is_sequential(m) and n not in new)
    if removed:
        sys.exit(f"eco_cones: registers of the old netlist are gone: {removed[:5]}")

    # Cones: back from the changed registers to paired nets
    cells = set(targets)
    stack = []
    for name in targets:
        master, pins = new[name]
        stack.extend(net for pin, net in pins.items() if net and not is_output(master, pin))
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net in paired or is_constant(net):
            continue
        seen.add(net)
        if net not in new_driver:
            sys.exit(f"eco_cones: net {net} has no driver and is no port")
        name, _pin = new_driver[net]
        if name in cells:
            continue
        master, pins = new[name]
        if is_sequential(master) or master in macros:
            sys.exit(f"eco_cones: the cone reaches {name}, which is not in the old netlist")
        cells.add(name)
        stack.extend(n for pin, n in pins.items() if n and not is_output(master, pin))

    def reference(net):
        if is_constant(net):
            return f"constant {net}"
        if net in paired:
            old_net = paired[net]
            if old_net in new_ports:
                return f"port {old_net}"
            inst, pin = old_driver[old_net]
            return f"pin {{{inst}}} {pin} {{{old_net}}}"
        return f"new {{{net}}}"

    with open(args.out, "w") as out:
        out.write("# Generated by flow/dem_top_eco/eco_cones.py from\n")
        out.write(f"# {args.old} and\n# {args.new}\n\n")
        out.write("set eco_cells {\n")
        for name in sorted(cells):
            master, pins = new[name]
            state = "old" if name in old and is_sequential(master) else "new"
            out.write(f"  {{{{{name}}} {master} {state} {{\n")
            for pin, net in sorted(pins.items()):
                if not net:
                    continue
                if is_output(master, pin):
                    out.write(f"    {{{pin} out {{{net}}}}}\n")
                else:
                    out.write(f"    {{{pin} in {reference(net)}}}\n")
            out.write("  }}\n")
        out.write("}\n")

    redriven = sorted(t for t in targets if t in old)
    new_registers = [t for t in targets if t not in old]
    logic = [c for c in cells if c not in targets]
    ports_used = sorted({paired[n] for c in cells for p, n in new[c][1].items()
                         if n and not is_output(new[c][0], p) and paired.get(n) in new_ports})
    with open(args.report, "w") as report:
        report.write(f"registers with new inputs   {len(redriven)}\n")
        report.write(f"new registers and gates     {len(new_registers)}\n")
        report.write(f"new combinational cells     {len(logic)}\n")
        report.write(f"cone cells to add           {len(new_registers) + len(logic)}\n")
        report.write(f"ports read by the cones     {' '.join(ports_used)}\n")
        report.write(f"netlist cells old, new      {len(old)} {len(new)}\n")
        for name in redriven:
            report.write(f"  new inputs: {name}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
