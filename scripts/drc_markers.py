#!/usr/bin/env python3
"""Count the DRC deck's markers of a sign-off run by rule, window and the structure they lie on."""

import argparse
import collections
import math
import re
import sys
from pathlib import Path
from xml.etree import ElementTree


class ParseError(Exception):
    pass


NUMBER = r"-?\d+(?:\.\d+)?"
GRID_UM = 2.0


def read_markers(path):
    if not path.is_file():
        raise ParseError(f"{path}: missing")
    markers = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 5 or not all(re.fullmatch(NUMBER, field) for field in fields[1:]):
            raise ParseError(f"{path}:{number}: unparsed line {line!r}")
        markers.append((fields[0], tuple(float(field) for field in fields[1:])))
    if not markers:
        raise ParseError(f"{path}: no marker")
    return markers


def box_key(box):
    return tuple(round(value * 2000) for value in box)


def read_window(path):
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise ParseError(f"{path}: {error}")
    if root.tag != "report-database" or root.find("items") is None:
        raise ParseError(f"{path}: not a marker database")
    boxes = collections.Counter()
    categories = collections.Counter()
    for item in root.find("items"):
        category = (item.findtext("category") or "").strip("'").strip() or "(blank)"
        texts = [value.text or "" for value in item.iter("value")]
        points = [(float(x), float(y)) for text in texts for x, y in re.findall(rf"({NUMBER}),({NUMBER})", text)]
        if not points:
            raise ParseError(f"{path}: marker of {category} without coordinates: {texts!r}")
        xs, ys = zip(*points)
        boxes[box_key((min(xs), min(ys), max(xs), max(ys)))] += 1
        categories[category] += 1
    return boxes, categories


def read_lef(paths):
    sizes, cuts = {}, {}
    for path in paths:
        if not path.is_file():
            raise ParseError(f"{path}: missing")
        text = path.read_text()
        for name, width, height in re.findall(rf"^MACRO (\S+).*?^\s*SIZE ({NUMBER}) BY ({NUMBER})", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
        for name, body in re.findall(r"^VIA (\S+)[^\n]*\n(.*?)^END \1", text, re.M | re.S):
            for layer, rects in re.findall(r"LAYER (V\d+)\s*;(.*?)(?=LAYER|\Z)", body, re.S):
                for rect in re.findall(rf"RECT ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})", rects):
                    cuts.setdefault(name, []).append((layer, tuple(float(value) for value in rect)))
    return sizes, cuts


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise ParseError(f"{path}: no {name} section")
    return match.group(1)


def def_vias(text, dbu):
    """Cut rectangles of the DEF's own vias, in um around the via's origin."""
    cuts = {}
    for name, body in re.findall(r"^\s+- (\S+)(.*?);\s*$", text, re.M | re.S):
        rects = re.findall(rf"RECT (V\d+) \( ({NUMBER}) ({NUMBER}) \) \( ({NUMBER}) ({NUMBER}) \)", body)
        if rects:
            cuts[name] = [(layer, tuple(float(value) / dbu for value in rect)) for layer, *rect in rects]
            continue
        rule = re.search(r"CUTSIZE (\d+) (\d+).*?LAYERS \S+ (V\d+) \S+.*?CUTSPACING (\d+) (\d+).*?ROWCOL (\d+) (\d+)", body, re.S)
        if not rule:
            raise ParseError(f"via {name}: unparsed definition")
        cut_x, cut_y, layer, space_x, space_y, rows, columns = rule.groups()
        width = (int(columns) * int(cut_x) + (int(columns) - 1) * int(space_x)) / dbu
        height = (int(rows) * int(cut_y) + (int(rows) - 1) * int(space_y)) / dbu
        cuts[name] = [(layer, (-width / 2, -height / 2, width / 2, height / 2))]
    return cuts


class Index:
    """Boxes in a coarse grid, for touch queries."""

    def __init__(self):
        self.cells = collections.defaultdict(list)

    def add(self, box, label):
        for i in range(math.floor(box[0] / GRID_UM), math.floor(box[2] / GRID_UM) + 1):
            for j in range(math.floor(box[1] / GRID_UM), math.floor(box[3] / GRID_UM) + 1):
                self.cells[i, j].append((box, label))

    def touching(self, box, margin=0.0):
        found = []
        for i in range(math.floor((box[0] - margin) / GRID_UM), math.floor((box[2] + margin) / GRID_UM) + 1):
            for j in range(math.floor((box[1] - margin) / GRID_UM), math.floor((box[3] + margin) / GRID_UM) + 1):
                for other, label in self.cells.get((i, j), ()):
                    if other[0] <= box[2] + margin and box[0] <= other[2] + margin and \
                       other[1] <= box[3] + margin and box[1] <= other[3] + margin:
                        found.append(label)
        return found


def read_def(path, lef_sizes, lef_cuts):
    if not path.is_file():
        raise ParseError(f"{path}: missing")
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M)
    if not units or not die:
        raise ParseError(f"{path}: no UNITS or DIEAREA")
    dbu = int(units.group(1))
    die = tuple(int(value) / dbu for value in die.groups())

    macros = []
    for name, master, x, y, orient in re.findall(r"^\s+- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \) (\S+)",
                                                 section(text, "COMPONENTS", path), re.M):
        if master.startswith("fakeram"):
            if master not in lef_sizes:
                raise ParseError(f"{path}: macro {master} has no SIZE in the LEFs given")
            width, height = lef_sizes[master]
            left, bottom = int(x) / dbu, int(y) / dbu
            macros.append((name.replace("\\", ""), master, (left, bottom, left + width, bottom + height)))
    if not macros:
        raise ParseError(f"{path}: no macro placed")

    via_cuts = dict(lef_cuts)
    via_cuts.update(def_vias(section(text, "VIAS", path), dbu))

    supply = Index()
    stripes = Index()
    for net in re.split(r"^\s+- ", section(text, "SPECIALNETS", path), flags=re.M)[1:]:
        for statement in re.split(r"\+ ROUTED|\bNEW\b", net)[1:]:
            head = re.match(r"\s*(M\d+) (\d+)", statement)
            if not head:
                continue
            layer, width = head.group(1), int(head.group(2)) / dbu
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", statement)
            via = re.search(r"\)\s+(\S+)\s*$", statement.strip().rstrip(";").strip())
            x, y = (int(points[0][0]) / dbu, int(points[0][1]) / dbu)
            if via and via.group(1) in via_cuts:
                for cut_layer, (x1, y1, x2, y2) in via_cuts[via.group(1)]:
                    supply.add((x + x1, y + y1, x + x2, y + y2), (cut_layer, via.group(1)))
            elif len(points) == 2:
                x2 = x if points[1][0] == "*" else int(points[1][0]) / dbu
                y2 = y if points[1][1] == "*" else int(points[1][1]) / dbu
                half = width / 2
                stripes.add((min(x, x2) - half, min(y, y2) - half, max(x, x2) + half, max(y, y2) + half), layer)

    signal = Index()
    for x, y, name in re.findall(r"\( (\d+) (\d+) \) (VIA\d\d)\b", section(text, "NETS", path)):
        for cut_layer, (x1, y1, x2, y2) in via_cuts.get(name, ()):
            px, py = int(x) / dbu, int(y) / dbu
            signal.add((px + x1, py + y1, px + x2, py + y2), (cut_layer, name))
    return die, macros, supply, stripes, signal


