#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# repair_census.py  Cells added by the top's layout, by step and net
# ----------------------------------------------------------------------------
"""Usage: repair_census.py [--out FILE] [--most CELLS] STAGE_DIR SYNTH_NETLIST

Compares the synthesized netlist of the top with the DEF of each layout
stage in STAGE_DIR and prints the added cells by step, stage and net group.
With --most, exit 1 if the cells added in the final top, taps, fill,
decap and spare cells left out, number more than CELLS.
Exit 2 if an input is missing, a line can't be parsed or an added cell has
a name that no step of the flow gives.
"""

import collections
import os
import re
import sys
import textwrap

STAGES = ["2_floorplan", "3_3_place_gp", "3_place", "4_cts", "5_1_grt", "5_route", "6_final"]
STAGE_TITLES = {
    "2_floorplan":  "fplan",
    "3_3_place_gp": "gpl",
    "3_place":      "place",
    "4_cts":        "cts",
    "5_1_grt":      "grt",
    "5_route":      "route",
    "6_final":      "final",
}


class CensusError(Exception):
    pass


# ============================================================================
# Steps
# ============================================================================
# A prefix means different steps at different stages: the setup repair of
# the floorplan and of detailed placement both write rebuffer cells, and so
# does the repair_design inside timing-driven global placement. The step is
# therefore looked up by the name and the stage where the cell first appears.
STEP_NAMES = [
    ("ports",      "port buffers"),
    ("slew_place", "slew and load, placement"),
    ("slew_route", "slew and load, global route"),
    ("slew_eco",   "slew and load, ECO"),
    ("setup",      "setup repair"),
    ("hold",       "hold repair"),
    ("clock",      "clock tree"),
    ("clock_delay", "clock delay chain"),
    ("scan",       "scan lockups and port buffers"),
    ("ties",       "tie fan-out"),
    ("eco_cones",  "release 1.2 ECO cones"),
    ("eco_fanout", "fanout, ECO"),
]
PHYSICAL_STEPS = [("taps", "taps and end caps"), ("fill", "fill"), ("decap", "decap")]
SPARE_STEPS = [("spares", "spare cells")]
STEP_TITLES = dict(STEP_NAMES + PHYSICAL_STEPS + SPARE_STEPS)
APART = ("taps", "fill", "decap", "spares")

PREFIX_STEPS = [
    (r"input\d+",           {"3_3_place_gp": "ports"}),
    (r"output\d+",          {"3_3_place_gp": "ports"}),
    (r"load_slew\d+",       {"3_place": "slew_place", "5_1_grt": "slew_route"}),
    (r"max_length\d+",      {"3_place": "slew_place", "5_1_grt": "slew_route"}),
    (r"wire\d+",            {"3_place": "slew_place", "5_1_grt": "slew_route"}),
    (r"rebuffer\d+",        {"2_floorplan": "setup", "3_3_place_gp": "slew_place",
                             "3_place": "setup", "4_cts": "setup", "5_1_grt": "setup",
                             "6_final": "setup"}),
    (r"split\d+",           {"3_place": "setup", "4_cts": "setup", "5_1_grt": "setup",
                             "6_final": "setup"}),
    (r"remap\d+",           {"3_place": "setup", "4_cts": "setup", "5_1_grt": "setup",
                             "6_final": "setup"}),
    (r"eco_limit\d+",       {"6_final": "slew_eco"}),
    (r"hold\d+",            {"2_floorplan": "hold", "3_place": "hold", "4_cts": "hold", "5_1_grt": "hold",
                             "6_final": "hold"}),
    (r"clkbuf_\w+",         {"4_cts": "clock"}),
    (r"clkload\d+",         {"4_cts": "clock"}),
    (r"hclk_delay_\d+",     {"4_cts": "clock_delay"}),
    (r"clock_skew_\w+",     {"4_cts": "clock_delay"}),
    (r"scan_lockup_\w+",    {"3_3_place_gp": "scan"}),
    (r"scan_out_buffer_\d+", {"3_3_place_gp": "scan"}),
    (r"spare_[a-z]\d+_[a-z0-9]+(?:_\d+)?", {"3_3_place_gp": "spares"}),
    (r"PHY_EDGE_ROW_\w+",   {"2_floorplan": "taps"}),
    (r"TAP_TAPCELL_ROW_\w+", {"2_floorplan": "taps"}),
    (r"FILLER_\w+",         {"5_route": "fill", "6_final": "fill"}),
    (r"eco_\d+",            {"6_final": "eco_cones"}),
    (r"eco_scan_en_buf",    {"6_final": "eco_cones"}),
    (r"u_regs\.u_fb_monitor\..+", {"6_final": "eco_cones"}),
    (r"eco_fanout\d*",      {"6_final": "eco_fanout"}),
    (r"eco_hold\d*",        {"6_final": "hold"}),
]
PREFIX_STEPS = [(re.compile(pattern + "$"), stages) for pattern, stages in PREFIX_STEPS]

