#!/usr/bin/env python3
"""Checks of the hand-off views, and the hand-off folder with its manifest."""

import argparse
import hashlib
import json
import re
import shutil
import subprocess
import sys
from datetime import datetime, timezone
from pathlib import Path

SUPPLY_LAYERS = ("M8", "M9")
SIGNAL_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
SUPPLY_USE = {"VDD": "POWER", "VSS": "GROUND"}

STAGES = {
    "finish": "routed layout after fill (make finish)",
    "gds": "GDS merged with the kit's cell layouts (make gds)",
    "place": "scan chains as stitched after the first global placement (make place)",
    "abstract": "LEF abstract written from the routed database (flow/views.tcl)",
    "liberty": "timing model of one corner, written in a session of its own (flow/views.tcl)",
    "spef": "extraction of the routed database in that corner's session (flow/views.tcl)",
    "sdc": "mode constraints resolved on the routed clock tree at SS (flow/views.tcl)",
    "power": "activity of the virus on the final netlist, from the sign-off power check",
    "ir": "IR map drawn from the sign-off IR check (scripts/ir_maps.py)",
    "ports": "port paths of each view against flat timing (scripts/port_timing.tcl)",
}


class CheckError(Exception):
    pass


def finish(line, result):
    print(line)
    if result:
        Path(result).parent.mkdir(parents=True, exist_ok=True)
        Path(result).write_text(line + "\n")
    return 0 if line.startswith("PASS") else 1


def rounded(rect):
    return tuple(round(value, 3) for value in rect)


# LEF abstract against the routed DEF

def read_lef(path):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S)
    if not macro:
        raise CheckError(f"{path} holds no MACRO")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise CheckError(f"{path}: MACRO {macro.group(1)} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\w+)", pin.group(2), re.M)
        pins[pin.group(1)] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes(pin.group(2))}
    obstruction = re.search(r"^  OBS\s*$(.*?)^  END\s*$", body, re.M | re.S)
    return {"name": macro.group(1), "size": (float(size.group(1)), float(size.group(2))), "pins": pins,
            "obs": shapes(obstruction.group(1)) if obstruction else {}}


def shapes(text):
    """{layer: [rect]} of the LAYER and RECT statements in a PIN or OBS body."""
    found, layer = {}, None
    words = text.replace(";", " ; ").split()
    for index, word in enumerate(words):
        if word == "LAYER":
            layer = words[index + 1]
            found.setdefault(layer, [])
        elif word == "RECT" and layer:
            end = words.index(";", index)
            numbers = words[index + 1:end]
            if numbers[:1] == ["MASK"]:
                numbers = numbers[2:]
            if len(numbers) != 4:
                raise CheckError(f"unreadable RECT {' '.join(words[index:end])} on {layer}")
            found[layer].append(rounded(float(value) for value in numbers))
    return found


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for pin in re.split(r"\n\s*- ", section.group(1) if section else "")[1:]:
        name = pin.split()[0]
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", pin)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", pin)
        if not layer or not placed:
            raise CheckError(f"{path}: pin {name} has no placed shape")
        if placed.group(3) != "N":
            raise CheckError(f"{path}: pin {name} is placed {placed.group(3)}, which this check does not turn")
        x, y = int(placed.group(1)), int(placed.group(2))
        box = [int(value) for value in layer.groups()[1:]]
        pins[name] = (layer.group(1), rounded([(x + box[0]) / scale, (y + box[1]) / scale,
                                               (x + box[2]) / scale, (y + box[3]) / scale]))

    straps = {}
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    for net in re.split(r"\n\s*- ", section.group(1) if section else "")[1:]:
        name = net.split()[0]
        for layer, width, points in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \w+ ((?:\( [-\d* ]+ \) ?)+)", net):
            if layer not in SUPPLY_LAYERS:
                continue
            ends = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", points)
            if len(ends) == 1:
                continue
            if len(ends) != 2:
                raise CheckError(f"{path}: {name} has a {layer} path of {len(ends)} points")
            (x0, y0), (x1, y1) = ends
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            x0, y0, x1, y1 = (int(value) for value in (x0, y0, x1, y1))
            half = int(width) // 2
            if y0 == y1:
                rect = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            elif x0 == x1:
                rect = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            else:
                raise CheckError(f"{path}: {name} has a diagonal {layer} path")
            straps.setdefault(name, {}).setdefault(layer, []).append(rounded(value / scale for value in rect))
    return {"die": die, "pins": pins, "straps": straps}


