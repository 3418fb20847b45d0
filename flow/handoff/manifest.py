#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# manifest.py  Manifest of one level's hand-off folder
# ----------------------------------------------------------------------------
"""Usage: manifest.py DIR LEVEL --run NAME --modes "MODE..." [--note TEXT]...
                     FILE...

Lists each FILE of DIR with its size and SHA-256, the run and the commit.
Exit 0 when written, 1 when a listed file is missing or DIR holds a file
not listed, 2 when the commit cannot be read.
"""

import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys

KINDS = [
    (r"\.gds$", "routed layout"),
    (r"\.lef$", "abstract"),
    (r"_(?P<corner>slow|typical|fast)\.lib$", "timing view, {corner}"),
    (r"_supply\.v$", "final netlist with supply pins"),
    (r"\.v$", "final netlist"),
    (r"_(?P<corner>slow|typical|fast)\.spef$", "parasitics, {corner} extraction"),
    (r"_(?P<mode>func|shift|capture|bist)_(?P<corner>slow|typical|fast)\.sdc$",
     "stand-alone constraints, {mode} mode at {corner}"),
    (r"_(?P<mode>func|shift|capture|bist)\.sdc$", "constraints, {mode} mode, with the sign-off helper"),
    (r"_common\.sdc$", "clocks and budgets sourced by every mode"),
    (r"_views\.sdc$", "constraints the timing views were written from"),
    (r"\.sdc$", "layout constraints"),
    (r"_chains\.csv$", "scan chains"),
    (r"_pins\.csv$", "pin order"),
    (r"_spares\.csv$", "spare cells for metal-only fixes"),
]
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def stop(text):
    print("ERROR " + text, file=sys.stderr)
    sys.exit(2)


def kind_of(name):
    for pattern, text in KINDS:
        match = re.search(pattern, name)
        if match:
            fields = match.groupdict("")
            return text.format(corner=CORNERS.get(fields.get("corner"), ""), mode=fields.get("mode", ""))
    return "other"


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def git(*words):
    try:
        return subprocess.run(("git",) + words, check=True, capture_output=True,
                              text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        stop("git %s: %s" % (" ".join(words), error))


def main():
    parser = argparse.ArgumentParser(usage=__doc__.strip().splitlines()[0][7:])
    parser.add_argument("folder")
    parser.add_argument("level")
    parser.add_argument("files", nargs="+")
    parser.add_argument("--run", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--note", action="append", default=[])
    options = parser.parse_args()
    if not options.run.strip():
        stop("the run has no name")

    manifest = "%s_manifest.txt" % options.level
    listed = sorted(set(options.files))
    missing = [name for name in listed if not os.path.isfile(os.path.join(options.folder, name))]
    present = sorted(name for name in os.listdir(options.folder) if name != manifest)
    unlisted = [name for name in present if name not in listed]
    if missing or unlisted:
        for name in missing:
            print("FAIL %s: %s is missing" % (options.level, name))
        for name in unlisted:
            print("FAIL %s: %s is not listed" % (options.level, name))
        print("MANIFEST FAIL: %d missing, %d not listed in %s" % (len(missing), len(unlisted), options.folder))
        return 1

    commit = git("rev-parse", "HEAD")
    dirty = git("status", "--porcelain")
    written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ")

    rows = []
    for name in listed:
        path = os.path.join(options.folder, name)
        rows.append((name, os.path.getsize(path), digest(path), kind_of(name)))
    width = max(len(name) for name, _, _, _ in rows)

    lines = [
        "# %s hand-off, written by flow/handoff/manifest.py" % options.level,
        "run      %s" % options.run,
        "commit   %s%s" % (commit, " (dirty)" if dirty else ""),
        "written  %s" % written,
        "modes    %s" % " ".join(options.modes.split()),
    ]
    lines += ["note     %s" % text for text in options.note]
    lines.append("")
    lines.append("%-*s  %12s  %-64s  %s" % (width, "file", "bytes", "sha256", "contents"))
    for name, size, sha, kind in rows:
        lines.append("%-*s  %12d  %s  %s" % (width, name, size, sha, kind))

    with open(os.path.join(options.folder, manifest), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("manifest: %d files of %s, run %s, commit %s%s" % (
        len(rows), options.level, options.run, commit[:7], " (dirty)" if dirty else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
