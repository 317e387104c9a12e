#!/usr/bin/env python3
"""Spare cell groups of a placed or routed DEF against the layout settings."""

import argparse
import math
import re
import sys
from collections import defaultdict

GATE_KINDS = ["inv", "buf", "nand2", "nor2", "and2", "or2", "xor2", "aoi21", "oai21", "aoi22"]
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"^(spare_x\d+_y\d+)_([a-z0-9]+?)(?:_(\d+))?$")


def settings_value(path, name):
    text = open(path).read()
    match = re.search(r"^set %s (\S+)" % name, text, re.M)
    if not match:
        sys.exit("check_spares: no %s in %s" % (name, path))
    return match.group(1)


def spare_counts(path):
    text = open(path).read()
    match = re.search(r"^set spare_cells \{(.*?)^\}", text, re.M | re.S)
    if not match:
        sys.exit("check_spares: no spare_cells in %s" % path)
    words = match.group(1).split()
    return {words[i]: int(words[i + 2]) for i in range(0, len(words), 3)}


def read_def(path):
    """Components with master, place and status, cell sizes from the LEF-free DEF, and nets."""
    components = {}
    nets = defaultdict(list)
    pin_net = {}
    units = None
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "COMPONENTS":
                section = "components"
            elif words[0] == "NETS":
                section = "nets"
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
            elif section == "components" and words[0] == "-":
                place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not place:
                    sys.exit("check_spares: unplaced component %s" % words[1])
                components[words[1].replace("\\", "")] = (words[2], place.group(1),
                                                          int(place.group(2)), int(place.group(3)))
            elif section == "nets":
                if words[0] == "-":
                    current = words[1].replace("\\", "")
                    line = line.split(None, 2)[2] if len(words) > 2 else ""
                if current is None:
                    continue
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", line.split("+ ROUTED")[0]):
                    inst = inst.replace("\\", "")
                    nets[current].append((inst, pin))
                    pin_net[(inst, pin)] = current
                if "+ ROUTED" in line or line.rstrip().endswith(";"):
                    current = None if line.rstrip().endswith(";") else current
    if units is None:
        sys.exit("check_spares: no UNITS line in %s" % path)
    return units, components, nets, pin_net


def clock_root(net, nets, components, limit=40):
    """Port at the root of a clock net, or the name of the clock gate on the way."""
    for _ in range(limit):
        driver = None
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                return "port " + pin, None
            master = components.get(inst, ("",))[0]
            if pin == "GCLK":
                return None, inst
            if pin == "Y" and re.match(r"^(BUF|INV|CKINV)", master):
                driver = inst
        if driver is None:
            return None, None
        net = PIN_NET.get((driver, "A"))
        if net is None:
            return None, None
    return None, None


