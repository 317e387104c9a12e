#!/usr/bin/env python3
"""Share of SLVT cells and core utilization of a placed or routed DEF."""

import argparse
import os
import re
import sys
from pathlib import Path

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
# Taps, fillers and decaps are not counted as cells. Utilization counts cells, taps and macros
# over the bounding box of the rows.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")


class CheckError(Exception):
    pass


def read_lef_masters(paths):
    masters = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": None, "size": None}
            elif name and words[:1] == ["CLASS"]:
                masters[name]["class"] = words[1].rstrip(";")
            elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return masters


def read_def(path):
    units = None
    rows = []
    components = []
    in_components = False
    pending = ""
    with open(path) as text:
        for line in text:
            if in_components:
                if line.startswith("END COMPONENTS"):
                    in_components = False
                    continue
                pending += line
                if ";" not in line:
                    continue
                words = pending.split()
                pending = ""
                if len(words) < 3 or words[0] != "-":
                    raise CheckError(f"{path}: unreadable component '{' '.join(words)}'")
                components.append(words[2])
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                units = float(words[3])
            elif words[0] == "ROW":
                # ROW name site x y orient DO nx BY ny STEP sx sy
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                rows.append((x, y, x + count * step))
            elif words[0] == "COMPONENTS":
                in_components = True
    if units is None or not rows or not components:
        raise CheckError(f"{path}: no units, rows or components")
    return units, rows, components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", help="LEF files with every master; default: the kit's and the SRAMs'")
    parser.add_argument("--slvt-limit", type=float, default=35.0, help="percent of cells")
    parser.add_argument("--result")
    args = parser.parse_args()

    try:
        if not Path(args.def_file).is_file():
            raise CheckError(f"no DEF: {args.def_file} is missing")
        lefs = args.lef
        if not lefs:
            lef_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
            lefs = [lef_dir / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in FLAVOURS]
            lefs += [lef_dir / "fakeram_256x64.lef", lef_dir / "fakeram7_64x28.lef"]
        masters = read_lef_masters(lefs)
        units, rows, components = read_def(args.def_file)

        counts = {flavour: 0 for flavour in FLAVOURS}
        area = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
        row_height = 0.27
        for master in components:
            if master not in masters or masters[master]["size"] is None:
                raise CheckError(f"no LEF size for master {master}")
            width, height = masters[master]["size"]
            if masters[master]["class"] == "BLOCK":
                area["macros"] += width * height
                continue
            row_height = height
            if TAP.match(master):
                area["taps"] += width * height
                continue
            if PHYSICAL_ONLY.match(master):
                continue
            suffix = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
            if not suffix:
                raise CheckError(f"no threshold-voltage suffix on master {master}")
            counts[suffix.group(1)] += 1
            area["cells"] += width * height

        left = min(row[0] for row in rows) / units
        right = max(row[2] for row in rows) / units
        bottom = min(row[1] for row in rows) / units
        top = max(row[1] for row in rows) / units + row_height
        core = (right - left) * (top - bottom)
        cells = sum(counts.values())
        if cells == 0:
            raise CheckError("no logic cells")
        share = {flavour: 100.0 * count / cells for flavour, count in counts.items()}
        utilization = 100.0 * sum(area.values()) / core

        for flavour, name in FLAVOURS.items():
            print(f"{name:5s} {counts[flavour]:7d} cells {share[flavour]:5.1f}%")
        print(f"core {right - left:.2f} x {top - bottom:.2f} um = {core:.0f} um2; cells {area['cells']:.0f} um2, "
              f"taps {area['taps']:.0f} um2, macros {area['macros']:.0f} um2")
        verdict = "PASS" if share["SL"] <= args.slvt_limit else "FAIL"
        line = (f"{verdict} SLVT share {share['SL']:.1f}% ({counts['SL']} of {cells} cells, limit {args.slvt_limit:g}%), "
                f"core utilization {utilization:.1f}% ({args.def_file})")
    except (CheckError, OSError, ValueError, IndexError) as error:
        line = f"FAIL SLVT share: {error}"

    print(line)
    if args.result:
        Path(args.result).parent.mkdir(parents=True, exist_ok=True)
        Path(args.result).write_text(line + "\n")
    return 0 if line.startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
