#!/usr/bin/env python3
"""Compare a metal-only change's routed DEF with its predecessor's.

The change passes only if the cells, pins and supply nets are the same, every net whose
wiring differs is a net whose pins the change reconnected (or a net that it created), and
no net of the clock trees differs at all.
"""
import argparse
import hashlib
import os
import re
import sys

SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES", "REGIONS", "GROUPS")
ROUTE_KINDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


def default_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    files = [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    return files + [os.path.join(platform, f"{macro}.lef") for macro in ("fakeram_256x64", "fakeram7_64x28")]


def read_lef_pins(paths):
    """Direction and use of every pin, and the class, of every master in the LEFs."""
    masters = {}
    for path in paths:
        master = pin = None
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = masters.setdefault(words[1], {"class": "", "pins": {}})
                elif master is not None and words[0] == "CLASS" and not master["class"]:
                    master["class"] = words[1]
                elif master is not None and words[0] == "PIN":
                    pin = master["pins"].setdefault(words[1], {"direction": "INPUT", "use": "SIGNAL"})
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    pin["use"] = words[1]
                elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in master["pins"]:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and master is not None and words[1] in masters:
                    master = pin = None
    if not masters:
        sys.exit("def_compare: no masters in the LEF files")
    return masters


def statements(lines):
    """Statements of a DEF section, each from its '-' to its ';'."""
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        raise ValueError("statement without ';' at the end of a section")


class Def:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.sections = {}
        current = None
        body = []
        with open(path) as lines:
            for line in lines:
                words = line.split(None, 1)
                head = words[0] if words else ""
                if current is None and head in SECTIONS and not line.startswith(" "):
                    current = head
                    body = []
                elif current is not None and line.startswith(f"END {current}"):
                    self.sections[current] = body
                    current = None
                elif current is not None:
                    body.append(line.rstrip("\n"))
                else:
                    self.header.append(line.rstrip("\n"))
        if current is not None:
            raise ValueError(f"{path}: section {current} has no END")
        for section in ("COMPONENTS", "PINS", "NETS"):
            if section not in self.sections:
                raise ValueError(f"{path}: no {section} section")
        self.components = self.named(self.sections["COMPONENTS"])
        self.pins = self.named(self.sections["PINS"])
        self.nets = {}
        for statement in statements(self.sections["NETS"]):
            net = parse_net(statement)
            self.nets[net["name"]] = net

    @staticmethod
    def named(lines):
        items = {}
        for statement in statements(lines):
            words = statement.split()
            if words[0] != "-":
                raise ValueError(f"unparsed statement: {statement[:80]}")
            items[words[1]] = " ".join(words[2:])
        return items

    def section_digest(self, name):
        return hashlib.sha256("\n".join(self.sections.get(name, [])).encode()).hexdigest()


def parse_net(statement):
    words = statement.replace(";", " ; ").split()
    if words[0] != "-":
        raise ValueError(f"unparsed net: {statement[:80]}")
    name = words[1]
    position = 2
    pins = set()
    while position < len(words) and words[position] == "(":
        end = words.index(")", position)
        pins.add(tuple(words[position + 1:end]))
        position = end + 1
    attributes = []
    elements = []
    length = 0
    while position < len(words) and words[position] != ";":
        if words[position] != "+":
            raise ValueError(f"net {name}: unexpected '{words[position]}'")
        keyword = words[position + 1]
        end = position + 2
        while end < len(words) and words[end] not in ("+", ";"):
            end += 1
        if keyword in ROUTE_KINDS:
            route_elements, route_length = parse_route(name, keyword, words[position + 2:end])
            elements.extend(route_elements)
            length += route_length
        else:
            attributes.append(" ".join(words[position + 1:end]))
        position = end
    return {"name": name, "pins": pins, "attributes": sorted(attributes), "wiring": sorted(elements),
            "length": length}


def parse_route(name, kind, words):
    """Path elements with every '*' resolved, so that their order does not matter."""
    elements = []
    length = 0
    pieces = []
    piece = []
    for word in words:
        if word == "NEW":
            pieces.append(piece)
            piece = []
        else:
            piece.append(word)
    pieces.append(piece)
    for piece in pieces:
        tokens = [kind]
        last = None
        points = []
        index = 0
        while index < len(piece):
            word = piece[index]
            if word == "(":
                end = piece.index(")", index)
                values = piece[index + 1:end]
                after_rect = index > 0 and piece[index - 1] in ("RECT", "VIRTUAL")
                if not after_rect:
                    if last is None and "*" in values[:2]:
                        raise ValueError(f"net {name}: '*' at the first point of an element")
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    last = (x, y)
                    points.append(last)
                    values = [str(x), str(y)] + values[2:]
                tokens.append("(" + " ".join(values) + ")")
                index = end + 1
            else:
                tokens.append(word)
                index += 1
        for first, second in zip(points, points[1:]):
            length += abs(second[0] - first[0]) + abs(second[1] - first[1])
        elements.append(tuple(tokens))
    return elements, length


def clock_nets(design, masters, clock_ports, clock_pin_names):
    """Nets of the clock trees: every net from which a flop's, clock gate's or macro's clock pin
    is reached through buffers, inverters and clock gates, and the clock ports' nets."""
    instance_master = {}
    for name, text in design.components.items():
        instance_master[name] = text.split()[0]
    pins_by_net = {}
    net_of_pin = {}
    port_nets = set()
    for net in design.nets.values():
        for pin in net["pins"]:
            pins_by_net.setdefault(net["name"], []).append(pin)
            net_of_pin[pin] = net["name"]
            if pin[0] == "PIN" and pin[1] in clock_ports:
                port_nets.add(net["name"])

    def lef_pin(instance, pin):
        master = masters.get(instance_master.get(instance, ""))
        if master is None:
            return None, None
        return master, master["pins"].get(pin)

    todo = []
    for net_name, pins in pins_by_net.items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            master, info = lef_pin(instance, pin)
            if info is None or info["direction"] != "INPUT":
                continue
            if info["use"] == "CLOCK" or pin in clock_pin_names:
                todo.append(net_name)
                break
    found = set(port_nets)
    while todo:
        net_name = todo.pop()
        if net_name in found and net_name not in port_nets:
            continue
        found.add(net_name)
        for instance, pin in pins_by_net.get(net_name, []):
            if instance == "PIN":
                continue
            master, info = lef_pin(instance, pin)
            if info is None or info["direction"] != "OUTPUT":
                continue
            inputs = [name for name, item in master["pins"].items()
                      if item["direction"] == "INPUT" and item["use"] not in ("POWER", "GROUND")]
            clock_inputs = [name for name in inputs if master["pins"][name]["use"] == "CLOCK"]
            if clock_inputs:
                through = clock_inputs
            elif len(inputs) == 1:
                through = inputs
            else:
                continue
            for input_pin in through:
                source = net_of_pin.get((instance, input_pin))
                if source is not None and source not in found:
                    todo.append(source)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("predecessor", help="routed DEF of the predecessor")
    parser.add_argument("change", help="routed DEF of the change")
    parser.add_argument("--lef", nargs="+", default=None, help="cell and macro LEFs (default: the asap7 platform's)")
    parser.add_argument("--nets", help="file of the nets that the change reports as rerouted, one a line")
    parser.add_argument("--change-file", help="change file; every net that differs must touch a spare that it names")
    parser.add_argument("--max-nets", type=int, help="bound on the nets that may differ")
    parser.add_argument("--clock-ports", nargs="+", default=["clk", "rclk"])
    parser.add_argument("--clock-pins", nargs="+", default=["CLK", "clk"],
                        help="input pin names that count as clock pins besides LEF's USE CLOCK")
    parser.add_argument("--report", help="file for the list of differing nets with their wire length")
    args = parser.parse_args()

    masters = read_lef_pins(args.lef or default_lefs())
    try:
        before = Def(args.predecessor)
        after = Def(args.change)
    except (OSError, ValueError) as error:
        sys.exit(f"def_compare: {error}")
    faults = []

    # Outline, rows, tracks, cells, pins and supply nets
    if before.header != after.header:
        changed = [line for line in set(before.header) ^ set(after.header)]
        faults.append(f"header differs in {len(changed)} lines, first: {sorted(changed)[0][:100]}")
    for section in ("NONDEFAULTRULES", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS"):
        if before.section_digest(section) != after.section_digest(section):
            faults.append(f"section {section} differs")
    old_vias = set(before.sections.get("VIAS", []))
    if not old_vias <= set(after.sections.get("VIAS", [])):
        faults.append("a via definition of the predecessor differs or is gone")
    for kind, old, new in (("cell", before.components, after.components), ("pin", before.pins, after.pins)):
        added = sorted(set(new) - set(old))
        removed = sorted(set(old) - set(new))
        moved = sorted(name for name in set(old) & set(new) if old[name] != new[name])
        for label, names in (("added", added), ("removed", removed), ("changed", moved)):
            if names:
                faults.append(f"{len(names)} {kind}s {label}, first: {names[0]}")
        print(f"{kind}s: {len(new)}, added {len(added)}, removed {len(removed)}, changed {len(moved)}")

    # Nets
    reconnected = set()
    rewired = set()
    for name in set(before.nets) | set(after.nets):
        old = before.nets.get(name)
        new = after.nets.get(name)
        if old is None or new is None or old["pins"] != new["pins"]:
            reconnected.add(name)
        elif old["attributes"] != new["attributes"] or old["wiring"] != new["wiring"]:
            rewired.add(name)
    differing = reconnected | rewired
    print(f"nets: {len(after.nets)}, reconnected {len(reconnected)}, rewired only {len(rewired)}")
    for name in sorted(rewired):
        faults.append(f"net {name} differs in wiring, but the change did not reconnect it")

    clocks = clock_nets(before, masters, set(args.clock_ports), set(args.clock_pins))
    print(f"clock nets: {len(clocks)}")
    if not clocks:
        faults.append("no clock net found, so the clock trees were not checked")
    for name in sorted(differing & clocks):
        faults.append(f"clock net {name} differs")

    if args.nets:
        try:
            with open(args.nets) as lines:
                listed = {line.strip() for line in lines if line.strip() and not line.startswith("#")}
        except OSError as error:
            sys.exit(f"def_compare: {error}")
        for name in sorted(differing - listed):
            faults.append(f"net {name} differs but is not in {args.nets}")
        for name in sorted(listed - differing):
            faults.append(f"net {name} is in {args.nets} but does not differ")
    if args.change_file:
        try:
            with open(args.change_file) as lines:
                text = "\n".join(line.split("#", 1)[0] for line in lines)
        except OSError as error:
            sys.exit(f"def_compare: {error}")
        spares = set(re.findall(r"\b(spare_[A-Za-z0-9_]+)", text))
        if not spares:
            faults.append(f"{args.change_file} names no spare")
        # The tie cells of the ports that the change drives keep their outputs on nets of their own.
        ties = set()
        for port in re.findall(r"^\s*drive\s+port\s+(\S+)", text, re.M):
            net = before.nets.get(port)
            if net is None:
                faults.append(f"port {port} of the change has no net in the start DEF")
                continue
            ties |= {pin[0] for pin in net["pins"] if pin[0] != "PIN"}
        for name in sorted(differing):
            cells = {pin[0] for net in (before.nets.get(name), after.nets.get(name)) if net for pin in net["pins"]}
            if name not in before.nets and cells and cells <= ties:
                continue
            if not cells & spares:
                faults.append(f"net {name} differs but touches no spare of {args.change_file}")
    if not differing:
        faults.append("no net differs")
    if args.max_nets is not None and len(differing) > args.max_nets:
        faults.append(f"{len(differing)} nets differ, over the change's bound of {args.max_nets}")

    lines = [f"{'net':40s} {'before_um':>10s} {'after_um':>10s} {'pins_before':>11s} {'pins_after':>10s}"]
    for name in sorted(differing):
        old = before.nets.get(name)
        new = after.nets.get(name)
        lines.append(f"{name:40s} {old['length'] / 1000 if old else 0:10.3f} {new['length'] / 1000 if new else 0:10.3f}"
                     f" {len(old['pins']) if old else 0:11d} {len(new['pins']) if new else 0:10d}")
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")

    for fault in faults[:50]:
        print(f"FAULT {fault}")
    if len(faults) > 50:
        print(f"FAULT ... and {len(faults) - 50} more")
    print(f"def_compare: {'FAIL' if faults else 'PASS'}, {len(differing)} nets differ, "
          f"{len(clocks)} clock nets checked")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