PIN_NET = {}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", help="scan chain list of the flow")
    parser.add_argument("--routed", action="store_true", help="trace spare flop clocks through the tree")
    args = parser.parse_args()

    reach = float(settings_value(args.settings, "spare_reach"))
    counts = spare_counts(args.settings)
    rclk_flops = int(settings_value(args.settings, "spare_rclk_flops"))
    units, components, nets, pin_net = read_def(args.def_file)
    PIN_NET.update(pin_net)
    faults = []

    groups = defaultdict(lambda: defaultdict(list))
    logic = []
    for name, (master, status, x, y) in components.items():
        match = SPARE.match(name)
        if match:
            groups[match.group(1)][match.group(2)].append(name)
            if status != "FIXED":
                faults.append("%s is %s, not FIXED" % (name, status))
        elif name.startswith("spare_"):
            faults.append("%s does not follow the spare naming" % name)
        elif not NOT_LOGIC.match(master) and not master.startswith("fakeram"):
            logic.append((x / units, y / units, name))
    if not groups:
        sys.exit("check_spares: FAIL, no spare groups in %s" % args.def_file)

    # Contents of each group
    centres = {}
    for group, kinds in sorted(groups.items()):
        for kind, count in counts.items():
            if len(kinds.get(kind, [])) < count:
                faults.append("%s holds %d %s, %d expected" % (group, len(kinds.get(kind, [])), kind, count))
        if len(kinds.get("tielo", [])) != 1:
            faults.append("%s has %d tie cells, 1 expected" % (group, len(kinds.get("tielo", []))))
        cells = [name for names in kinds.values() for name in names]
        centres[group] = (sum(components[c][2] for c in cells) / len(cells) / units,
                          sum(components[c][3] for c in cells) / len(cells) / units)

        # Ties, open outputs, flop clocks and scan
        tie_net = pin_net.get((group + "_tielo", "L"))
        if tie_net is None:
            faults.append("%s: tie cell output on no net" % group)
        for name in [n for kind in GATE_KINDS for n in kinds.get(kind, [])]:
            if (name, "Y") in pin_net:
                faults.append("%s: output on net %s" % (name, pin_net[(name, "Y")]))
        for name in kinds.get("dff", []) + kinds.get("rdff", []):
            if pin_net.get((name, "D")) != tie_net:
                faults.append("%s: D not on the tie net" % name)
            if pin_net.get((name, "SE")) is None:
                faults.append("%s: SE on no net" % name)
            si = pin_net.get((name, "SI"))
            if si is None or si == tie_net:
                faults.append("%s: SI not stitched" % name)
            clock_net = pin_net.get((name, "CLK"))
            want = "rclk" if "_rdff_" in name else "clk"
            if clock_net is None:
                faults.append("%s: CLK on no net" % name)
            elif args.routed:
                root, gate = clock_root(clock_net, nets, components)
                if gate:
                    faults.append("%s: clocked behind the gate %s" % (name, gate))
                elif root != "port " + want:
                    faults.append("%s: clock root %s, %s expected" % (name, root, want))
            elif clock_net != want:
                faults.append("%s: CLK on %s, %s expected" % (name, clock_net, want))
    input_pins = {"A", "B", "A1", "A2", "B1", "B2", "C"}
    for (inst, pin), net in pin_net.items():
        match = SPARE.match(inst)
        if match and pin in input_pins and net != match.group(1) + "_lo":
            faults.append("%s/%s on %s, not its group's tie net" % (inst, pin, net))

    with_rclk = [g for g, kinds in groups.items() if len(kinds.get("rdff", [])) >= rclk_flops]
    east = max(x for x, _ in centres.values())
    if not with_rclk or not any(abs(centres[g][0] - east) < 1.0 for g in with_rclk):
        faults.append("no group at the east edge holds rclk flops")

    # Scan chains
    if args.chains:
        chained = set(line.strip() for line in open(args.chains) if line.startswith("  "))
        chained = {name.replace("\\", "") for name in chained}
        for group, kinds in groups.items():
            for name in kinds.get("dff", []) + kinds.get("rdff", []):
                if name not in chained:
                    faults.append("%s is on no scan chain" % name)

    # Reach: every logic cell's distance to the nearest group centre
    worst = (0.0, "")
    for x, y, name in logic:
        nearest = min(math.hypot(x - cx, y - cy) for cx, cy in centres.values())
        if nearest > worst[0]:
            worst = (nearest, name)
    if worst[0] > reach:
        faults.append("logic cell %s lies %.1f um from the nearest group, over %.1f" % (worst[1], worst[0], reach))

    spares = sum(len(n) for kinds in groups.values() for n in kinds.values())
    flops = sum(len(kinds.get("dff", [])) + len(kinds.get("rdff", [])) for kinds in groups.values())
    print("spares: %d groups, %d cells (%.2f%% of %d cells), %d flops, %d groups with rclk flops" %
          (len(groups), spares, 100.0 * spares / (spares + len(logic)), spares + len(logic), flops, len(with_rclk)))
    print("spares: farthest logic cell %.1f um from a group (%s), limit %.1f" % (worst[0], worst[1], reach))
    for fault in faults[:40]:
        print("spares: " + fault)
    if faults:
        print("check_spares: FAIL, %d faults" % len(faults))
        return 1
    print("check_spares: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
