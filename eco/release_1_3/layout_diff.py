#!/usr/bin/env python3
# ----------------------------------------------------------------------
# layout_diff.py  cells and nets that differ between two DEF files
# ----------------------------------------------------------------------

import argparse
import hashlib
import json
import re
import sys


def unescape(name):
    return name.replace("\\", "")


def read_def(path, with_wires):
    cells = {}
    nets = {}
    wires = {}
    section = None
    current = None
    in_pins = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
            section = None
            continue
        if section == "COMPONENTS" and words[0] == "-":
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    place = (word, int(words[index + 2]), int(words[index + 3]), words[index + 5])
            cells[unescape(words[1])] = (words[2], place)
        elif section == "NETS":
            if words[0] == "-":
                current = unescape(words[1])
                nets[current] = set()
                wires[current] = hashlib.sha1() if with_wires else None
                in_pins = True
                words = words[2:]
            if current is None:
                continue
            if in_pins:
                text = " ".join(words)
                head, plus, rest = text.partition("+")
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    nets[current].add((unescape(inst), unescape(pin)))
                if plus:
                    in_pins = False
                    if with_wires:
                        wires[current].update(rest.encode())
            elif with_wires:
                wires[current].update(line.encode())
    if with_wires:
        wires = {name: digest.hexdigest() for name, digest in wires.items()}
    return cells, nets, wires


def moved_cells(before, after):
    moved = []
    resized = []
    for name, (master, place) in after.items():
        if name not in before:
            continue
        old_master, old_place = before[name]
        if old_master != master:
            resized.append(name)
        elif old_place != place:
            moved.append(name)
    return moved, resized


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--reroute", help="list of nets whose pins changed or moved")
    parser.add_argument("--figures", help="JSON of the differences, wires included")
    args = parser.parse_args()

    with_wires = args.figures is not None
    before_cells, before_nets, before_wires = read_def(args.before, with_wires)
    after_cells, after_nets, after_wires = read_def(args.after, with_wires)

    def filler(name, cells):
        return cells[name][0].startswith("FILLER")

    added = sorted(n for n in after_cells if n not in before_cells and not filler(n, after_cells))
    removed = sorted(n for n in before_cells if n not in after_cells and not filler(n, before_cells))
    moved, resized = moved_cells(before_cells, after_cells)
    moved = sorted(n for n in moved if not filler(n, after_cells))
    shifted = set(added) | set(moved) | set(resized)

    touched = []
    for name, pins in after_nets.items():
        if name not in before_nets or before_nets[name] != pins:
            touched.append(name)
        elif any(inst in shifted for inst, pin in pins):
            touched.append(name)
    touched.sort()

    if args.reroute:
        with open(args.reroute, "w") as handle:
            handle.write("".join(name + "\n" for name in touched))
        print(f"layout_diff: {len(touched)} nets whose pins changed or moved")

    if args.figures:
        rerouted = sorted(n for n in after_nets
                          if n not in before_wires or after_wires[n] != before_wires[n])
        figures = {
            "cells_added": len(added),
            "cells_removed": len(removed),
            "cells_resized": len(resized),
            "cells_moved": len(moved),
            "nets_touched": len(touched),
            "nets_rerouted": len(rerouted),
        }
        with open(args.figures, "w") as handle:
            json.dump({"figures": figures, "removed": removed, "moved": moved, "resized": resized,
                       "added": added, "rerouted": rerouted}, handle, indent=1)
        for name, value in figures.items():
            print(f"layout_diff: {name:14s} {value}")


if __name__ == "__main__":
    main()
