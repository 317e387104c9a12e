#!/usr/bin/env python3
"""Power of the virus, MBIST, scan shift, idle and reset windows by part of the design, on one layout."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

from power_runs import CheckError, figure, grade_period, layout, macro_masters, mbist_run, read_power, simulate, window

PARTS = [
    ("macro", "SRAM macros"),
    ("flop_gated", "flops on gated clocks"),
    ("flop_ungated", "flops on ungated clocks"),
    ("clock_tree", "clock tree"),
    ("logic", "other logic"),
]


def plain(name):
    return name.replace("\\", "")


def read_parts(path):
    parts = {}
    clocks = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 4:
            raise CheckError(f"{path}: unparsed line {line!r}")
        name, master, part, clock = fields
        parts[plain(name)] = (master, part)
        clocks[plain(name)] = clock
    return parts, clocks


def instance_pins(netlist, names, pins):
    """Net on each of the given pins of the given instances."""
    found = {}
    pattern = re.compile(r"^\s*\S+\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    for name, body in pattern.findall(Path(netlist).read_text()):
        name = plain(name)
        if name not in names:
            continue
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            if pin in pins:
                found[(name, pin)] = plain(net.strip())
    return found


def vcd_activity(path, nets):
    """First value, last value, changes and rising edges of each named net after the first dump."""
    codes = {}
    state = {}
    started = False
    first_time = None
    with open(path) as dump:
        for line in dump:
            if line.startswith("$var"):
                fields = line.split()
                if plain(fields[4]) in nets:
                    codes.setdefault(fields[3], []).append(plain(fields[4]))
            elif line.startswith("#"):
                if first_time is None:
                    first_time = line
                elif line != first_time:
                    started = True
            elif line[:1] in ("0", "1", "x", "z"):
                code = line[1:].strip()
                if code not in codes:
                    continue
                value = line[0]
                for net in codes[code]:
                    first, last, changes, rises = state.get(net, (value, value, 0, 0))
                    if started:
                        changes += value != last
                        rises += value == "1" and last != "1"
                    else:
                        first = value
                    state[net] = (first, value, changes, rises)
    missing = sorted(set(nets) - set(state))
    if missing:
        raise CheckError(f"{path} holds no value for {len(missing)} nets, {', '.join(missing[:3])}")
    return state


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="routed database")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--bench", nargs="+", required=True, help="testbench files, the top-level bench last")
    parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM simulation models")
    parser.add_argument("--signoff-config", required=True, help="sign-off configuration with the [power] macro_mw table")
    parser.add_argument("--window-cycles", type=int, default=2000)
    parser.add_argument("--idle-settle-cycles", type=int, default=500,
                        help="clk cycles from the traffic hold to the idle window")
    parser.add_argument("--idle-from-ns", type=int, help="fixed start of the idle window, in place of the settle time")
    parser.add_argument("--reset-window", help="case file whose virus_from_ns and virus_to_ns give a window in reset")
    parser.add_argument("--chains", help="chain report of the scan stitching, for a scan shift window")
    parser.add_argument("--grade-sdc", default="constraints/grade_1g.sdc",
                        help="speed grade's constraints, read ahead of the functional and MBIST ones")
    parser.add_argument("--period-ns", type=float,
                        help="clk period of the simulations, by default the grade's clk_period")
    parser.add_argument("--work", required=True)
    parser.add_argument("--result")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a step")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        period = grade_period(args)
        grade_arg = f"+period_ns={period:.3f}"
        print(f"clk period {period:.3f} ns, grade constraints {args.grade_sdc}")
        for path in [args.db, args.signoff_config] + args.rtl + args.bench + args.models:
            if not Path(path).is_file():
                raise CheckError(f"{path} is missing")
        config = tomllib.loads(Path(args.signoff_config).read_text())
        added_mw = config.get("power", {}).get("macro_mw", {})

        # The macros' addition is a figure of one grade, so the configuration's design
        # description must give clk at the period simulated here.
        design = Path(__file__).resolve().parents[1] / config.get("design", "")
        try:
            clocks = json.loads(design.read_text())["clocks"]
            design_period = next(clock["period_ns"] for clock in clocks if clock["port"] == "clk")
        except (OSError, ValueError, KeyError, TypeError, StopIteration) as error:
            raise CheckError(f"no clk period in the design description {design} of {args.signoff_config}: {error}")
        if abs(design_period - period) > 0.0005:
            raise CheckError(f"{args.signoff_config} describes clk at {design_period:.3f} ns, the runs are at {period:.3f} ns")

        # Netlist and parts, both from the database that prices the runs
        netlist = work / "netlist.v"
        layout(args, work, "netlist", {"POWER_TASK": "netlist", "POWER_NETLIST": str(netlist)})
        masters = {plain(name): master for name, master in macro_masters(netlist).items()}
        if len(masters) != 14:
            raise CheckError(f"the netlist holds {len(masters)} SRAM macros, not 14")
        parts_file = work / "parts.tsv"
        layout(args, work, "parts", {"POWER_TASK": "parts", "POWER_PARTS": str(parts_file)})
        parts, clocks = read_parts(parts_file)
        counts = {key: sum(1 for _, part in parts.values() if part == key) for key, _ in PARTS}
        clk_flops = [name for name, (_, part) in parts.items() if part.startswith("flop") and clocks[name] == "clk"]
        clk_gated = sum(1 for name in clk_flops if parts[name][1] == "flop_gated")
        if not clk_flops:
            raise CheckError("no flop is clocked from clk")
        gated_share = f"{clk_gated} of {len(clk_flops)} clk flops behind a clock gate ({100 * clk_gated / len(clk_flops):.1f}%)"
        print(f"flops: {gated_share}")
        if counts["macro"] != 14:
            raise CheckError(f"{counts['macro']} macros found on the clock trees, not 14")
        gates = sorted(name for name, (master, _) in parts.items() if master.startswith("ICG"))
        print(f"parts: {counts['macro']} macros, {counts['flop_gated']} flops on gated clocks, "
              f"{counts['flop_ungated']} on ungated clocks, {counts['clock_tree']} clock tree cells "
              f"({len(gates)} clock gates)")

        # Nets that show whether the idle window is idle
        flops = {name for name, (_, part) in parts.items() if part.startswith("flop")}
        pins = instance_pins(netlist, set(masters) | set(gates) | flops, {"ce_in", "we_in", "GCLK", "Q", "QN"})
        enables = {net for (name, pin), net in pins.items() if pin in ("ce_in", "we_in")}
        gated_clocks = {name: pins[(name, "GCLK")] for name in gates if (name, "GCLK") in pins}
        flop_outputs = {}
        for (name, pin), net in pins.items():
            if name in flops and pin in ("Q", "QN"):
                flop_outputs.setdefault(name, net)
        if len(enables) < 14 or len(gated_clocks) != len(gates) or len(flop_outputs) != len(flops):
            raise CheckError(f"found {len(enables)} macro enable nets, {len(gated_clocks)} gated clock nets and "
                             f"{len(flop_outputs)} flop outputs for {len(flops)} flops")

        # Virus window: the middle of the virus, as the power check takes it
        status, log = simulate(args, work, "virus_rtl", "tb_piculet_cgj", args.models + args.rtl + args.bench,
                               ["+test=virus", grade_arg])
        start, end = figure(log, "virus_start_ns"), figure(log, "virus_end_ns")
        span = int(args.window_cycles * period)
        if end - start < span:
            raise CheckError(f"the virus runs {end - start} ns, less than the {span} ns window")
        from_ns = (start + end - span) // 2

        idle_args = ["+test=virus", "+window=idle", f"+cycles={args.window_cycles}",
                     f"+settle_cycles={args.idle_settle_cycles}", grade_arg]
        if args.idle_from_ns is not None:
            idle_args.append(f"+from_ns={args.idle_from_ns}")
        gate_bench = args.models + [netlist] + args.bench + ["tb/power_window.sv"]
        mbist_top, mbist_files, mbist_args, mbist_scope = mbist_run(period, args.models + [netlist] + args.bench)
        runs = {
            "virus": ("power_window", gate_bench, ["+test=virus", "+window=time", f"+from_ns={from_ns}",
                                                  f"+to_ns={from_ns + span}", grade_arg],
                      f"{args.grade_sdc} constraints/func.sdc", "power_window/bench/dut"),
            "MBIST": (mbist_top, mbist_files, mbist_args, f"{args.grade_sdc} constraints/mbist.sdc", mbist_scope),
            "idle": ("power_window", gate_bench, idle_args, f"{args.grade_sdc} constraints/func.sdc", "power_window/bench/dut"),
        }
        if args.chains:
            lengths = re.findall(r"^chain (\d+) (\d+)$", Path(args.chains).read_text(), re.M)
            if len(lengths) != 16:
                raise CheckError(f"{args.chains} lists {len(lengths)} chains, not 16")
            runs["shift"] = ("scan_shift_tb", args.models + [netlist, "tb/scan_shift_tb.sv"],
                             [f"+chain{index}={length}" for index, length in lengths], "constraints/shift.sdc",
                             "scan_shift_tb/dut")
        if args.reset_window:
            case = dict(re.findall(r"^(virus_from_ns|virus_to_ns)\s+(\d+)\s*$", Path(args.reset_window).read_text(), re.M))
            if len(case) != 2:
                raise CheckError(f"{args.reset_window} gives no virus_from_ns and virus_to_ns")
            runs["reset"] = ("power_window", gate_bench, ["+test=virus", "+window=time",
                                                          f"+from_ns={case['virus_from_ns']}",
                                                          f"+to_ns={case['virus_to_ns']}", grade_arg],
                             f"{args.grade_sdc} constraints/func.sdc", "power_window/bench/dut")
        results = {}
        for name, (top, files, plusargs, sdc, scope) in runs.items():
            tag = name.lower()
            vcd = work / f"{tag}.vcd"
            vcd.unlink(missing_ok=True)
            status, log = simulate(args, work, tag, top, files, plusargs + [f"+vcd={vcd}"])
            begin, finish = window(log, name)
            if not vcd.is_file():
                raise CheckError(f"the {name} run wrote no activity dump, see {tag}.log")
            if top != "scan_shift_tb":
                counts = re.search(r"^POWER TRANSFERS commands (\d+) completions (\d+) journal (\d+) link (\d+) "
                                   r"in (\d+) clk cycles", log, re.M)
                if not counts:
                    raise CheckError(f"the {name} run printed no transfer count, see {tag}.log")
                transfers = [int(value) for value in counts.groups()[:4]]
                cycles = int(counts.group(5))
            else:
                # Scan shift moves no word on any port; its cycles are counted at the shift period.
                transfers = [0, 0, 0, 0]
                cycles = max(1, round((finish - begin) / 10.0))
            activity = vcd_activity(vcd, enables | set(gated_clocks.values()) | set(flop_outputs.values()))
            open_share = {gate: activity[net][3] / cycles for gate, net in gated_clocks.items()}
            moving_flops = sorted(flop for flop, net in flop_outputs.items() if activity[net][2] > 0)

            if name == "idle":
                moving = sorted(net for net in enables if activity[net][2] > 0 or activity[net][1] != "0")
                if moving or any(transfers):
                    raise CheckError(f"the idle window {begin:.0f} to {finish:.0f} ns is not idle: "
                                     f"{sum(transfers)} transfers (commands, completions, journal, link "
                                     f"{', '.join(map(str, transfers))}) and {len(moving)} macro enable nets "
                                     f"not held low")

            report = work / f"{tag}.json"
            instances = work / f"{tag}.instances.json"
            layout(args, work, f"{tag}_power", {"POWER_TASK": "report", "POWER_SDC": sdc, "POWER_VCD": str(vcd),
                                                 "POWER_SCOPE": scope, "POWER_JSON": str(report),
                                                 "POWER_INSTANCES": str(instances)})
            vcd.unlink()
            total, _ = read_power(report)
            try:
                rows = json.loads(instances.read_text())
            except (OSError, ValueError) as error:
                raise CheckError(f"unreadable instance report {instances}: {error}")
            split = {key: 0.0 for key, _ in PARTS}
            for row in rows:
                instance = plain(row["name"])
                if instance not in parts:
                    raise CheckError(f"{instances} names {instance}, which the database does not hold")
                split[parts[instance][1]] += row["total"] * 1e3
            if abs(sum(split.values()) - total) > 0.01:
                raise CheckError(f"the {name} instances add up to {sum(split.values()):.3f} mW, "
                                 f"the design to {total:.3f} mW")
            added = sum(added_mw.get(master, 0.0) for master in masters.values())
            split["macro"] += added
            results[name] = (total, added, split, begin, finish, transfers, open_share, cycles, moving_flops)
            instances.unlink()
            print(f"{name:6s} {total:7.2f} mW from Liberty, {total + added:7.2f} mW with {added:.2f} mW added to "
                  f"the macros, {begin:.0f} to {finish:.0f} ns, transfers {transfers}")

        # Table by part, with each window's share
        names = list(runs)
        lines = [f"{'part':26s}" + "".join(f"{name + ' mW':>12s}{'%':>7s}" for name in names)]
        for key, label in PARTS:
            row = f"{label:26s}"
            for name in names:
                total, added, split = results[name][:3]
                row += f"{split[key]:12.2f}{100 * split[key] / (total + added):7.1f}"
            lines.append(row)
        row = f"{'total':26s}"
        for name in names:
            total, added = results[name][:2]
            row += f"{total + added:12.2f}{100.0:7.1f}"
        lines.append(row)
        row = f"{'total, Liberty only':26s}"
        for name in names:
            row += f"{results[name][0]:12.2f}{'':7s}"
        lines.append(row)
        lines.append("")
        lines.append(f"{'clock gate':40s}" + "".join(f"{name + ' open':>12s}" for name in names))
        for gate in gates:
            lines.append(f"{gate:40s}" + "".join(f"{100 * results[name][6][gate]:11.1f}%" for name in names))
        lines.append("")
        for name in names:
            total, added, split, begin, finish, transfers, _, cycles, moving_flops = results[name]
            lines.append(f"{name} window {begin:.3f} to {finish:.3f} ns ({cycles} clk cycles), "
                         f"transfers: commands {transfers[0]}, completions {transfers[1]}, journal {transfers[2]}, "
                         f"link {transfers[3]}; {len(moving_flops)} of {len(flops)} flops change")
        moving_flops = results["idle"][8]
        if len(moving_flops) <= 20:
            lines.append(f"flops that change in the idle window: {', '.join(moving_flops)}")
        table = "\n".join(lines) + "\n"
        (work / "split.txt").write_text(table)
        print(table, end="")

        virus = sum(results["virus"][:2])
        idle = sum(results["idle"][:2])
        added = results["virus"][1]
        lines_out = [f"{gated_share}"]
        (work / "split.txt").write_text(table + lines_out[0] + "\n")
        print(lines_out[0])
        line = (f"PASS power split: at {period:.3f} ns, virus {virus:.1f} mW, MBIST {sum(results['MBIST'][:2]):.1f} mW, idle {idle:.1f} mW "
                f"({100 * idle / virus:.0f}% of the virus, {idle - added:.1f} mW without the addition), each with "
                f"{added:.2f} mW added to the macros; {gated_share} ({args.db})")
    except CheckError as error:
        line = f"FAIL power split: {error}"

    print(line)
    if args.result:
        Path(args.result).write_text(line + "\n")
    return 0 if line.startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
