#!/usr/bin/env python3
# ----------------------------------------------------------------------
# compare_models.py  port slacks of two releases' timing models
# ----------------------------------------------------------------------

# Usage: compare_models.py OLD.rpt NEW.rpt [OLD_NAME NEW_NAME]
# Each file is a model check report (arcs_CORNER.rpt of the views). The
# worst model slack of each port or bus and side is printed for both,
# with the change. A port in one report alone, or a line that cannot be
# read, ends the script with exit 2.

import re
import sys


def stop(message):
    print(f"compare_models: {message}", file=sys.stderr)
    sys.exit(2)


def read_report(path):
    slacks = {}
    started = False
    for number, line in enumerate(open(path), 1):
        if line.startswith("port ") and "model" in line:
            started = True
            continue
        if not started or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 5:
            stop(f"{path}:{number}: cannot read '{line.rstrip()}'")
        port, side, _block, model, _gap = fields
        bus = re.sub(r"\[\d+\]$", "", port)
        key = (bus, side)
        slacks.setdefault(key, []).append(float(model))
    if not slacks:
        stop(f"{path} holds no port slacks")
    return {key: min(values) for key, values in slacks.items()}


def main():
    if len(sys.argv) not in (3, 5):
        stop("usage: compare_models.py OLD.rpt NEW.rpt [OLD_NAME NEW_NAME]")
    old_name, new_name = (sys.argv[3], sys.argv[4]) if len(sys.argv) == 5 else ("old", "new")
    old = read_report(sys.argv[1])
    new = read_report(sys.argv[2])
    if set(old) != set(new):
        only = sorted(set(old) ^ set(new))
        stop(f"ports differ: {only[:5]}")
    print(f"{'port':<22} {'side':<5} {old_name:>12} {new_name:>12} {'change':>8}")
    worst = None
    for key in sorted(old):
        change = new[key] - old[key]
        if worst is None or change < worst[1]:
            worst = (key, change)
        print(f"{key[0]:<22} {key[1]:<5} {old[key]:>12.2f} {new[key]:>12.2f} {change:>+8.2f}")
    print(f"compare_models: {len(old)} port groups, largest loss {worst[1]:+.2f} ps at {worst[0][0]} {worst[0][1]}")


if __name__ == "__main__":
    main()