def check_lef(args):
    try:
        for path in (args.lef, args.def_file):
            if not Path(path).is_file():
                raise CheckError(f"{path} is missing")
        lef = read_lef(args.lef)
        layout = read_def(args.def_file)
        faults = []

        die = layout["die"]
        width, height = round(die[2] - die[0], 3), round(die[3] - die[1], 3)
        if lef["size"] != (width, height):
            faults.append(f"SIZE {lef['size'][0]} by {lef['size'][1]} um, but the die is {width} by {height} um")

        # Signal pins: every pin of the layout, with its shape
        missing = [name for name in layout["pins"] if name not in lef["pins"]]
        moved = [name for name, (layer, rect) in layout["pins"].items()
                 if name in lef["pins"] and rect not in lef["pins"][name]["shapes"].get(layer, [])]
        if missing:
            faults.append(f"{len(missing)} pins of the layout are not in the abstract, the first {missing[0]}")
        if moved:
            faults.append(f"{len(moved)} pins have no shape where the layout has them, the first {moved[0]}")

        # Supply pins: every M8 and M9 strap of the layout as a shape of its net's pin
        straps = 0
        for net, use in SUPPLY_USE.items():
            layout_straps = layout["straps"].get(net, {})
            if not any(layout_straps.get(layer) for layer in SUPPLY_LAYERS):
                faults.append(f"the layout has no {net} strap on M8 or M9")
                continue
            pin = lef["pins"].get(net)
            if not pin or not any(pin["shapes"].get(layer) for layer in SUPPLY_LAYERS):
                faults.append(f"{net} has no M8 or M9 shape as a pin")
                continue
            if pin["use"] != use:
                faults.append(f"{net} is a pin of USE {pin['use']}, not {use}")
            for layer in SUPPLY_LAYERS:
                absent = [rect for rect in layout_straps.get(layer, []) if rect not in pin["shapes"].get(layer, [])]
                if absent:
                    faults.append(f"{len(absent)} {net} straps on {layer} are not pin shapes, the first at {absent[0]}")
                straps += len(layout_straps.get(layer, [])) - len(absent)
                covered = [rect for rect in lef["obs"].get(layer, []) if rect in pin["shapes"].get(layer, [])
                           or any(overlap(rect, shape) for shape in pin["shapes"].get(layer, []))]
                if covered:
                    faults.append(f"an obstruction on {layer} covers the {net} pin")

        # Signal layers blocked over the die
        whole = rounded(die)
        open_layers = [layer for layer in SIGNAL_LAYERS if whole not in lef["obs"].get(layer, [])]
        if open_layers:
            faults.append(f"{', '.join(open_layers)} not blocked over the die")

        if faults:
            line = f"FAIL LEF abstract: {'; '.join(faults)} ({args.lef})"
        else:
            signals = len(layout["pins"])
            line = (f"PASS LEF abstract: {signals} signal pins as placed, {straps} M8 and M9 straps of VDD and VSS "
                    f"as supply pins, M1 to M7 blocked over {width} by {height} um ({args.lef})")
    except (CheckError, OSError, ValueError) as error:
        line = f"FAIL LEF abstract: {error}"
    return finish(line, args.result)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# Port paths of each Liberty view against flat timing

