#!/usr/bin/env python3
"""Cell counts of a flat ASAP7 netlist by unit (the first level of the hierarchy) and by Vt."""

import argparse
import collections
import re

INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
VT = re.compile(r"_ASAP7_75t_(L|R|SL)$")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")


def unit_of(name):
    name = name.lstrip("\\")
    for separator in (".", "/"):
        if separator in name:
            return name.split(separator, 1)[0]
    return "(top)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()

    text = open(args.netlist).read()
    units = collections.defaultdict(collections.Counter)
    vts = collections.Counter()
    for master, name in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        unit = units[unit_of(name)]
        vt = VT.search(master)
        if not vt:
            unit["macros"] += 1
            continue
        vts[vt.group(1)] += 1
        unit["cells"] += 1
        if REGISTER.match(master):
            unit["registers"] += 1
        elif master.startswith("ICG"):
            unit["clock_gates"] += 1

    total = collections.Counter()
    print(f"{'unit':24} {'cells':>8} {'registers':>10} {'clock gates':>12} {'macros':>7}")
    for name in sorted(units, key=lambda n: -units[n]["cells"]):
        counts = units[name]
        total.update(counts)
        print(f"{name:24} {counts['cells']:8} {counts['registers']:10} {counts['clock_gates']:12} {counts['macros']:7}")
    print(f"{'total':24} {total['cells']:8} {total['registers']:10} {total['clock_gates']:12} {total['macros']:7}")
    cells = sum(vts.values()) or 1
    shares = ", ".join(f"{label} {100.0 * vts[key] / cells:.1f}%" for key, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")))
    print(f"Vt share of cells: {shares}")


if __name__ == "__main__":
    main()
