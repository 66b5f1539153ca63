#!/usr/bin/env python3
# ----------------------------------------------------------------------
# reuse_modules.py  keep unchanged modules of an earlier netlist
# ----------------------------------------------------------------------

"""Replace module definitions of a netlist by those of an earlier one.

Each named module must exist in both netlists with the same header, so
that the instances around it connect as before.
"""

import argparse
import re
import sys


def modules(text):
    found = {}
    for match in re.finditer(r"^module (\S+?)\s*\((.*?)\);.*?^endmodule\n?", text, re.S | re.M):
        found[match.group(1)] = (match.start(), match.end(), match.group(2))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--earlier", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("modules", nargs="+")
    args = parser.parse_args()

    text = open(args.netlist).read()
    earlier = open(args.earlier).read()
    now = modules(text)
    then = modules(earlier)
    for name in args.modules:
        if name not in now or name not in then:
            sys.exit(f"reuse_modules: module {name} is not in both netlists")
        if re.sub(r"\s+", " ", now[name][2]) != re.sub(r"\s+", " ", then[name][2]):
            sys.exit(f"reuse_modules: module {name} has other ports in the two netlists")

    for name in sorted(args.modules, key=lambda name: -now[name][0]):
        start, end, header = now[name]
        old_start, old_end, old_header = then[name]
        text = text[:start] + earlier[old_start:old_end] + text[end:]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"reuse_modules: {len(args.modules)} modules taken from {args.earlier}")


if __name__ == "__main__":
    main()