def read_ports(path):
    if not Path(path).is_file():
        raise CheckError(f"{path} is missing")
    slacks, clocks = {}, []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["ports:"] and len(words) == 5:
            slacks[(words[2], words[3])] = (words[1], float(words[4]))
        elif words[:1] == ["clock:"]:
            clocks.append(words[1:])
    if not slacks:
        raise CheckError(f"{path} holds no port paths")
    return slacks, clocks


def check_ports(args):
    try:
        rows, clock_rows, faults = [], [], []
        for flat_path, view_path in args.pair:
            flat, flat_clocks = read_ports(flat_path)
            view, view_clocks = read_ports(view_path)
            for key, (corner, slack) in flat.items():
                if key not in view:
                    faults.append(f"{key[0]} {key[1]} is not timed through {view_path}")
                    continue
                view_corner, view_slack = view[key]
                difference = view_slack - slack
                rows.append((corner, view_corner, key[0], key[1], slack, view_slack, difference))
                if abs(difference) > args.tolerance:
                    faults.append(f"{key[0]} {key[1]} in the {view_corner} view differs from flat timing at "
                                  f"{corner} by {difference:+.1f} ps")
                if view_corner != corner:
                    faults.append(f"{view_path} is of corner {view_corner}, {flat_path} of {corner}")
            clock_rows.extend(flat_clocks + view_clocks)

        table = [f"{'corner':6s} {'port':14s} {'check':6s} {'flat ps':>9s} {'view ps':>9s} {'view - flat':>11s}"]
        for corner, view_corner, port, check, slack, view_slack, difference in rows:
            label = corner if view_corner == corner else f"{view_corner}/{corner}"
            table.append(f"{label:6s} {port:14s} {check:6s} {slack:9.2f} {view_slack:9.2f} {difference:11.2f}")
        table.append("")
        table.append("Clock arrival in ps. Flat: flops, earliest early, mean midway, latest late, spread of late")
        table.append("arrivals; SRAMs, earliest and latest late. View: the insertion delay that it gives, early and late.")
        table.extend(" ".join(words) for words in clock_rows)
        if args.table:
            Path(args.table).write_text("\n".join(table) + "\n")

        if not rows:
            raise CheckError("no port path was timed both ways")
        worst = max(rows, key=lambda row: abs(row[6]))
        if faults:
            line = f"FAIL port timing: {'; '.join(dict.fromkeys(faults))}"
        else:
            line = (f"PASS port timing: {len(rows)} port checks in {len(args.pair)} corners within "
                    f"{args.tolerance:g} ps of flat timing, the largest difference {worst[6]:+.2f} ps "
                    f"({worst[2]} {worst[3]} at {worst[0]})")
    except (CheckError, OSError, ValueError) as error:
        line = f"FAIL port timing: {error}"
    return finish(line, args.result)


# Hand-off folder and manifest

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    status = subprocess.run(["git", *words], capture_output=True, text=True)
    if status.returncode != 0:
        raise CheckError(f"git {' '.join(words)}: {status.stderr.strip()}")
    return status.stdout.strip()


def signoff_power(run, def_file):
    """Workload, window and figures of the sign-off run that priced this layout."""
    report_path = Path(run) / "report.json"
    if not report_path.is_file():
        raise CheckError(f"no sign-off report {report_path}")
    report = json.loads(report_path.read_text())
    read = [sha for name, sha in report.get("inputs", {}).items() if name.endswith(".def")]
    if sha256(def_file) not in read:
        raise CheckError(f"the sign-off run {run} read another DEF than {def_file}; run its power and IR checks again")
    checks = report.get("checks", {})
    power, ir = checks.get("power", {}), checks.get("ir", {})
    if power.get("status") != "pass":
        raise CheckError(f"the power check of {run} did not pass ({power.get('status', 'not run')})")
    if ir.get("status") not in ("pass", "fail", "open"):
        raise CheckError(f"the IR check of {run} did not run ({ir.get('status', 'not run')})")
    total = next((item["text"] for item in power.get("items", []) if item.get("name") == "total"), "")
    window = next((note for note in power.get("notes", []) if note.startswith("activity is counted")), "")
    if not total or not window:
        raise CheckError(f"the power check of {run} gives no total or no activity window")
    drops = [f"{item['name'].split('/')[-1]} {item['text'].split(' (')[0]} ({item['status']})"
             for item in ir.get("items", []) if item.get("name", "").startswith("drop/")]
    return total, window, drops


