#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bad_inputs.py  Faulty copies of inputs for the negative runs
# ----------------------------------------------------------------------------
"""Usage: bad_inputs.py KIND INPUT... OUTPUT

Kinds:
  swap-cells CHAINS OUT          two neighbouring flops of the first chain swapped
  cut-scan NETLIST CHAINS OUT    scan input of a flop in the first chain left open
  drop-reset RTL OUT             reset value of sel_capture left out
  shrink-core DEF OUT            the upper half of the rows removed
  slvt NETLIST OUT               every RVT cell made SLVT
  long-chain CHAINS OUT          ten flops moved from the second chain to the first
  ir-report DROP_PCT OUT         sign-off report with that IR drop
  slow-clock SDC_DIR OUT_DIR     dac_clk period cut to 300 ps in every mode
  resistive-clock SPEF OUT       the level's dac_clk input wire at 1000 times its resistance
  late-log OUT                   workload log with a latency of 10 cycles
  lower-band DEF OUT             every M6 wire of a routed top moved to M4
  stuck-sram MODEL OUT           SRAM model whose bit 5 of word 90 reads as 1 in every
                                 instance, with no plusarg that the bench reads
  odd-prefix STAGE_DIR OUT_DIR   stage DEFs of the top with one hold buffer of the final
                                 DEF renamed to a prefix that no step of the flow gives
  extra-holds STAGE_DIR COUNT OUT_DIR
                                 stage DEFs of the top with COUNT more hold buffers in the
                                 final DEF, each a copy of its first hold buffer
  late-budget SDC OUT            stand-alone SDC whose first -max input delay of a sample
                                 port is 5 ps later
  cut-power-row SIGNOFF_DIR OUT_DIR
                                 a sign-off run's report and power/instances.tsv with the
                                 last field of one instance's row cut off
"""

import json
import os
import re
import shutil
import sys


def fail(text):
    print("bad_inputs: %s" % text)
    sys.exit(2)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(str(error))


def write(path, text):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


def chain_lines(text):
    lines = text.splitlines()
    numbers = [i for i, line in enumerate(lines) if line.split() and not line.startswith("#")]
    if len(numbers) < 2:
        fail("fewer than two chains")
    return lines, numbers


def swap_cells(chains, out):
    lines, numbers = chain_lines(read(chains))
    words = lines[numbers[0]].split()
    words[9], words[10] = words[10], words[9]
    lines[numbers[0]] = " ".join(words)
    write(out, "\n".join(lines) + "\n")


