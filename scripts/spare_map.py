#!/usr/bin/env python3
"""Spare map for the integration notes: each group's place, cells, flops and scan chains."""

import argparse
import re
import sys
from collections import defaultdict

GROUP = re.compile(r"^(spare_x(\d+)_y(\d+))_([a-z0-9]+?)(?:_\d+)?$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--changes", nargs="*", default=[],
                        help="change folders (eco/NAME) whose spares are marked as taken")
    args = parser.parse_args()

    taken = defaultdict(list)
    for change in args.changes:
        name = change.rstrip("/").split("/")[-1]
        with open(f"{change}/change.txt") as handle:
            used = sorted(set(re.findall(r"\b(spare_x\d+_y\d+)_([a-z0-9]+_\d+)\b", handle.read())))
        if not used:
            sys.exit(f"spare_map: {change}/change.txt names no spare")
        for group, cell in used:
            taken[group].append(f"{cell} ({name})")

    units = None
    groups = defaultdict(lambda: {"cells": 0, "dff": 0, "rdff": 0, "x": [], "y": []})
    in_components = False
    for line in open(args.def_file):
        words = line.split()
        if words[:1] == ["UNITS"]:
            units = float(words[3])
        elif words[:1] == ["COMPONENTS"]:
            in_components = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif in_components and words[:1] == ["-"]:
            match = GROUP.match(words[1])
            if not match:
                continue
            place = re.search(r"\( (-?\d+) (-?\d+) \)", line)
            group = groups[match.group(1)]
            group["cells"] += 1
            group["x"].append(int(place.group(1)) / units)
            group["y"].append(int(place.group(2)) / units)
            if match.group(4) in ("dff", "rdff"):
                group[match.group(4)] += 1
    if not groups:
        sys.exit("spare_map: no spare groups in %s" % args.def_file)

    chain_of = {}
    chain = None
    for line in open(args.chains):
        if line.startswith("chain "):
            chain = line.split()[1]
        elif line.startswith("  "):
            chain_of[line.strip().replace("\\", "")] = chain

    rows = []
    for name in sorted(groups, key=lambda n: (int(GROUP.match(n + "_x").group(3)), int(GROUP.match(n + "_x").group(2)))):
        group = groups[name]
        chains = sorted({chain_of.get(f"{name}_{kind}_{index}", "none") for kind in ("dff", "rdff")
                         for index in range(group[kind])}, key=lambda c: (c == "none", int(c) if c.isdigit() else 0))
        clocks = "clk, rclk" if group["rdff"] else "clk"
        rows.append((name, "%.1f" % min(group["x"]), "%.1f" % min(group["y"]), str(group["cells"]),
                     "%d + %d" % (group["dff"], group["rdff"]) if group["rdff"] else str(group["dff"]),
                     clocks, ", ".join(chains)) + ((", ".join(taken.get(name, [])) or "none",) if args.changes else ()))
    unknown = sorted(set(taken) - set(groups))
    if unknown:
        sys.exit(f"spare_map: the changes name groups that the DEF lacks: {', '.join(unknown)}")

    header = ("group", "x (um)", "y (um)", "cells", "flops", "clocks", "scan chains") + (("taken",) if args.changes else ())
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