def via_name(via):
    """via7_8_544_1600_21_7_78_78 reads as via7_8 21x7."""
    parts = via.split("_")
    if via.startswith("via") and len(parts) >= 6:
        return f"{parts[0]}_{parts[1]} {parts[4]}x{parts[5]}"
    if via.startswith("VIA") and len(parts) >= 3:
        return f"{parts[0]} {parts[1]}x{parts[2]}"
    return via


def zone(box, die, macros):
    centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    for name, master, (x1, y1, x2, y2) in macros:
        if x1 <= centre_x <= x2 and y1 <= centre_y <= y2:
            return "over macro " + master
    for name, master, (x1, y1, x2, y2) in macros:
        if x1 - 1.0 <= centre_x <= x2 + 1.0 and y1 - 1.0 <= centre_y <= y2 + 1.0:
            return "within 1 um of a macro"
    if min(centre_x - die[0], die[2] - centre_x, centre_y - die[1], die[3] - centre_y) < 2.0:
        return "within 2 um of the die edge"
    quad_bottom = min(y1 for _, master, (_, y1, _, _) in macros if master.startswith("fakeram_"))
    if centre_y >= quad_bottom:
        return "channels and gaps between the macros"
    return "logic below the macros"


def structure(rule, box, supply, stripes, signal):
    cut = re.match(r"(V\d+)\.", rule)
    if cut and cut.group(1) != "V0":
        layer = cut.group(1)
        found = sorted({via for cut_layer, via in supply.touching(box) if cut_layer == layer})
        if found:
            return "supply via " + ", ".join(via_name(via) for via in found)
        if any(cut_layer == layer for cut_layer, _ in signal.touching(box)):
            return "signal via"
        return f"no {layer} of the database (cell or pin shapes)"
    metal = re.match(r"(M\d+)\.", rule)
    if metal:
        if metal.group(1) in stripes.touching(box, 0.05):
            return "beside a supply stripe of " + metal.group(1)
        return "signal or cell metal"
    return "cell layers"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--drc", type=Path, required=True, help="the run's drc folder (violations.txt, window*.lyrdb)")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="the routed DEF that was streamed")
    parser.add_argument("--lef", type=Path, nargs="+", required=True, help="technology LEF and the macros' LEFs")
    args = parser.parse_args()

    try:
        markers = read_markers(args.drc / "violations.txt")
        windows = sorted(args.drc.glob("window*.lyrdb"), key=lambda path: int(re.sub(r"\D", "", path.stem) or 0))
        if not windows:
            raise ParseError(f"{args.drc}: no window*.lyrdb")
        found_in = collections.defaultdict(set)
        drawn = collections.Counter()
        for path in windows:
            boxes, categories = read_window(path)
            drawn.update(categories)
            for key in boxes:
                found_in[key].add(path.stem)
        lost = [marker for marker in markers if box_key(marker[1]) not in found_in]
        if lost:
            raise ParseError(f"{len(lost)} markers of violations.txt are in no window's database, such as {lost[0]}")

        sizes, cuts = read_lef(args.lef)
        die, macros, supply, stripes, signal = read_def(args.def_file, sizes, cuts)
    except (ParseError, OSError, ValueError) as error:
        print(f"drc_markers: {error}", file=sys.stderr)
        return 1

    by_rule = collections.defaultdict(list)
    for rule, box in markers:
        by_rule[rule].append(box)
    print(f"{len(markers)} markers in {len(by_rule)} rules, {len(windows)} windows, "
          f"{sum(drawn.values())} markers in the windows' databases with their margins")
    for rule, boxes in sorted(by_rule.items(), key=lambda entry: -len(entry[1])):
        window_set = set().union(*(found_in[box_key(box)] for box in boxes))
        print(f"\n{rule}: {len(boxes)} markers in {len(window_set)} windows")
        for label, count in collections.Counter(structure(rule, box, supply, stripes, signal) for box in boxes).most_common():
            print(f"  structure  {count:6d}  {label}")
        for label, count in collections.Counter(zone(box, die, macros) for box in boxes).most_common():
            print(f"  zone       {count:6d}  {label}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
