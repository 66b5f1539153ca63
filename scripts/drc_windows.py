# ----------------------------------------------------------------------
# drc_windows.py  die windows taken by the sampled drc runs
# ----------------------------------------------------------------------

# Each sampled drc run leaves one clip of the GDS per window it checked.
# The clip's extent names the window, so the union over several runs
# gives the windows that any draw covered, and the rest are listed by
# place.
#   $PYTHON_EXE scripts/drc_windows.py DRC_FOLDER ...

import glob
import os
import sys

import klayout.db as kdb

# The deck's grid of 416 windows over the 252.72 x 159.84 um die
WINDOW_X = 252.72 / 26
WINDOW_Y = 159.84 / 16
WINDOW   = max(WINDOW_X, WINDOW_Y)


def windows(folder):
    found = set()
    clips = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not clips:
        sys.exit(f"drc_windows: no window clips in {folder}")
    for clip in clips:
        layout = kdb.Layout()
        layout.read(clip)
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit(f"drc_windows: {clip} has {len(tops)} top cells")
        # The clip keeps the die's outline and the long rails, so the
        # window is the middle of the small extents of its other layers.
        centers = []
        for index in layout.layer_indexes():
            box = tops[0].dbbox_per_layer(index)
            if not box.empty() and box.width() < 2 * WINDOW and box.height() < 2 * WINDOW:
                centers.append(box.center())
        if not centers:
            sys.exit(f"drc_windows: no window found in {clip}")
        x = sorted(point.x for point in centers)[len(centers) // 2]
        y = sorted(point.y for point in centers)[len(centers) // 2]
        found.add((int(x // WINDOW_X), int(y // WINDOW_Y)))
    return found, len(clips)


if len(sys.argv) < 2:
    sys.exit("usage: drc_windows.py DRC_FOLDER ...")

union = set()
for folder in sys.argv[1:]:
    taken, clips = windows(folder)
    union |= taken
    print(f"{folder}: {clips} clips, {len(taken)} windows")
print(f"all draws: {len(union)} windows")

# Windows left unchecked, by row of the grid from the south edge
columns = round(252.72 / WINDOW_X)
rows = round(159.84 / WINDOW_Y)
missing = [(column, row) for row in range(rows) for column in range(columns) if (column, row) not in union]
print(f"unchecked: {len(missing)} of {columns * rows} windows")
for row in range(rows):
    left = [column for column, missing_row in missing if missing_row == row]
    if left:
        spans = ", ".join(f"{column * WINDOW_X:.1f}-{(column + 1) * WINDOW_X:.1f}" for column in left)
        print(f"  y {row * WINDOW_Y:.1f}-{(row + 1) * WINDOW_Y:.1f} um, x {spans}")
