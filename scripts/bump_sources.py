#!/usr/bin/env python3
"""Writes the IR sources of the sign-off configuration from the bump map and the grid."""

import argparse
import re

# Bumps at (25 + 50i, 25 + 50j) um, VDD where i + j is even, each on a 20 um patch clipped at
# the die edge. Every M9 strap of the bump's net that crosses the patch is fed at the patch's
# centre row and 8 um above and below it.
PITCH = 50.0
OFFSET = 25.0
PATCH = 20.0
ROWS = (-8.0, 0.0, 8.0)
LAYER = "M9"
BEGIN = "# bump sources begin"
END = "# bump sources end"

WIRE = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+(?:\+\s+SHAPE\s+\w+\s+)?"
                  r"\(\s*(\S+)\s+(\S+)\s*\S*\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\S*\s*\)")


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    straps = {"VDD": [], "VSS": []}
    for block in re.split(r"\n\s*-\s+", special)[1:]:
        net = block.split()[0]
        if net not in straps:
            continue
        for layer, width, x1, y1, x2, y2 in WIRE.findall(block):
            if layer != LAYER:
                continue
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            x1, y1, x2, y2 = (float(v) / units for v in (x1, y1, x2, y2))
            if x1 == x2:
                straps[net].append((x1, min(y1, y2), max(y1, y2)))
    return die, straps


def sources(die, straps):
    left, bottom, right, top = die
    found = {"VDD": [], "VSS": []}
    i = 0
    while OFFSET + PITCH * i < right:
        j = 0
        while OFFSET + PITCH * j < top:
            x, y = OFFSET + PITCH * i, OFFSET + PITCH * j
            net = "VDD" if (i + j) % 2 == 0 else "VSS"
            patch = (max(left, x - PATCH / 2), max(bottom, y - PATCH / 2),
                     min(right, x + PATCH / 2), min(top, y + PATCH / 2))
            for strap_x, strap_bottom, strap_top in sorted(set(straps[net])):
                if not patch[0] <= strap_x <= patch[2]:
                    continue
                for row in ROWS:
                    point_y = y + row
                    if patch[1] <= point_y <= patch[3] and strap_bottom <= point_y <= strap_top:
                        found[net].append((strap_x, point_y))
            j += 1
        i += 1
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF with the power grid")
    parser.add_argument("--config", required=True, help="sign-off configuration to update")
    args = parser.parse_args()

    die, straps = read_def(args.def_file)
    found = sources(die, straps)
    lines = [BEGIN]
    for net in ("VDD", "VSS"):
        if not found[net]:
            raise SystemExit(f"bump_sources: no {LAYER} strap of {net} lies under a {net} bump")
        points = ", ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in found[net])
        lines.append(f"sources.{net} = [{points}]")
    lines.append(END)

    text = open(args.config).read()
    start, end = text.index(BEGIN), text.index(END) + len(END)
    open(args.config, "w").write(text[:start] + "\n".join(lines) + text[end:])
    print(f"bump_sources: {len(found['VDD'])} VDD and {len(found['VSS'])} VSS points from {args.def_file}")


if __name__ == "__main__":
    main()