# Copies named after an original cell: the tie repair of the floorplan
# gives each load its own tie, and the clock inverter repair of the tree
# gives each load its own inverter.
COPY_STEPS = {
    ("TIE", "2_floorplan"): "ties",
    ("INV", "4_cts"): "clock",
}

REPEATER = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
INPUT_PINS = {"A", "B", "C", "D", "E", "CI", "CLK", "SE", "SI", "ENA", "SETN", "RESETN",
              "A1", "A2", "A3", "A4", "A5", "B1", "B2", "B3", "B4", "C1", "C2"}
MACRO_OUTPUTS = {"dem_tile": {"sel_data", "scan_out", "psum_data"},
                 "fakeram7_256x32": {"rd_out"}}
MACRO_INPUTS = {"dem_tile": {"cap_tag", "cap_valid", "dac_clk", "dem_enable", "phase_id",
                             "psum_index", "psum_req", "res_data", "res_tag", "res_valid",
                             "rst_n", "sample_code", "sample_valid", "scan_en", "scan_in",
                             "test_mode"},
                "fakeram7_256x32": {"addr_in", "ce_in", "clk", "wd_in", "we_in"}}


def step_of(name, master, stage, originals):
    for pattern, stages in PREFIX_STEPS:
        if pattern.match(name):
            if stage not in stages:
                raise CensusError("%s (%s) first appears at %s, where no step of the flow "
                                  "writes that name" % (name, master, stage))
            step = stages[stage]
            if step == "fill" and master.startswith("DECAP"):
                step = "decap"
            return step
    copy = re.match(r"(.+)_\d+$", name)
    if copy and copy.group(1) in originals:
        kind = "TIE" if master.startswith("TIE") else "INV" if master.startswith("INV") else ""
        if (kind, stage) in COPY_STEPS:
            return COPY_STEPS[(kind, stage)]
    raise CensusError("%s (%s), first at %s, has a name that no step of the flow gives"
                      % (name, master, stage))


# ============================================================================
# Inputs
# ============================================================================
def plain(name):
    return name.replace("\\", "")


