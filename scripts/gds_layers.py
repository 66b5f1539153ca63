#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gds_layers.py  layers whose shapes differ between two GDS files
# ----------------------------------------------------------------------

"""Compare two GDS files layer by layer, flat from their top cells.

For each layer and datatype the script prints the shape area of each
file and the area of their XOR. A layer differs when the XOR is not
empty. The exit code is 0 when the comparison ran, whatever it found.
"""

import argparse
import re
import sys

import klayout.db as db


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_layers: {path} has {len(tops)} top cells")
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--lyp", help="layer properties that name the layers")
    args = parser.parse_args()

    names = {}
    if args.lyp:
        for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+drawing</name>", open(args.lyp).read()):
            names[f"{match.group(1)}/{match.group(2)}"] = match.group(3)

    before, before_top = load(args.before)
    after, after_top = load(args.after)
    keys = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    print(f"{'layer':10s} {'name':8s} {'before um2':>14s} {'after um2':>14s} {'xor um2':>12s}  result")
    changed = 0
    for layer, datatype in sorted(keys):
        regions = []
        for layout, top in ((before, before_top), (after, after_top)):
            index = layout.find_layer(layer, datatype)
            region = db.Region()
            if index is not None:
                region = db.Region(top.begin_shapes_rec(index))
                region.merge()
            regions.append((region, layout.dbu))
        area_before = regions[0][0].area() * regions[0][1] ** 2
        area_after = regions[1][0].area() * regions[1][1] ** 2
        xor = regions[0][0] ^ regions[1][0]
        area_xor = xor.area() * regions[0][1] ** 2
        result = "differs" if not xor.is_empty() else "same"
        if not xor.is_empty():
            changed += 1
        key = f"{layer}/{datatype}"
        print(f"{key:10s} {names.get(key, ''):8s} {area_before:14.3f} {area_after:14.3f} {area_xor:12.4f}  {result}")
    print(f"gds_layers: {changed} of {len(keys)} layers differ")


if __name__ == "__main__":
    main()