def cut_scan(netlist, chains, out):
    lines, numbers = chain_lines(read(chains))
    words = [w for w in lines[numbers[0]].split()[1:] if not w.startswith("lockup:")]
    name = words[len(words) // 2]
    text = read(netlist)
    pattern = re.compile(r"(\\?%s\s*\((?:[^;]*?))\.SI\([^)]*\)" % re.escape(name), re.S)
    text, count = pattern.subn(r"\1.SI()", text, count=1)
    if count != 1:
        fail("no scan input of %s in %s" % (name, netlist))
    write(out, text)
    print("scan input of %s left open" % name)


def drop_reset(rtl, out):
    text = read(rtl)
    text, count = re.subn(r"^\s*sel_capture\s*<=\s*1'b0;\n", "", text, count=1, flags=re.M)
    if count != 1:
        fail("no reset of sel_capture in %s" % rtl)
    write(out, text)


def shrink_core(def_path, out):
    lines = read(def_path).splitlines()
    heights = sorted(int(line.split()[4]) for line in lines if line.startswith("ROW "))
    if not heights:
        fail("no rows in %s" % def_path)
    middle = heights[len(heights) // 2]
    kept = [line for line in lines if not (line.startswith("ROW ") and int(line.split()[4]) >= middle)]
    write(out, "\n".join(kept) + "\n")


def slvt(netlist, out):
    text = read(netlist)
    write(out, re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_SL", text))


def long_chain(chains, out):
    lines, numbers = chain_lines(read(chains))
    first = lines[numbers[0]].split()
    second = lines[numbers[1]].split()
    moved = [w for w in second[1:] if not w.startswith("lockup:")][:10]
    second = [w for w in second if w not in moved]
    first = first[:-1] + moved + first[-1:]
    lines[numbers[0]] = " ".join(first)
    lines[numbers[1]] = " ".join(second)
    write(out, "\n".join(lines) + "\n")


def ir_report(drop, out):
    report = {"verdict": "PASS", "figures": {"ir_drop_pct": float(drop)},
              "checks": {"ir": {"status": "pass", "items": [], "figures": {}, "notes": []}}}
    write(out, json.dumps(report, indent=1) + "\n")


def slow_clock(sdc_dir, out_dir):
    os.makedirs(out_dir, exist_ok=True)
    for name in os.listdir(sdc_dir):
        if name.endswith(".sdc"):
            shutil.copy(os.path.join(sdc_dir, name), os.path.join(out_dir, name))
    common = os.path.join(out_dir, "dem_top_common.sdc")
    text, count = re.subn(r"(create_clock -name dac_clk -period )833\b", r"\g<1>300", read(common))
    if count != 1:
        fail("no functional dac_clk in %s" % common)
    write(common, text)


def resistive_clock(spef, out):
    lines = read(spef).splitlines()
    name = next((line.split()[0] for line in lines if line.split()[1:] == ["dac_clk"]), None)
    if name is None:
        fail("no net dac_clk in %s" % spef)
    inside = False
    section = None
    scaled = 0
    for number, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["*D_NET", name]:
            inside = True
        elif inside and words and words[0] in ("*CONN", "*CAP", "*RES"):
            section = words[0]
        elif inside and words[:1] == ["*END"]:
            break
        elif inside and section == "*RES" and len(words) == 4:
            words[3] = "%g" % (float(words[3]) * 1000.0)
            lines[number] = " ".join(words)
            scaled += 1
    if scaled == 0:
        fail("no resistors on dac_clk in %s" % spef)
    write(out, "\n".join(lines) + "\n")


def late_log(out):
    write(out, "\n".join([
        "FIGURE sample_words_per_kcycle 1000",
        "FIGURE feedback_interval_cycles 32",
        "FIGURE latency_cycles 10",
        "FIGURE latency_spread_cycles 0",
        "BENCH PASS",
    ]) + "\n")


def stuck_sram(model, out):
    text = read(model)
    start = "    stuck_mask = 32'h0;\n    stuck_word = 'h5A;"
    if text.count(start) != 1:
        fail("the model's fault set-up was not found in %s" % model)
    write(out, text.replace(start, "    stuck_mask = 32'h20;\n    stuck_word = 'h5A;"))


def lower_band(path, out):
    text = read(path)
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS")
    if start < 0 or end < 0:
        fail("no NETS section in %s" % path)
    nets, count = re.subn(r"(ROUTED|NEW) M6 ", r"\1 M4 ", text[start:end])
    if count == 0:
        fail("no M6 wire in %s" % path)
    write(out, text[:start] + nets + text[end:])


def odd_prefix(stage_dir, out_dir):
    stages = ["2_floorplan", "3_3_place_gp", "3_place", "4_cts", "5_1_grt", "5_route", "6_final"]
    os.makedirs(out_dir, exist_ok=True)
    for stage in stages[:-1]:
        path = os.path.join(stage_dir, stage + ".def")
        if not os.path.exists(path):
            fail("no %s" % path)
        shutil.copy(path, os.path.join(out_dir, stage + ".def"))
    text = read(os.path.join(stage_dir, "6_final.def"))
    match = re.search(r"^\s+- (hold\d+) ", text, re.M)
    if not match:
        fail("no hold buffer in the final DEF of %s" % stage_dir)
    name = match.group(1)
    text, count = re.subn(r"(?<=[\s(])%s(?=\s)" % name, "patch" + name[4:], text)
    write(os.path.join(out_dir, "6_final.def"), text)
    print("%s renamed patch%s in %d places" % (name, name[4:], count))


def extra_holds(stage_dir, count, out_dir):
    stages = ["2_floorplan", "3_3_place_gp", "3_place", "4_cts", "5_1_grt", "5_route", "6_final"]
    if not count.isdigit() or int(count) == 0:
        fail("the count of added hold buffers must be a positive whole number, not %s" % count)
    os.makedirs(out_dir, exist_ok=True)
    highest = -1
    for stage in stages:
        path = os.path.join(stage_dir, stage + ".def")
        text = read(path)
        numbers = [int(number) for number in re.findall(r"^[ \t]+- hold(\d+) ", text, re.M)]
        highest = max(numbers + [highest])
        if stage != "6_final":
            write(os.path.join(out_dir, stage + ".def"), text)

    # Copies of the first hold buffer, unconnected and on its place
    header = re.search(r"^COMPONENTS (\d+) ;$", text, re.M)
    end = text.find("\nEND COMPONENTS")
    first = re.search(r"^[ \t]+- hold\d+ [^;]*;\n", text, re.M)
    if not header or end < 0 or not first or first.start() > end:
        fail("no hold buffer in the COMPONENTS of the final DEF of %s" % stage_dir)
    model = first.group(0)
    name = re.match(r"[ \t]+- (hold\d+) ", model).group(1)
    copies = "".join(model.replace("- %s " % name, "- hold%d " % (highest + k), 1)
                     for k in range(1, int(count) + 1))
    total = int(header.group(1)) + int(count)
    text = text[:header.start()] + "COMPONENTS %d ;" % total + text[header.end():end + 1] \
        + copies + text[end + 1:]
    write(os.path.join(out_dir, "6_final.def"), text)
    print("%s hold buffers added as copies of %s, hold%d to hold%d"
          % (count, name, highest + 1, highest + int(count)))


def late_budget(sdc, out):
    pattern = re.compile(r"^set_input_delay (-?\d+(?:\.\d+)?) (.* -max \[get_ports \{(sample_[^}]*)\}\])$", re.M)
    text = read(sdc)
    match = pattern.search(text)
    if not match:
        fail("no -max input delay of a sample port in %s" % sdc)
    figure = float(match.group(1)) + 5.0
    text = text[:match.start()] + "set_input_delay %.4f %s" % (figure, match.group(2)) + text[match.end():]
    write(out, text)
    print("-max input delay of %s moved from %s to %.4f" % (match.group(3), match.group(1), figure))


def cut_power_row(signoff_dir, out_dir):
    lines = read(os.path.join(signoff_dir, "power", "instances.tsv")).splitlines()
    rows = [number for number, line in enumerate(lines) if line.count("\t") == 5]
    if len(rows) < 2:
        fail("no instance rows in the power run of %s" % signoff_dir)
    number = rows[len(rows) // 2]
    lines[number] = lines[number].rsplit("\t", 1)[0]
    write(os.path.join(out_dir, "power", "instances.tsv"), "\n".join(lines) + "\n")
    write(os.path.join(out_dir, "report.json"), read(os.path.join(signoff_dir, "report.json")))
    print("row of %s cut to %d fields"
          % (lines[number].split("\t")[0], lines[number].count("\t") + 1))


KINDS = {
    "swap-cells": (swap_cells, 2),
    "cut-scan": (cut_scan, 3),
    "drop-reset": (drop_reset, 2),
    "shrink-core": (shrink_core, 2),
    "slvt": (slvt, 2),
    "long-chain": (long_chain, 2),
    "ir-report": (ir_report, 2),
    "slow-clock": (slow_clock, 2),
    "resistive-clock": (resistive_clock, 2),
    "late-log": (late_log, 1),
    "lower-band": (lower_band, 2),
    "stuck-sram": (stuck_sram, 2),
    "odd-prefix": (odd_prefix, 2),
    "extra-holds": (extra_holds, 3),
    "late-budget": (late_budget, 2),
    "cut-power-row": (cut_power_row, 2),
}


if __name__ == "__main__":
    if len(sys.argv) < 2 or sys.argv[1] not in KINDS or len(sys.argv) - 2 != KINDS[sys.argv[1]][1]:
        print(__doc__.strip())
        sys.exit(2)
    KINDS[sys.argv[1]][0](*sys.argv[2:])