def write_handoff(args):
    out = Path(args.out)
    try:
        if len(args.files) % 3:
            raise CheckError("--files takes triples of stage, source and name")
        files = [args.files[index:index + 3] for index in range(0, len(args.files), 3)]
        for stage, source, name in files:
            if stage not in STAGES:
                raise CheckError(f"unknown stage '{stage}' for {name}")
            if not Path(source).is_file():
                raise CheckError(f"{source} is missing")
        results = [Path(path).read_text().strip() if Path(path).is_file() else f"FAIL {path} is missing"
                   for path in args.checks]
        failed = [line for line in results if not line.startswith("PASS")]
        if failed:
            raise CheckError(failed[0])
        total, window, drops = signoff_power(args.signoff_run, args.def_file)
        commit = git("rev-parse", "HEAD")
        changed = git("status", "--porcelain", "--untracked-files=no")

        if out.exists():
            shutil.rmtree(out)
        out.mkdir(parents=True)
        rows = []
        for stage, source, name in files:
            shutil.copyfile(source, out / name)
            rows.append((name, (out / name).stat().st_size, sha256(out / name), stage, source))

        written = datetime.now(timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
        lines = [f"Hand-off of {args.top}",
                 "",
                 f"commit      {commit}" + (" with uncommitted changes" if changed else ""),
                 f"written     {written}",
                 f"sign-off    {args.signoff_run}",
                 f"virus       {total}; {window}",
                 f"IR drop     {', '.join(drops)}",
                 ""]
        lines += [f"check       {line}" for line in results]
        lines += ["", f"{'file':32s} {'bytes':>11s}  {'sha256':64s}  {'stage':9s} source"]
        lines += [f"{name:32s} {size:11d}  {digest}  {stage:9s} {source}" for name, size, digest, stage, source in rows]
        lines += ["", "Stages"]
        lines += [f"{stage:9s} {STAGES[stage]}" for stage in dict.fromkeys(row[3] for row in rows)]
        (out / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
        line = f"PASS hand-off: {len(rows)} files in {out} from commit {commit[:12]}" + (" (uncommitted changes)" if changed else "")
    except (CheckError, OSError, ValueError, KeyError) as error:
        line = f"FAIL hand-off: {error}"
    return finish(line, None)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    tasks = parser.add_subparsers(dest="task", required=True)

    lef = tasks.add_parser("lef", help="the LEF abstract against the routed DEF")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--def", dest="def_file", required=True)
    lef.add_argument("--result")

    ports = tasks.add_parser("ports", help="port slacks of each Liberty view against flat timing")
    ports.add_argument("--pair", nargs=2, action="append", required=True, metavar=("FLAT", "VIEW"),
                       help="port reports of scripts/port_timing.tcl, flat and through the view, of one corner")
    ports.add_argument("--tolerance", type=float, required=True, help="ps")
    ports.add_argument("--table")
    ports.add_argument("--result")

    write = tasks.add_parser("write", help="copy the hand-off files and write the manifest")
    write.add_argument("--out", required=True)
    write.add_argument("--top", required=True)
    write.add_argument("--def", dest="def_file", required=True, help="the routed DEF that sign-off must have read")
    write.add_argument("--signoff-run", required=True, help="sign-off run of the power and IR checks")
    write.add_argument("--checks", nargs="*", default=[], help="result files that must read PASS")
    write.add_argument("--files", nargs="+", required=True, help="stage, source and name of each file")

    args = parser.parse_args()
    return {"lef": check_lef, "ports": check_ports, "write": write_handoff}[args.task](args)


if __name__ == "__main__":
    sys.exit(main())
