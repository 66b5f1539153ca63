#!/usr/bin/env python3
# ----------------------------------------------------------------------
# frozen_except.py  frozen exception list from the netlist patch
# ----------------------------------------------------------------------

import json
import sys

# Usage: python3 eco/frozen_except.py build/eco/netlist_patch.json
# Prints the except list of the sign-off configuration's [frozen] table:
# the release cells that the patch removes.
report = json.load(open(sys.argv[1]))
removed = sorted(report["removed"], key=lambda name: (len(name), name))
if not removed:
    sys.exit("frozen_except: the patch removes no cell")

rows = []
for start in range(0, len(removed), 6):
    rows.append("    " + ", ".join(f'"{name}"' for name in removed[start:start + 6]))
print("except = [")
print(",\n".join(rows))
print("]")
