#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_design.py  design description of the patched sources
# ----------------------------------------------------------------------

import json
import os
import re
import sys


def patch_files(patch):
    added, removed = [], []
    old = None
    for line in open(patch):
        if line.startswith("--- "):
            old = line[4:].split("\t")[0].strip()
        elif line.startswith("+++ "):
            new = line[4:].split("\t")[0].strip()
            if old == "/dev/null":
                added.append(new[2:])
            elif new == "/dev/null":
                removed.append(old[2:])
    return added, removed


def common_prefix(first, second):
    count = 0
    for a, b in zip(first, second):
        if a != b:
            break
        count += 1
    return count


def place_new_file(files, new):
    # A new source goes after the listed file whose name it shares the
    # longest stem with (dir_replay_seq.v after dir_replay.v), or ahead
    # of the top file when it shares none.
    stem = os.path.splitext(os.path.basename(new))[0]
    best, best_length = None, 0
    for index, name in enumerate(files):
        other = os.path.splitext(os.path.basename(name))[0]
        length = common_prefix(stem, other)
        if stem.startswith(other) and length > best_length:
            best, best_length = index, length
    if best is None:
        best = len(files) - 2
    files.insert(best + 1, new)


def main():
    source, patch, src_dir, copied, out = sys.argv[1:6]
    design = json.load(open(source))
    copied = copied.split()
    added, removed = patch_files(patch)

    def moved(path):
        if any(path == top or path.startswith(top + "/") for top in copied):
            return f"{src_dir}/{path}"
        return path

    files = [name for name in design["files"] if name not in removed]
    for name in added:
        if re.match(r"rtl/.*\.s?v$", name) and name not in files:
            place_new_file(files, name)
    design["files"] = [moved(name) for name in files]
    design["inc"] = [moved(name) for name in design["inc"]]

    bench = design["bench"]
    bench["files"] = [moved(name) for name in bench["files"] if name not in removed]
    bench["inc"] = [moved(name) for name in bench["inc"]]
    bench["data"] = [moved(name) for name in bench["data"]]
    design["model"] = moved(design["model"])

    for name in design["files"] + bench["files"] + bench["data"] + [design["model"]]:
        if not os.path.isfile(name):
            sys.exit(f"eco_design: {name} is missing")

    with open(out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_design: {len(design['files'])} RTL files, {len(added)} added, {len(removed)} removed")


if __name__ == "__main__":
    main()
