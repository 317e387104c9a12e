#!/usr/bin/env python3
"""Holds a placed layout and the layout settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys

TARGET_UTILIZATION = 56.0
UTILIZATION_TOLERANCE = 1.5
ALLOWED_ORIENTATIONS = {"N": "R0", "FN": "MY"}
POWER_ONLY_LAYERS = {"M8", "M9"}
TOP_SIGNAL_LAYER = 7
SCAN_TWINS = {"SDFHx1": "DFFHQNx1", "SDFHx2": "DFFHQNx2", "SDFHx3": "DFFHQNx3",
              "SDFLx1": "DFFLQNx1", "SDFLx2": "DFFLQNx2", "SDFLx3": "DFFLQNx3"}
PASS_THROUGH = re.compile(r"^(BUF|HB\d|INV|CKINV)")

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def read_settings(path):
    settings = {}
    for name, value in re.findall(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", open(path).read(), re.M):
        settings[name] = value.strip("{}").split() if value.startswith("{") else value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in
           re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    rows = []
    for x, y, count, step in re.findall(r"^ROW\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\S+)", text, re.M):
        rows.append((float(x) / units, float(y) / units, float(x) / units + int(count) * float(step) / units))
    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", rest)
        location = None
        if place:
            location = (float(place.group(2)) / units, float(place.group(3)) / units, place.group(4))
        components[name] = (master, location)
    pins = {}
    for entry in section(text, "PINS").split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry)
        pins[match.group(1)] = (layer.group(1) if layer else None,
                                (float(place.group(1)) / units, float(place.group(2)) / units) if place else None)
    nets = {}
    for entry in section(text, "NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        routed_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", rest))
        nets[name] = (re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0]), routed_layers)
    special_layers = {}
    for entry in section(text, "SPECIALNETS").split(";\n"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if match:
            special_layers.setdefault(match.group(1), set()).update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", match.group(2)))
    blockages = len(re.findall(r"-\s+PLACEMENT", section(text, "BLOCKAGES")))
    return die, rows, components, pins, nets, special_layers, blockages


def layer_level(name):
    return int(name[1:]) if name and re.fullmatch(r"M\d+", name) else 0


def side_of(point, die):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", required=True, help="DEF written by the floorplan stage")
    parser.add_argument("--settings", required=True, help="layout settings (Tcl)")
    parser.add_argument("--chains", help="chain list written by the scan stitching")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    lefs += [os.path.join(platform, f"{master}.lef") for master in ("fakeram_256x64", "fakeram7_64x28")]
    sizes = read_lef_sizes(lefs)

    # Utilization at the floorplan, with scan flops counted as the flops that synthesis gave
    die, rows, components, pins, nets, special, blockages = read_def(args.floorplan_def)
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
            max(r[1] for r in rows) + float(settings.get("row_height", 0.27)))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for master, _ in components.values():
        base = master.rsplit("_ASAP7_75t_", 1)
        if len(base) == 2 and base[0] in SCAN_TWINS:
            master = f"{SCAN_TWINS[base[0]]}_ASAP7_75t_{base[1]}"
        width, height = sizes.get(master, (0.0, 0.0))
        used += width * height
    utilization = 100.0 * used / core_area
    width, height = core[2] - core[0], core[3] - core[1]
    # The outline was sized from 56% of the synthesis at RTL freeze and is fixed since, so a
    # later netlist is held to that outline and may only fill it further.
    frozen = [float(value) for value in settings.get("core_size", [])]
    check(len(frozen) == 2 and abs(width - frozen[0]) < 0.01 and abs(height - frozen[1]) < 0.01,
          f"core {width:.3f} x {height:.3f} um, the outline fixed at RTL freeze ({' x '.join(f'{v:.3f}' for v in frozen) or 'none in the settings'} um)")
    check(utilization >= TARGET_UTILIZATION - UTILIZATION_TOLERANCE,
          f"utilization at the floorplan {utilization:.1f}% (at least the {TARGET_UTILIZATION}% of RTL freeze, within {UTILIZATION_TOLERANCE})")
    check(abs(width / height - 1.5) < 0.01, f"core {width:.2f} x {height:.2f} um, aspect {width / height:.3f} (3:2)")

    die, rows, components, pins, nets, special, blockages = read_def(args.def_file)

    # Macros: orientation and keep-outs
    halo = float(settings.get("macro_halo", 2.0))
    macros = {name: (master, location) for name, (master, location) in components.items()
              if master.startswith("fakeram")}
    check(len(macros) == 14, f"{len(macros)} macros placed (14 expected)")
    boxes = []
    for name, (master, location) in sorted(macros.items()):
        if location is None:
            check(False, f"macro {name} is not placed")
            continue
        x, y, orientation = location
        check(orientation in ALLOWED_ORIENTATIONS, f"macro {name} orientation {orientation} is R0 or MY")
        width, height = sizes[master]
        boxes.append((name, x, y, x + width, y + height))
    intruders = []
    for row_x1, row_y, row_x2 in rows:
        for name, x1, y1, x2, y2 in boxes:
            if row_x1 < x2 + halo - 0.01 and row_x2 > x1 - halo + 0.01 and row_y < y2 + halo - 0.01 and row_y + 0.27 > y1 - halo + 0.01:
                intruders.append(name)
    check(not intruders, f"no row within the {halo} um keep-out of a macro ({len(intruders)} found)")
    cells_in_keepout = 0
    for name, (master, location) in components.items():
        if location is None or master.startswith("fakeram") or master not in sizes:
            continue
        x, y, _ = location
        width, height = sizes[master]
        for _, x1, y1, x2, y2 in boxes:
            if x < x2 + halo - 0.01 and x + width > x1 - halo + 0.01 and y < y2 + halo - 0.01 and y + height > y1 - halo + 0.01:
                cells_in_keepout += 1
    check(cells_in_keepout == 0, f"no cell within the keep-out of a macro ({cells_in_keepout} found)")
    print(f"info  {blockages} placement blockages")

    # Pin sides by interface
    sides = {"west": settings.get("west_ports", []), "south": settings.get("south_ports", []),
             "east": settings.get("east_ports", []), "north": settings.get("north_ports", [])}
    wrong = []
    for pin, (layer, point) in sorted(pins.items()):
        expected = [side for side, patterns in sides.items() if any(fnmatch.fnmatchcase(pin, p) for p in patterns)]
        if not expected or point is None or side_of(point, die) != expected[0]:
            wrong.append(pin)
    check(not wrong, f"every pin on its interface's edge ({len(wrong)} wrong{': ' + ', '.join(wrong[:5]) if wrong else ''})")

    # Routing layers
    signal_top = max(layer_level(part) for part in "-".join(
        [settings.get("signal_layers", "M0"), settings.get("clock_layers", "M0")]).split("-"))
    check(signal_top <= TOP_SIGNAL_LAYER, f"signal and clock routing stops at M{signal_top} (M{TOP_SIGNAL_LAYER} at most)")
    high_pins = [pin for pin, (layer, _) in pins.items() if layer_level(layer) > TOP_SIGNAL_LAYER]
    check(not high_pins, f"no signal pin above M{TOP_SIGNAL_LAYER} ({len(high_pins)} found)")
    high_wires = [net for net, (_, layers) in nets.items() if any(layer_level(l) > TOP_SIGNAL_LAYER for l in layers)]
    check(not high_wires, f"no signal wire above M{TOP_SIGNAL_LAYER} ({len(high_wires)} found)")
    power_layers = set().union(*special.values()) if special else set()
    check(POWER_ONLY_LAYERS <= power_layers, f"the power grid reaches {', '.join(sorted(POWER_ONLY_LAYERS))}")

    # Scan chains, traced from each scan_in through SI and QN (and any buffers) to scan_out
    by_pin = {}
    for net, (terminals, _) in nets.items():
        for inst, pin in terminals:
            by_pin[(inst, pin)] = net
    loads = {net: terminals for net, (terminals, _) in nets.items()}
    expected_chains = int(settings.get("scan_chains", 16))
    sync_pattern = " ".join(settings.get("sync_first_stage_pattern", []))
    scan_flops = {name for name, (master, _) in components.items() if master.startswith("SDF")}
    chained = set()
    good = 0
    lengths = []
    def follow(net, scan_out):
        """The next unchained scan flop or the scan output behind a net, through buffers."""
        frontier, seen = [net], set()
        while frontier:
            current = frontier.pop(0)
            if current is None or current in seen:
                continue
            seen.add(current)
            terminals = loads.get(current, [])
            if ("PIN", scan_out) in terminals:
                return "end"
            for inst, pin in terminals:
                if pin == "SI" and inst in scan_flops and inst not in chained:
                    return inst
            for inst, pin in terminals:
                if pin == "A" and PASS_THROUGH.match(components.get(inst, ("",))[0]):
                    frontier.append(by_pin.get((inst, "Y")))
        return None

    chain_members = []
    for index in range(expected_chains):
        net = by_pin.get(("PIN", f"scan_in[{index}]"))
        length, last, ended = 0, None, False
        chain_members.append([])
        while True:
            found = follow(net, f"scan_out[{index}]")
            if found == "end":
                ended = True
            if found in (None, "end"):
                break
            chained.add(found)
            chain_members[-1].append(found)
            length, last = length + 1, found
            net = by_pin.get((found, "QN"))
        lengths.append(length)
        ends_on_sync = last is not None and sync_pattern and fnmatch.fnmatchcase(last.replace("\\", ""), sync_pattern)
        if ended and length > 0 and not ends_on_sync:
            good += 1
        elif ends_on_sync:
            print(f"FAIL  chain {index} ends on a synchronizer's first stage ({last})")
    def clock_root(net):
        for _ in range(64):
            terminals = loads.get(net, [])
            ports = [pin for inst, pin in terminals if inst == "PIN"]
            if ports:
                return ports[0]
            drivers = [(inst, pin) for inst, pin in terminals if pin in ("Y", "GCLK")]
            if not drivers:
                return None
            inst, pin = drivers[0]
            net = by_pin.get((inst, "CLK" if pin == "GCLK" else "A"))
        return None

    rclk_chain = int(settings.get("scan_rclk_chain", expected_chains - 1))
    wrong_clock = 0
    for index, members in enumerate(chain_members):
        expected_clock = "rclk" if index == rclk_chain else "clk"
        wrong_clock += sum(1 for inst in members if clock_root(by_pin.get((inst, "CLK"))) != expected_clock)
    check(wrong_clock == 0, f"chain {rclk_chain} holds the rclk flops and the others the clk flops ({wrong_clock} on the wrong chain)")
    check(good == expected_chains, f"{good} of {expected_chains} scan chains run from scan_in to scan_out, lengths {lengths}")
    check(chained == scan_flops, f"every scan flop is on a chain ({len(scan_flops - chained)} left out)")
    if args.chains and os.path.exists(args.chains):
        listed = re.findall(r"^chain\s+(\d+)\s+(\d+)", open(args.chains).read(), re.M)
        check(len(listed) == expected_chains, f"{len(listed)} chains in {args.chains}")

    print(f"check_floorplan: {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
