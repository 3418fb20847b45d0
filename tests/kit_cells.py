# ----------------------------------------------------------------------------
# kit_cells.py  Kit cell models for gate-level simulation
# ----------------------------------------------------------------------------

import os
import re

MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]

CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s+\S+\s*\(", re.M)
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule",
                    re.M | re.S)


class KitError(Exception):
    pass


def used_cells(paths):
    cells = set()
    for path in paths:
        with open(path) as handle:
            for match in CELL.finditer(handle.read()):
                cells.add((match.group(1), match.group(2)))
    return cells


def kit_modules(kit_dir):
    modules = {}
    for name in MODEL_FILES:
        path = os.path.join(kit_dir, name)
        if not os.path.isfile(path):
            raise KitError("kit model %s not found" % path)
        with open(path) as handle:
            text = handle.read()
        for match in MODULE.finditer(text):
            ports = [port.strip() for port in (match.group(2) or "").split(",") if port.strip()]
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", match.group(3), re.M):
                for port in names.split(","):
                    directions[port.strip()] = kind
            modules.setdefault(match.group(1), (ports, directions))
    return modules


def write_models(netlists, kit_dir, out_dir):
    """Return the kit model files, read in place, and a file of the other
    Vt flavours, which the kit models only as RVT."""
    modules = kit_modules(kit_dir)
    lines = ["// Vt flavours of the kit's RVT models, written by kit_cells.py", ""]
    missing = []
    for base, flavour in sorted(used_cells(netlists)):
        if base not in modules:
            missing.append("%s_ASAP7_75t_%s" % (base, flavour))
            continue
        if flavour == "R":
            continue
        ports, directions = modules[base]
        lines.append("module %s_ASAP7_75t_%s (%s);" % (base, flavour, ", ".join(ports)))
        for port in ports:
            lines.append("  %s %s;" % (directions.get(port, "input"), port))
        if ports:
            lines.append("  %s_ASAP7_75t_R model (%s);" % (base, ", ".join(ports)))
        lines.append("endmodule")
        lines.append("")
    if missing:
        raise KitError("no kit model for %s" % ", ".join(missing[:5]))

    os.makedirs(out_dir, exist_ok=True)
    flavours = os.path.join(out_dir, "kit_vt_flavours.v")
    with open(flavours, "w") as handle:
        handle.write("`timescale 1ns/10ps\n" + "\n".join(lines))
    return [os.path.join(kit_dir, name) for name in MODEL_FILES] + [flavours]


def module_ports(path, module):
    """Ports of a netlist module in order, as (name, direction, width)."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^module\s+%s\s*\((.*?)\);(.*?)^endmodule" % re.escape(module),
                      text, re.M | re.S)
    if not match:
        raise KitError("module %s not found in %s" % (module, path))
    order = [name.strip() for name in match.group(1).split(",")]
    declared = {}
    for kind, msb, lsb, name in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", match.group(2), re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        declared[name] = (kind, width)
    ports = []
    for name in order:
        if name not in declared:
            raise KitError("port %s of %s has no declaration" % (name, module))
        ports.append((name, declared[name][0], declared[name][1]))
    return ports


def instances(path):
    """Instance name to cell name of a netlist, names without escapes."""
    found = {}
    with open(path) as handle:
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", handle.read(), re.M):
            if match.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            found[match.group(2).lstrip("\\")] = match.group(1)
    return found


def escaped(name):
    """A cell name as a Verilog identifier."""
    if re.match(r"^[A-Za-z_]\w*$", name):
        return name
    return "\\" + name + " "
