#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# survivors.py  Tests and proofs of the sign-off's surviving mutants
# ----------------------------------------------------------------------------
"""Usage: survivors.py NAME [--work DIR]

NAME is a survivor number of the sign-off (17, 23, 26, 94 of the tile,
6, 96, 100 of the top) or a bad input (killed-91, killed-30). A test case
runs its testbench on rtl/ and on a patched copy, and passes when the first
passes and the second misses. A proof case compares the bank of rtl/ with a
patched copy by sequential equivalence, and passes when the verdict is the
expected one. Exit 0 on the expected outcome, 1 otherwise, 2 when a case
cannot run (a patch that no longer applies, a tool that gives no verdict).
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
HERE = os.path.relpath(os.path.dirname(os.path.abspath(__file__)), ROOT)
KIT_SEQ_MODEL = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                             "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")

# ============================================================================
# Patches
# ============================================================================
# Each patch is (file, text of rtl/, replacement), and the text must occur
# exactly once. A mutant of one instance is limited to it by its generate
# index or by a parameter that only that instance receives.

CELL_GATE = ".enable      (rst | update_q | drain),"

PATCHES = {
    # Grandchild 1 of mid subtree 1 in stage 1 reads COUNT_10 with index bit 7
    # set, which selects below bit 0 of the table
    "17": [
        ("dem_split_subtree.sv",
         "  parameter  int CAPACITY     = 63,\n",
         "  parameter  int CAPACITY     = 63,\n  parameter  bit MUTANT       = 1'b0,\n"),
        ("dem_split_subtree.sv",
         "assign count_1 = carry_child[place / 2] ? COUNT_11[index*7 +: WIDTH] : COUNT_10[index*7 +: WIDTH];",
         "assign count_1 = carry_child[place / 2] ? COUNT_11[index*7 +: WIDTH]\n"
         "                     : (MUTANT && place == 1) ? COUNT_10[$signed({1'b1, 7'(index*7)}) +: WIDTH]\n"
         "                     : COUNT_10[index*7 +: WIDTH];"),
        ("dem_randomizer_tree.sv",
         "        .CAPACITY (CAPACITY)\n",
         "        .CAPACITY (CAPACITY),\n        .MUTANT   (CELLS == 15 && stage == 1 && index == 1)\n"),
    ],
    # Clock gate enable of cell 2 without 'rst | update_q'
    "23": [("dem_correlation_bank.sv", CELL_GATE,
            ".enable      (((index == 2) ? 1'b1 : (rst | update_q)) | drain),")],
    "26": [("dem_correlation_bank.sv", CELL_GATE,
            ".enable      (((index == 55) ? 1'b1 : (rst | update_q)) | drain),")],
    # res_valid stuck at 1 where it sets update_q
    "94": [("dem_correlation_bank.sv", "update_q <= res_valid;", "update_q <= 1'b1;")],
    # Reset value of snapshot entry 23 with bit 9 set
    "6": [("dem_snapshot_queue.sv", "        entry_q <= '0;\n",
           "        entry_q <= (index == 23) ? 78'(1) << 9 : '0;\n")],
    # update_q itself stuck at 1, the register left without a reader
    "96": [("dem_correlation_bank.sv", "  logic        update_q;\n",
            "  logic        update_q;\n  logic        update_held_q;\n\n  assign update_q = 1'b1;\n"),
           ("dem_correlation_bank.sv", "      update_q <= 1'b0;\n", "      update_held_q <= 1'b0;\n"),
           ("dem_correlation_bank.sv", "      update_q <= res_valid;\n", "      update_held_q <= res_valid;\n")],
    # Reset value of the word counter 8 instead of 0
    "100": [("dem_engine.sv", "      word_cell_q    <= '0;\n", "      word_cell_q    <= 7'd8;\n")],
    # Bad inputs of the proof, both caught by the bench of the tile
    "killed-91": [("dem_correlation_bank.sv", CELL_GATE,
                   ".enable      (rst | ((index == 8) ? 1'b0 : update_q) | drain),")],
    "killed-30": [("dem_correlation_bank.sv", "        accumulator_q <= base + addend + WIDTH'(subtract);\n",
                   "        accumulator_q <= (base + addend + WIDTH'(subtract)) | ((index == 75) ? 24'h4000 : '0);\n")],
}

# ============================================================================
# Cases
# ============================================================================

TILE_FILES = json.load(open(os.path.join(ROOT, "designs", "dem_tile.json")))["files"]

CASES = {
    "17":        {"kind": "test", "files": TILE_FILES, "bench": "tile_tb.sv", "top": "tile_tb",
                  "test": "mid_counts", "verdict": "SURVIVOR TILE"},
    "6":         {"kind": "test", "files": TILE_FILES, "bench": "tile_tb.sv", "top": "tile_tb",
                  "test": "unwritten_tag", "verdict": "SURVIVOR TILE"},
    "100":       {"kind": "test", "files": ["rtl/dem_engine.sv"], "bench": "engine_tb.sv",
                  "top": "engine_tb", "test": "reset_idle", "verdict": "SURVIVOR ENGINE"},
    "23":        {"kind": "proof", "expect": "equivalent"},
    "26":        {"kind": "proof", "expect": "equivalent"},
    "94":        {"kind": "proof", "expect": "equivalent"},
    "96":        {"kind": "proof", "expect": "equivalent"},
    "killed-91": {"kind": "proof", "expect": "different"},
    "killed-30": {"kind": "proof", "expect": "different"},
}

BANK_FILES = ["rtl/dem_pkg.sv", "rtl/dem_clock_gate.sv", "rtl/dem_correlation_bank.sv"]


class CannotRun(Exception):
    pass


def patched_copy(name, files, target):
    """Copies files into target and applies the patches of name."""
    os.makedirs(target, exist_ok=True)
    copies = {}
    for path in files:
        copy = os.path.join(target, os.path.basename(path))
        shutil.copy(os.path.join(ROOT, path), copy)
        copies[os.path.basename(path)] = copy
    for base, old, new in PATCHES.get(name, []):
        if base not in copies:
            raise CannotRun("%s is not among the copied sources" % base)
        text = open(copies[base]).read()
        if text.count(old) != 1:
            raise CannotRun("patch of %s no longer applies (%d matches of %r)"
                            % (base, text.count(old), old.strip()))
        open(copies[base], "w").write(text.replace(old, new))
    return [copies[os.path.basename(path)] for path in files]


# ============================================================================
# Simulation
# ============================================================================

def simulate(name, case, sources, work, label):
    filelist = os.path.join(work, label + ".f")
    with open(filelist, "w") as handle:
        for path in sources + [KIT_SEQ_MODEL, os.path.join(HERE, case["bench"])]:
            handle.write(path + "\n")
    log = os.path.join(work, label + ".log")
    result = subprocess.run(
        [sys.executable, "tests/run_sim.py", "survivor %s %s" % (name, label), "rtl", filelist,
         case["top"], log, case["verdict"] + " PASS", case["verdict"] + " FAIL",
         "+test=" + case["test"]],
        cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for line in result.stdout.splitlines():
        print("  " + line)
    return result.returncode


def run_test(name, case, work):
    rtl = [path for path in case["files"]]
    rtl_code = simulate(name, case, rtl, work, "rtl")
    mutant = patched_copy(name, case["files"], os.path.join(work, "mutant"))
    mutant_code = simulate(name, case, [os.path.relpath(path, ROOT) for path in mutant], work, "mutant")
    if rtl_code == 2 or mutant_code == 2:
        raise CannotRun("a simulation gave no verdict")
    if rtl_code == 0 and mutant_code == 1:
        print("SURVIVOR %s KILLED by %s +test=%s (passes on rtl/, misses on the mutant)"
              % (name, case["bench"], case["test"]))
        return 0
    print("SURVIVOR %s NOT KILLED: rtl/ %s, mutant %s"
          % (name, "passes" if rtl_code == 0 else "misses", "passes" if mutant_code == 0 else "misses"))
    return 1


# ============================================================================
# Proof
# ============================================================================

PROOF_SUPPORT = ["clock_gate_model.sv", "bank_invariant.sv"]


def run_proof(name, case, work):
    for side in ("gold", "gate"):
        folder = os.path.join(work, side)
        shutil.rmtree(folder, ignore_errors=True)
        patched_copy(name if side == "gate" else "", BANK_FILES, folder)
        for support in PROOF_SUPPORT:
            shutil.copy(os.path.join(ROOT, HERE, support), folder)

    log = os.path.join(work, "proof.log")
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-s", os.path.join(ROOT, HERE, "bank_equiv.ys")],
                                cwd=work, stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    text = open(log, errors="replace").read()

    steps = re.findall(r"^\[(base case|induction step) (\d+)\]", text, re.M)
    reached = "%s %s" % steps[-1] if steps else "no step"
    if result.returncode == 0 and "Induction step proven: SUCCESS!" in text:
        verdict = "equivalent"
    elif "model found for base case: FAIL!" in text:
        verdict = "different"
    else:
        verdict = "undecided"
    print("  proof %s: %s after %.0f s, last %s (log %s)" % (name, verdict, seconds, reached, log))

    if verdict == "undecided":
        raise CannotRun("the proof gave no verdict (exit %d)" % result.returncode)
    if verdict == case["expect"]:
        if verdict == "equivalent":
            print("SURVIVOR %s PROVED EQUIVALENT by sequential induction of the correlation bank" % name)
        else:
            print("BAD INPUT %s FOUND DIFFERENT by the same proof" % name)
        return 0
    print("PROOF %s FAIL: %s, expected %s" % (name, verdict, case["expect"]))
    return 1


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("name", choices=sorted(CASES))
    parser.add_argument("--work", default="build/survivors")
    options = parser.parse_args()

    case = CASES[options.name]
    if case["kind"] == "test" and not os.environ.get("SIM_RUN"):
        print("SURVIVOR %s FAIL: cannot run: SIM_RUN is not set" % options.name)
        return 2
    work = os.path.abspath(os.path.join(ROOT, options.work, options.name))
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    try:
        if case["kind"] == "test":
            return run_test(options.name, case, work)
        return run_proof(options.name, case, work)
    except CannotRun as error:
        print("SURVIVOR %s FAIL: cannot run: %s" % (options.name, error))
        return 2


if __name__ == "__main__":
    sys.exit(main())
