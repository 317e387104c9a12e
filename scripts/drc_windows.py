#!/usr/bin/env python3
"""Windows of the die that sampled DRC runs checked, from the window layouts that each run kept."""
import argparse
import glob
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the die area")
parser.add_argument("--grid", nargs=2, type=int, default=(22, 15), metavar=("COLUMNS", "ROWS"))
parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs")
args = parser.parse_args()

# Shapes are clipped to the window, but a few layers (the die boundary, long straps) are not,
# and a window over a macro has no cell layers. The smallest extent of any layer that covers
# at least half a window is taken as the window.
die = None
with open(args.def_file) as lines:
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("DIEAREA"):
            numbers = [float(word) for word in line.replace("(", " ").replace(")", " ").split()[1:-1]]
            die = (numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units
            break
if die is None:
    sys.exit(f"no DIEAREA in {args.def_file}")
columns, rows = args.grid
step_x = die[0] / columns
step_y = die[1] / rows
seen = set()
for run in args.runs:
    files = sorted(glob.glob(f"{run}/window*.gds"))
    if not files:
        sys.exit(f"no window layouts in {run}")
    windows = set()
    for name in files:
        layout = db.Layout()
        layout.read(name)
        top = layout.top_cell()
        extents = [top.dbbox(index) for index in layout.layer_indexes()]
        extents = [box for box in extents if not box.empty() and box.area() >= step_x * step_y / 2]
        if not extents:
            sys.exit(f"{name}: no layer covers a window")
        box = min(extents, key=lambda box: box.area())
        centre = box.center()
        windows.add((int(centre.x // step_x), int(centre.y // step_y)))
    print(f"{run}: {len(files)} windows kept, {len(windows)} distinct, {len(windows - seen)} new")
    seen |= windows
print(f"checked at least once: {len(seen)} of {columns * rows} windows")