def read_netlist(path):
    cells = {}
    keywords = ("module", "input", "output", "inout", "wire", "endmodule", "assign", ");", "/*")
    continuation = False
    try:
        handle = open(path)
    except OSError as error:
        raise CensusError("cannot read %s: %s" % (path, error))
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if continuation:
                continuation = not line.rstrip().endswith(";")
                continue
            if words[0].startswith(".") or words[0] == ");" or words[0] in keywords \
                    or words[0].startswith("/*"):
                if words[0] == "module":
                    continuation = not line.rstrip().endswith(";")
                continue
            match = re.match(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$", line)
            if not match:
                raise CensusError("%s:%d: line not understood: %s" % (path, number, line.strip()))
            cells[plain(match.group(2))] = match.group(1)
    if not cells:
        raise CensusError("no cells in %s" % path)
    return cells


def def_statements(handle, path, section):
    """Yields (line number, words) of each statement of a DEF section."""
    inside = False
    words = []
    start = 0
    for number, line in enumerate(handle, 1):
        if not inside:
            if line.startswith(section + " "):
                inside = True
            continue
        if line.startswith("END " + section):
            if words:
                raise CensusError("%s:%d: statement left open" % (path, start))
            return
        if not words:
            start = number
            if not line.lstrip().startswith("- "):
                raise CensusError("%s:%d: line not understood: %s" % (path, number, line.strip()))
        words.extend(line.split())
        if line.rstrip().endswith(";"):
            yield start, words
            words = []
    raise CensusError("%s: no complete %s section" % (path, section))


def read_components(path):
    components = {}
    try:
        handle = open(path)
    except OSError as error:
        raise CensusError("cannot read %s: %s" % (path, error))
    with handle:
        for number, words in def_statements(handle, path, "COMPONENTS"):
            if len(words) < 4 or words[0] != "-":
                raise CensusError("%s:%d: component not understood" % (path, number))
            components[plain(words[1])] = words[2]
    if not components:
        raise CensusError("no components in %s" % path)
    return components


def read_nets(path):
    """Returns {net: (use, [(instance or PIN, pin)])} and {port: direction}."""
    ports = {}
    nets = {}
    try:
        handle = open(path)
    except OSError as error:
        raise CensusError("cannot read %s: %s" % (path, error))
    with handle:
        for number, words in def_statements(handle, path, "PINS"):
            if "DIRECTION" not in words:
                raise CensusError("%s:%d: pin without a direction" % (path, number))
            ports[plain(words[1])] = words[words.index("DIRECTION") + 1]
        for number, words in def_statements(handle, path, "NETS"):
            connections = []
            k = 2
            while k < len(words) and words[k] == "(":
                if k + 3 >= len(words) or words[k + 3] != ")":
                    raise CensusError("%s:%d: connection not understood" % (path, number))
                connections.append((plain(words[k + 1]), plain(words[k + 2])))
                k += 4
            if k < len(words) and words[k] not in ("+", ";"):
                raise CensusError("%s:%d: net not understood" % (path, number))
            use = "SIGNAL"
            if "USE" in words[k:]:
                use = words[k:][words[k:].index("USE") + 1]
            nets[plain(words[1])] = (use, connections)
    if not nets:
        raise CensusError("no nets in %s" % path)
    return nets, ports


# ============================================================================
# Connectivity of the final top
# ============================================================================
def pin_base(pin):
    return re.sub(r"\[\d+\]$", "", pin)


class Layout:
    def __init__(self, components, nets, ports, originals):
        self.components = components
        self.ports = ports
        self.originals = originals
        self.use = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.pin_net = {}
        for net, (use, connections) in nets.items():
            self.use[net] = use
            drivers = []
            for inst, pin in connections:
                direction = self.direction(inst, pin, net)
                self.pin_net[(inst, pin)] = net
                if direction == "out":
                    drivers.append((inst, pin))
                else:
                    self.loads[net].append((inst, pin))
            if len(drivers) > 1:
                raise CensusError("net %s has %d drivers" % (net, len(drivers)))
            if drivers:
                self.driver[net] = drivers[0]
        self.module_memo = {}

    def direction(self, inst, pin, net):
        if inst == "PIN":
            if pin not in self.ports:
                raise CensusError("net %s names port %s, which has no pin" % (net, pin))
            return "out" if self.ports[pin] == "INPUT" else "in"
        master = self.components.get(inst)
        if master is None:
            raise CensusError("net %s names %s, which is no component" % (net, inst))
        if master in MACRO_OUTPUTS:
            base = pin_base(pin)
            if base in MACRO_OUTPUTS[master]:
                return "out"
            if base in MACRO_INPUTS[master]:
                return "in"
        elif pin in OUTPUT_PINS:
            return "out"
        elif pin in INPUT_PINS:
            return "in"
        raise CensusError("pin %s of %s (%s) has no known direction" % (pin, inst, master))

    def is_added_repeater(self, inst):
        return inst not in self.originals and inst != "PIN" \
            and REPEATER.match(self.components[inst]) is not None

    def index_cells(self):
        self.cell_inputs = collections.defaultdict(list)
        self.cell_outputs = collections.defaultdict(list)
        for (inst, pin), net in self.pin_net.items():
            if inst == "PIN":
                continue
            if self.driver.get(net) == (inst, pin):
                self.cell_outputs[inst].append(net)
            else:
                self.cell_inputs[inst].append(net)

    # Back through added buffers and inverters to the first original driver
    def source(self, net):
        for _ in range(200):
            if net not in self.driver:
                return None
            inst, pin = self.driver[net]
            if inst == "PIN" or not self.is_added_repeater(inst):
                return inst, pin
            inputs = self.cell_inputs.get(inst, [])
            if len(inputs) != 1:
                return inst, pin
            net = inputs[0]
        raise CensusError("no original driver within 200 repeaters of net %s" % net)

    # Forward through added buffers and inverters to the original loads
    def sinks(self, net, memo):
        if net in memo:
            return memo[net]
        found = set()
        memo[net] = found
        for inst, pin in self.loads.get(net, []):
            if self.is_added_repeater(inst):
                for output in self.cell_outputs.get(inst, []):
                    found |= self.sinks(output, memo)
            else:
                found.add(self.pin_tag(inst, pin))
        return found

    def pin_tag(self, inst, pin):
        if inst == "PIN":
            return ("port", pin_base(pin), "")
        master = self.components[inst]
        if master == "dem_tile":
            return ("tile", pin_base(pin), inst)
        if master in MACRO_OUTPUTS:
            return ("sram", pin_base(pin), inst)
        if inst.startswith("scan_lockup_"):
            return ("lockup", pin, inst)
        return ("cell", pin, self.module(inst))

    # Module of a cell: registers carry it in their name, gates inherit the
    # modules of the registers that they feed.
    def module(self, inst, depth=0):
        if "." in inst or re.match(r"u_\w+$", inst):
            return inst.split(".")[0]
        if inst in self.module_memo:
            return self.module_memo[inst]
        self.module_memo[inst] = "?"
        found = collections.Counter()
        frontier = [inst]
        seen = {inst}
        for _ in range(6):
            following = []
            for cell in frontier:
                for net in self.cell_outputs.get(cell, []):
                    for load, _pin in self.loads.get(net, []):
                        if load == "PIN" or load in seen:
                            continue
                        seen.add(load)
                        if "." in load or re.match(r"u_\w+$", load):
                            found[load.split(".")[0]] += 1
                        else:
                            following.append(load)
            if found:
                break
            frontier = following
        module = found.most_common(1)[0][0] if found else "?"
        self.module_memo[inst] = module
        return module


# ============================================================================
# Net groups
# ============================================================================
GROUPS = [
    ("sel_west",  "selection, west tiles"),
    ("sel_east",  "selection, east tiles"),
    ("scan_tile", "scan hops, tiles"),
    ("scan_top",  "scan hops, top chains"),
    ("broadcast", "capture and tag broadcast"),
    ("residual",  "residual fan-out"),
    ("test",      "test controls"),
    ("clock",     "clock tree"),
    ("host",      "AHB, TAP and SRAM"),
    ("ports",     "data ports"),
    ("other",     "other"),
]
CLOCK_PORTS = {"dac_clk", "hclk", "tck"}
TEST_PORTS = {"scan_en", "test_mode"}
SCAN_PINS = {("cell", "SI"), ("tile", "scan_in"), ("port", "scan_out"), ("lockup", "D")}
TILE_DATA = MACRO_INPUTS["dem_tile"] - {"dac_clk", "scan_en", "scan_in", "test_mode"}
HOST_MODULES = {"u_ahb", "u_xing", "u_regs", "u_tap", "u_mbist"}
HOST_PORTS = re.compile(r"^(ahb_|jtag_|hresetn|trst_n)")


def group_of(layout, inst, step, memo):
    if step in ("clock", "clock_delay"):
        return "clock"
    if inst.startswith("scan_lockup_") or inst.startswith("scan_out_buffer_"):
        return "scan_top"
    sources = []
    for net in layout.cell_inputs.get(inst, []):
        if layout.use.get(net) == "CLOCK":
            continue
        source = layout.source(net)
        if source is not None:
            sources.append(source)
    sinks = set()
    clocked = False
    for net in layout.cell_outputs.get(inst, []):
        clocked = clocked or layout.use.get(net) == "CLOCK"
        sinks |= layout.sinks(net, memo)
    tags = [layout.pin_tag(*source) for source in sources]

    # A gate between the original driver and the repeaters (an enable mux
    # in front of a register, say) hides the bus that it carries, so the
    # inputs of such a gate are looked at too.
    behind = list(tags)
    for inst_name, pin in sources:
        if inst_name == "PIN" or layout.components[inst_name] in MACRO_OUTPUTS \
                or "." in inst_name or inst_name.startswith("scan_"):
            continue
        for net in layout.cell_inputs.get(inst_name, []):
            source = layout.source(net)
            if source is not None and layout.use.get(net) != "CLOCK":
                behind.append(layout.pin_tag(*source))

    if clocked or any(kind == "port" and name in CLOCK_PORTS for kind, name, _ in tags):
        return "clock"
    if sinks and all((kind, name) in {("cell", "CLK"), ("tile", "dac_clk"), ("sram", "clk")}
                     for kind, name, _ in sinks):
        return "clock"
    if any(kind == "port" and name in TEST_PORTS for kind, name, _ in tags):
        return "test"
    if sinks and all((kind, name) in {("cell", "SE"), ("tile", "scan_en"), ("tile", "test_mode")}
                     for kind, name, _ in sinks):
        return "test"
    for kind, name, where in behind:
        if kind == "tile" and name == "sel_data":
            return "sel_west" if int(where.rsplit("_", 1)[1]) % 2 == 0 else "sel_east"
    scan_source = any((kind, name) in {("tile", "scan_out"), ("port", "scan_in"), ("lockup", "Q")}
                      for kind, name, _ in tags)
    if scan_source or (sinks and all((kind, name) in SCAN_PINS for kind, name, _ in sinks)):
        tile_scan = any(kind == "tile" for kind, name, _ in tags + list(sinks)
                        if name in ("scan_in", "scan_out"))
        return "scan_tile" if tile_scan else "scan_top"
    if any(kind == "tile" and name in TILE_DATA for kind, name, _ in sinks):
        return "broadcast"
    modules = {where for kind, _, where in tags if kind == "cell"}
    load_modules = {where for kind, name, where in sinks if kind == "cell" and name not in ("SI", "SE")}
    if "u_residual" in modules or (load_modules and load_modules == {"u_residual"}):
        return "residual"
    ends = behind + list(sinks)
    if (modules | load_modules) & HOST_MODULES \
            or any(kind == "sram" for kind, _, _ in ends) \
            or any(kind == "port" and HOST_PORTS.match(name) for kind, name, _ in ends):
        return "host"
    if any(kind == "port" for kind, _, _ in ends):
        return "ports"
    return "other"


# ============================================================================
# Census
# ============================================================================
def read_stages(stage_dir):
    return {stage: read_components(os.path.join(stage_dir, stage + ".def")) for stage in STAGES}


def added_cells(stages, synthesized):
    """Returns the first stage and the step of every cell that synthesis did not write."""
    first = {}
    steps = {}
    for stage in STAGES:
        for name, master in stages[stage].items():
            if name in synthesized or name in first:
                continue
            first[name] = stage
            steps[name] = step_of(name, master, stage, synthesized)
    return first, steps


def census(stage_dir, netlist):
    synthesized = read_netlist(netlist)
    macros = {name for name, master in synthesized.items() if not master.endswith(tuple(
        "_ASAP7_75t_" + vt for vt in ("L", "R", "SL")))}
    stages = read_stages(stage_dir)
    final = stages["6_final"]
    nets, ports = read_nets(os.path.join(stage_dir, "6_final.def"))
    first, steps = added_cells(stages, synthesized)

    layout = Layout(final, nets, ports, set(synthesized))
    layout.index_cells()
    memo = {}
    table = collections.Counter()
    stage_table = collections.Counter()
    removed = collections.Counter()
    physical = collections.Counter()
    spares = collections.Counter()
    for name, stage in first.items():
        step = steps[name]
        if name not in final:
            removed[(step, stage)] += 1
            continue
        stage_table[(step, stage)] += 1
        if step in ("taps", "fill", "decap"):
            physical[step] += 1
            continue
        if step == "spares":
            spares[final[name]] += 1
            continue
        table[(group_of(layout, name, step, memo), step)] += 1

    standard = {name for name, master in synthesized.items() if name not in macros}
    lost = collections.Counter()
    for name in standard:
        missing = [stage for stage in STAGES if name not in stages[stage]]
        if missing:
            lost[missing[0]] += 1

    def own(stage, keep=()):
        count = 0
        for name, master in stages[stage].items():
            if name in macros:
                continue
            if name in first and steps[name] in APART and steps[name] not in keep:
                continue
            count += 1
        return count

    by_stage = {}
    for stage in STAGES:
        counts = collections.Counter()
        for name in stages[stage]:
            if name in macros:
                continue
            if name not in first:
                counts["original"] += 1
            elif steps[name] in APART:
                counts[steps[name]] += 1
            else:
                counts["added"] += 1
        by_stage[stage] = counts

    return {
        "by_stage": by_stage,
        "synthesized": len(standard),
        "macros": len(macros),
        "table": table,
        "stage_table": stage_table,
        "removed": removed,
        "physical": physical,
        "spares": spares,
        "lost": lost,
        "after_swap": own("2_floorplan"),
        "placed_taps": own("3_place", keep=("taps",)),
        "placed": own("3_place"),
        "routed": own("6_final"),
        "routed_all": len(final) - len(macros),
        "stage_dir": stage_dir,
        "netlist": netlist,
    }


# ============================================================================
# Report
# ============================================================================
def report(result):
    lines = []
    step_keys = [key for key, _ in STEP_NAMES]
    short = {"ports": "ports", "slew_place": "slew pl", "slew_route": "slew grt", "slew_eco": "slew eco",
             "setup": "setup", "hold": "hold", "clock": "clock", "clock_delay": "delay",
             "scan": "scan", "ties": "ties", "eco_cones": "eco", "eco_fanout": "fan eco"}
    table = result["table"]
    lines.append("Cells added to dem_top by the layout flow")
    lines.append("  stage DEFs  %s" % result["stage_dir"])
    lines.append("  netlist     %s" % result["netlist"])
    lines.append("")
    lines.append("1. Cells in the final top, by net group and step")
    lines.append("")
    header = "  %-28s" % "group" + "".join("%9s" % short[key] for key in step_keys) + "%9s" % "total"
    lines.append(header)
    lines.append("  " + "-" * (len(header) - 2))
    for key, title in GROUPS:
        row = [table[(key, step)] for step in step_keys]
        lines.append("  %-28s" % title + "".join("%9d" % value for value in row) + "%9d" % sum(row))
    lines.append("  " + "-" * (len(header) - 2))
    totals = [sum(table[(group, step)] for group, _ in GROUPS) for step in step_keys]
    lines.append("  %-28s" % "total" + "".join("%9d" % value for value in totals)
                 + "%9d" % sum(totals))
    lines.append("")

    lines.append("2. Cells in the final top by the stage where they first appear, and")
    lines.append("   cells that a stage added and a later one removed")
    lines.append("")
    header = "  %-30s" % "step" + "".join("%9s" % STAGE_TITLES[s] for s in STAGES) \
        + "%9s%9s" % ("total", "removed")
    lines.append(header)
    lines.append("  " + "-" * (len(header) - 2))
    for key, title in STEP_NAMES + PHYSICAL_STEPS + SPARE_STEPS:
        row = [result["stage_table"][(key, stage)] for stage in STAGES]
        gone = sum(result["removed"][(key, stage)] for stage in STAGES)
        lines.append("  %-30s" % title + "".join("%9d" % value for value in row)
                     + "%9d%9d" % (sum(row), gone))
    lines.append("")
    lines.extend(textwrap.wrap("Stages: %s." % ", ".join(
        "%s is %s" % (STAGE_TITLES[s], s) for s in STAGES), 76,
        initial_indent="  ", subsequent_indent="  "))
    lines.append("")

    added = sum(totals)
    lost = sum(result["lost"].values())
    lines.append("3. Reconciliation")
    lines.append("")
    rows = [
        ("synthesized standard cells", result["synthesized"]),
        ("cells after scan swap (2_floorplan, no taps)", result["after_swap"]),
        ("placed cells with taps, without spares (3_place)", result["placed_taps"]),
        ("placed cells without taps and spares (3_place)", result["placed"]),
        ("routed cells without fill, decap, taps, spares (6_final)", result["routed"]),
        ("synthesized cells removed by the flow", lost),
        ("added cells in the final top", added),
        ("taps and end caps", result["physical"]["taps"]),
        ("fill", result["physical"]["fill"]),
        ("decap", result["physical"]["decap"]),
        ("spare cells, apart from the bound", sum(result["spares"].values())),
        ("macros (tiles and SRAMs)", result["macros"]),
    ]
    for title, value in rows:
        lines.append("  %-56s %8d" % (title, value))
    lines.append("")
    lines.append("  Cells of each stage, macros left out:")
    lines.append("")
    header = "  %-14s" % "stage" + "".join("%12s" % title for title in
                                           ("original", "added", "logic", "taps", "fill+decap",
                                            "spares"))
    lines.append(header)
    lines.append("  " + "-" * (len(header) - 2))
    for stage in STAGES:
        counts = result["by_stage"][stage]
        lines.append("  %-14s" % stage + "".join("%12d" % value for value in (
            counts["original"], counts["added"], counts["original"] + counts["added"],
            counts["taps"], counts["fill"] + counts["decap"], counts["spares"])))
    lines.append("")
    balance = result["synthesized"] - lost + added
    lines.append("  synthesized - removed + added = %d, routed = %d: %s" % (
        balance, result["routed"], "balanced" if balance == result["routed"] else "NOT BALANCED"))
    lines.append("  removed synthesized cells by stage: " + ", ".join(
        "%s %d" % (stage, result["lost"][stage]) for stage in STAGES if result["lost"][stage]))
    lines.append("")

    lines.append("4. Spare cells in the final top, apart from the bound")
    lines.append("")
    lines.append("  %-30s %8s" % ("cell", "count"))
    lines.append("  " + "-" * 39)
    for master in sorted(result["spares"]):
        lines.append("  %-30s %8d" % (master, result["spares"][master]))
    lines.append("  " + "-" * 39)
    lines.append("  %-30s %8d" % ("total", sum(result["spares"].values())))
    return "\n".join(lines) + "\n", balance == result["routed"], added


def main(argv):
    options = {"--out": None, "--most": None}
    while len(argv) >= 2 and argv[0] in options:
        options[argv[0]] = argv[1]
        argv = argv[2:]
    if len(argv) != 2:
        print(__doc__.strip())
        return 2
    most = options["--most"]
    if most is not None:
        if not re.fullmatch(r"\d+", most):
            print("repair census: ERROR --most takes a whole number of cells, not %s" % most)
            return 2
        most = int(most)
    try:
        result = census(argv[0], argv[1])
    except CensusError as error:
        print("repair census: ERROR %s" % error)
        return 2
    text, balanced, added = report(result)
    spares = sum(result["spares"].values())

    # A bound is judged only on counts that balance
    status = 0
    if not balanced:
        text += "repair census: ERROR the counts do not balance\n"
        status = 2
    elif most is not None and added > most:
        text += "repair census: FAIL %d cells added by the layout flow, %d spares apart, " \
            "over the bound of %d\n" % (added, spares, most)
        status = 1
    elif most is not None:
        text += "repair census: PASS %d cells added by the layout flow, %d spares apart, " \
            "within the bound of %d\n" % (added, spares, most)

    if options["--out"]:
        out = options["--out"]
        os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
        with open(out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
