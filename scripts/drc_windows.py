#!/usr/bin/env python3
"""Windows of the die that sampled DRC runs checked, from the window layouts that each run kept.

With --nets, also the windows that the wiring of the listed nets crosses, and which of them no
run checked; it then fails unless every such window was checked. With --start-def as well, only
the wire pieces that differ from that DEF count, so that a tapped net that kept its wire adds
only the windows of its new branch.
"""
import argparse
import glob
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the die area")
parser.add_argument("--grid", nargs=2, type=int, default=(22, 15), metavar=("COLUMNS", "ROWS"))
parser.add_argument("--nets", help="file of net names, one a line, such as a change's rerouted nets")
parser.add_argument("--start-def", help="the DEF before the change; pieces found in both are left out")
parser.add_argument("runs", nargs="*", help="drc folders of sign-off runs")
args = parser.parse_args()
if not args.runs and not args.nets:
    parser.error("give drc folders, or --nets")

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


pins = {}


def net_boxes(path, names):
    """Boxes (um) of the wire pieces, vias and patches of the named nets, by net."""
    boxes = {name: [] for name in names}
    pins.clear()
    inside = False
    statement = []
    with open(path) as lines:
        for line in lines:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            words = " ".join(statement).split()
            statement = []
            if len(words) < 2 or words[1] not in boxes:
                continue
            first_option = words.index("+") if "+" in words else len(words)
            pins[words[1]] = words[:first_option].count("(")
            last = None
            routing = False
            for index, word in enumerate(words):
                if word in ("NEW", "ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    last = None
                    routing = True
                elif word == "+":
                    routing = False
                if not routing or word != "(" or words[index - 1] in ("RECT", "VIRTUAL"):
                    continue
                x = last[0] if words[index + 1] == "*" else int(words[index + 1]) / units
                y = last[1] if words[index + 2] == "*" else int(words[index + 2]) / units
                start = last if last is not None else (x, y)
                boxes[words[1]].append((min(start[0], x), min(start[1], y), max(start[0], x), max(start[1], y)))
                last = (x, y)
    return boxes


# Wires are drawn from their centre lines, so each box is widened by a little more than half the
# widest signal wire and its end extension, to count a window that a wire's edge reaches.
WIRE_MARGIN = 0.1


def windows_of(box):
    x0, y0, x1, y1 = (max(0.0, box[0] - WIRE_MARGIN), max(0.0, box[1] - WIRE_MARGIN),
                      box[2] + WIRE_MARGIN, box[3] + WIRE_MARGIN)
    first_column, last_column = int(x0 // step_x), int(min(x1, die[0] - 1e-6) // step_x)
    first_row, last_row = int(y0 // step_y), int(min(y1, die[1] - 1e-6) // step_y)
    return {(column, row) for column in range(first_column, last_column + 1)
            for row in range(first_row, last_row + 1)}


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

if args.nets:
    with open(args.nets) as lines:
        names = [line.strip() for line in lines if line.strip() and not line.startswith("#")]
    if not names:
        sys.exit(f"no nets in {args.nets}")
    crossed = {}
    before = net_boxes(args.start_def, names) if args.start_def else {}
    for name, boxes in net_boxes(args.def_file, names).items():
        if not boxes and pins.get(name, 0) == 1:
            print(f"net {name} has a single pin and no wiring")
            continue
        if not boxes:
            sys.exit(f"net {name} has no wiring in {args.def_file}")
        if args.start_def:
            old_boxes = set(before.get(name, []))
            boxes = [box for box in boxes if box not in old_boxes] + sorted(old_boxes - set(boxes))
        for box in boxes:
            for window in windows_of(box):
                crossed.setdefault(window, set()).add(name)
    missed = sorted(window for window in crossed if window not in seen)
    print(f"windows that the {len(names)} nets cross (column, row from the south-west corner, "
          f"{step_x:.2f} x {step_y:.2f} um):")
    for window in sorted(crossed):
        column, row = window
        status = "checked" if window in seen else "NOT CHECKED"
        print(f"  ({column},{row}) x {column * step_x:.1f}-{(column + 1) * step_x:.1f}"
              f" y {row * step_y:.1f}-{(row + 1) * step_y:.1f} {status}: {' '.join(sorted(crossed[window]))}")
    if missed:
        sys.exit(f"{len(missed)} of the {len(crossed)} windows that the nets cross were never checked: "
                 + " ".join(f"({c},{r})" for c, r in missed))
    print(f"all {len(crossed)} windows that the nets cross were checked")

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
