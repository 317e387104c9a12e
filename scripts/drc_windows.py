#!/usr/bin/env python3
"""Windows of the die that sampled DRC runs checked, from the window layouts that each run kept."""
import argparse
import glob
import re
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
MACRO_SIZE = {"fakeram_256x64": (16.72, 42.0), "fakeram7_64x28": (14.63, 6.0)}
die = None
macros = []
with open(args.def_file) as lines:
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("DIEAREA"):
            numbers = [float(word) for word in line.replace("(", " ").replace(")", " ").split()[1:-1]]
            die = (numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units
        match = re.match(r"\s*- \S+ (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if match and match.group(1) in MACRO_SIZE:
            width, height = MACRO_SIZE[match.group(1)]
            if match.group(4) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(match.group(2)) / units, int(match.group(3)) / units
            macros.append((x, y, x + width, y + height))
        if line.startswith("END COMPONENTS"):
            break
if die is None or not macros:
    sys.exit(f"no DIEAREA or no macros in {args.def_file}")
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

# What lies under each window that no run checked
def macro_share(column, row):
    x0, y0 = column * step_x, row * step_y
    x1, y1 = x0 + step_x, y0 + step_y
    covered = sum(max(0.0, min(x1, box[2]) - max(x0, box[0])) * max(0.0, min(y1, box[3]) - max(y0, box[1]))
                  for box in macros)
    return covered / (step_x * step_y)


unchecked = sorted((column, row) for column in range(columns) for row in range(rows) if (column, row) not in seen)
kinds = {"over 90% on macros": [], "partly on macros": [], "on logic only": []}
for column, row in unchecked:
    share = macro_share(column, row)
    kind = "over 90% on macros" if share > 0.9 else ("partly on macros" if share > 0 else "on logic only")
    kinds[kind].append((column, row))
print(f"of the {len(unchecked)} windows never drawn: " + ", ".join(f"{len(cells)} {kind}" for kind, cells in kinds.items()))
for kind, cells in kinds.items():
    if cells:
        print(f"  {kind} (column, row from the south-west corner): " + " ".join(f"({c},{r})" for c, r in cells))
