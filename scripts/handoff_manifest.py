#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff_manifest.py  manifest of the hand-off set and its origin
# ----------------------------------------------------------------------

# Usage: python3 scripts/handoff_manifest.py HANDOFF_DIR SIGNOFF_REPORT
# Writes HANDOFF_DIR/MANIFEST.txt. Exits 1 when the checkout or a file
# cannot be read; a missing sign-off report is stated, not refused.

import fnmatch
import hashlib
import json
import os
import subprocess
import sys

CONTENTS = [
    ("*.odb", "routed database of the router, after fillers"),
    ("*.def", "routed database as DEF, after fillers"),
    ("*.gds", "layout merged with the cells' GDS"),
    ("*.lef", "abstract: outline, pins, obstructions, supply pins"),
    ("*.v", "routed netlist without fillers"),
    ("*.spef", "parasitics of the one RC corner, for SS, TT and FF"),
    ("*_SS.lib", "timing model, functional mode, SS 0.63 V 100 C"),
    ("*_TT.lib", "timing model, functional mode, TT 0.70 V 25 C"),
    ("*_FF.lib", "timing model, functional mode, FF 0.77 V 0 C"),
    ("*_func.sdc", "constraints of the functional mode"),
    ("*_shift.sdc", "constraints of the scan shift mode"),
    ("libs/*.lib", "restricted cell library"),
    ("libs/approved_cells.txt", "approved cell list"),
    ("libs/physical_cells.txt", "physical-only cells of the approved list"),
    ("libs/removed_cells.txt", "kit cells removed, with the reason"),
    ("libs/restricted_libs.tcl", "script that builds the restricted libraries"),
    ("checks/arcs_*.rpt", "model arcs against the block, one corner"),
    ("checks/views.txt", "results of the view checks"),
]

FIGURES = [
    "setup_slack_ns", "hold_slack_ns",
    "hold_slack_func_FF_ns", "hold_slack_shift_FF_ns",
    "clock_arrival_clk_func_SS_ns", "port_skew_ns", "clock_slew_ps",
    "die_area_um2", "placed_cells", "drc_violations", "ir_drop_pct", "power_mw",
]


def stop(message):
    print("handoff_manifest: " + message, file=sys.stderr)
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    try:
        return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        stop("git %s failed: %s" % (" ".join(args), error))


def content(name):
    for pattern, text in CONTENTS:
        if fnmatch.fnmatch(name, pattern) and (pattern.count("/") == name.count("/")):
            return text
    return "-"


if len(sys.argv) != 3:
    stop("usage: handoff_manifest.py HANDOFF_DIR SIGNOFF_REPORT")
handoff_dir, report_path = sys.argv[1:]
if not os.path.isdir(handoff_dir):
    stop("no folder " + handoff_dir)

# ----------------------------------------------------------------------
# Files of the set
# ----------------------------------------------------------------------

files = []
for root, _, names in os.walk(handoff_dir):
    for name in names:
        path = os.path.join(root, name)
        relative = os.path.relpath(path, handoff_dir)
        if relative == "MANIFEST.txt":
            continue
        files.append((relative, os.path.getsize(path), sha256(path)))
files.sort()
if not files:
    stop("the set in %s is empty" % handoff_dir)
by_hash = {digest: name for name, _, digest in files}

# ----------------------------------------------------------------------
# Checkout
# ----------------------------------------------------------------------

commit = git("rev-parse", "HEAD").strip()
changed = [line[3:] for line in git("status", "--porcelain").splitlines() if line.strip()]
if changed:
    tree = "%d files differ from the commit: %s" % (len(changed), ", ".join(changed[:10]))
else:
    tree = "clean"

# ----------------------------------------------------------------------
# Signing run
# ----------------------------------------------------------------------

run = []
if not os.path.exists(report_path):
    run.append(("report", "none: %s is missing, so no sign-off run stands behind this set" % report_path))
else:
    try:
        with open(report_path) as stream:
            report = json.load(stream)
        checks = report["checks"]
        figures = report["figures"]
        inputs = report["inputs"]
    except (OSError, ValueError, KeyError) as error:
        stop("cannot read %s: %s" % (report_path, error))
    states = {}
    for name, check in checks.items():
        states.setdefault(check.get("status", "?"), []).append(name)
    run.append(("report", report_path))
    if "release" not in report:
        stop("cannot read %s: it does not say whether it was a release run" % report_path)
    run.append(("run", "release run (--release): the release bars applied, nothing open"
                if report["release"] else "sign-off run without the release bars"))
    run.append(("verdict", "SIGNOFF %s, %d checks passed, failed: %s, not applicable: %s" % (
        report.get("verdict", "?"), len(states.get("pass", [])),
        ", ".join(states.get("fail", [])) or "none", ", ".join(states.get("n/a", [])) or "none")))
    if report.get("not_run"):
        run.append(("not run", ", ".join(report["not_run"])))
    run.append(("figures", ", ".join("%s %.6g" % (key, figures[key]) for key in FIGURES if key in figures)))
    # The run read its inputs from the project root that holds
    # build/signoff/NAME/report.json, which is not the working folder
    # when a grade's set is written inside its worktree.
    run_root = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(report_path)), "..", "..", ".."))
    unchanged = []
    for path, digest in sorted(inputs.items()):
        shown = path
        path = path if os.path.isabs(path) else os.path.join(run_root, path)
        if not os.path.exists(path):
            run.append(("input", "%s is missing now" % shown))
        elif sha256(path) != digest:
            run.append(("input", "%s differs from the file the run read" % shown))
        else:
            unchanged.append(shown)
        if os.path.splitext(path)[1] in (".def", ".gds"):
            twin = by_hash.get(digest)
            run.append(("layout", "%s of the run %s" % (
                shown, "equals " + twin if twin else "equals no file of this set")))
    run.append(("inputs", "%d of %d files the run read are unchanged" % (len(unchanged), len(inputs))))

# ----------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------

lines = ["dir_slice hand-off set, written by scripts/handoff_manifest.py", ""]
lines.append("%-10s %s" % ("commit", commit))
lines.append("%-10s %s" % ("tree", tree))
lines.append("")
lines.extend("%-10s %s" % item for item in run)
lines.append("")
width = max(len(name) for name, _, _ in files)
lines.append("%-64s  %11s  %-*s  %s" % ("sha256", "bytes", width, "file", "content"))
for name, size, digest in files:
    lines.append("%-64s  %11d  %-*s  %s" % (digest, size, width, name, content(name)))

with open(os.path.join(handoff_dir, "MANIFEST.txt"), "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines[:len(run) + 6]))
print("handoff_manifest: %d files in %s" % (len(files), os.path.join(handoff_dir, "MANIFEST.txt")))
