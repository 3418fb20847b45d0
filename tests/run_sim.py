#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_sim.py  Simulation run judged by its last verdict line
# ----------------------------------------------------------------------------
"""Usage: run_sim.py NAME rtl|gate FILELIST TOP LOG PASS_LINE FAIL_LINE [+PLUSARG ...]

Runs the simulator command of SIM_RUN and prints NAME PASS only when the log
holds PASS_LINE and no FAIL_LINE and the simulator exits 0. Lines starting
with MISS or MISMATCH and lines with FIGURE are repeated. Exit 1 on a miss,
2 when the run cannot start or does not finish.
"""

import os
import subprocess
import sys

SHOWN = ("MISS", "MISMATCH", "FIGURE", "reset check", "checks ")


def main(argv):
    if len(argv) < 7:
        print(__doc__.strip())
        return 2
    name, kind, filelist, top, log_path, pass_line, fail_line = argv[:7]
    plusargs = argv[7:]

    simulator = os.environ.get("SIM_RUN")
    if not simulator:
        print("%s FAIL: cannot run: SIM_RUN is not set" % name)
        return 2
    with open(filelist) as handle:
        for line in handle:
            path = line.strip()
            if path and not path.startswith(("+", "-")) and not os.path.isfile(path):
                print("%s FAIL: cannot run: %s not found" % (name, path))
                return 2

    os.makedirs(os.path.dirname(os.path.abspath(log_path)), exist_ok=True)
    with open(log_path, "w") as log:
        result = subprocess.run(simulator.split() + [kind, filelist, top] + plusargs,
                                stdout=log, stderr=subprocess.STDOUT)
    with open(log_path, errors="replace") as log:
        lines = log.read().splitlines()

    shown = [line for line in lines if line.startswith(SHOWN)]
    for line in shown[:30]:
        print("  " + line)
    if any(line.strip() == fail_line for line in lines):
        print("%s FAIL (log %s)" % (name, log_path))
        return 1
    if any(line.strip() == pass_line for line in lines) and result.returncode == 0:
        print("%s PASS" % name)
        return 0
    for line in lines[-8:]:
        print("  " + line)
    print("%s FAIL: the simulation ended without a verdict (exit %d, log %s)"
          % (name, result.returncode, log_path))
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
