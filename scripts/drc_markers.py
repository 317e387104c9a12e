#!/usr/bin/env python3
"""Count the markers of a DRC run by rule, and say what lies under each: a macro, a supply strap or cell rows."""
import argparse
import re
import sys
from collections import Counter, defaultdict

MACRO_SIZE = {"fakeram_256x64": (16.72, 42.0), "fakeram7_64x28": (14.63, 6.0)}

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
parser.add_argument("violations", help="drc/violations.txt of a sign-off run")
args = parser.parse_args()

# Macros and supply stripes from the DEF
units = None
macros = []
stripes = defaultdict(list)
section = None
with open(args.def_file) as lines:
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("SPECIALNETS"):
            section = "specialnets"
        elif line.startswith("END "):
            section = None
        elif section == "components":
            match = re.match(r"\s*- \S+ (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match and match.group(1) in MACRO_SIZE:
                width, height = MACRO_SIZE[match.group(1)]
                if match.group(4) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(match.group(2)) / units, int(match.group(3)) / units
                macros.append((x, y, x + width, y + height))
        elif section == "specialnets":
            match = re.search(r"(M\d) (\d+) \+ SHAPE (?:STRIPE|FOLLOWPIN) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
            if match and int(match.group(2)) > 0:
                layer, width = match.group(1), int(match.group(2)) / units
                x0, y0 = int(match.group(3)) / units, int(match.group(4)) / units
                x1 = x0 if match.group(5) == "*" else int(match.group(5)) / units
                y1 = y0 if match.group(6) == "*" else int(match.group(6)) / units
                half = width / 2
                stripes[layer].append((min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
if units is None or not macros or not stripes:
    sys.exit(f"{args.def_file}: no units, macros or supply stripes found")


def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def place(rule, x, y):
    if any(inside(x, y, box) for box in macros):
        return "over a macro"
    via = re.match(r"V(\d)\.M(\d)\.", rule)
    if via:
        lower, upper = f"M{via.group(1)}", f"M{via.group(2)}"
        if any(inside(x, y, box) for box in stripes[upper]) and any(inside(x, y, box) for box in stripes[lower]):
            return f"at a crossing of {lower} and {upper} supply straps"
        for layer in (upper, lower):
            if any(inside(x, y, box) for box in stripes[layer]):
                return f"on an {layer} supply strap or rail"
    if any(inside(x, y, box) for box in stripes["M1"]):
        return "on an M1 cell rail"
    return "over cell rows"


counts = Counter()
places = defaultdict(Counter)
with open(args.violations) as lines:
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) != 5:
            sys.exit(f"{args.violations}:{number}: unparsed line: {line.rstrip()}")
        rule = words[0]
        x0, y0, x1, y1 = map(float, words[1:])
        counts[rule] += 1
        places[rule][place(rule, (x0 + x1) / 2, (y0 + y1) / 2)] += 1
if not counts:
    sys.exit(f"{args.violations}: no markers")

print(f"{sum(counts.values())} markers in {len(counts)} rules ({args.violations})")
for rule, count in counts.most_common():
    where = "; ".join(f"{n} {text}" for text, n in places[rule].most_common())
    print(f"{rule:14s} {count:6d}  {where}")
