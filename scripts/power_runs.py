#!/usr/bin/env python3
"""Power of the virus, MBIST and scan shift runs on one layout, and of each SRAM in the virus."""

import argparse
import csv
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

# Specified SRAM power at one access per cycle at 900 MHz. The energy per access is the same at
# every grade, so the figure scales with the clock.
SPECIFIED_MW = {"fakeram_256x64": 3.0, "fakeram7_64x28": 0.6}
SPECIFIED_PERIOD_NS = 1.111

# MBIST window of each grade: top, bench file and plusargs. The locked MBIST bench fixes clk at
# 1.111 ns, so the 1 GHz grade has a run of its own.
MBIST_RUNS = {
    "1.111": ("power_window", "tb/power_window.sv", ["+test=mbist", "+window=mbist"]),
    "1.000": ("mbist_power_1g", "tb/mbist_power_1g.sv", ["+test=mbist"]),
}


class CheckError(Exception):
    pass


def run(command, log, timeout, environment=None):
    try:
        with open(log, "w") as out:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=environment).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"time-out after {timeout} s, see {log}")
    return status, Path(log).read_text(errors="replace")


def simulate(args, work, name, top, files, plusargs):
    runner = os.environ.get("SIM_RUN")
    if not runner:
        raise CheckError("SIM_RUN does not name the simulation command")
    file_list = work / f"{name}.f"
    file_list.write_text("".join(f"{Path(path).resolve()}\n" for path in files))
    command = [runner, top, str(file_list.resolve()), "-"] + plusargs
    (work / f"{name}.cmd").write_text(" ".join(command) + "\n")
    return run(command, work / f"{name}.log", args.timeout)


def layout(args, work, name, settings):
    command = shlex.split(os.environ.get("LAYOUT", "")) + ["scripts/power.tcl"]
    if len(command) < 2:
        raise CheckError("LAYOUT does not name the layout command")
    environment = dict(os.environ, POWER_DB=args.db, THREADS=str(args.threads), **settings)
    status, log = run(command, work / f"{name}.log", args.timeout, environment)
    fault = re.search(r"^power: fault (.*)$", log, re.M)
    if fault:
        raise CheckError(fault.group(1))
    if status != 0:
        raise CheckError(f"layout step {name} ended with exit {status}, see {work}/{name}.log")
    return log


def window(log, name):
    fault = re.search(r"^POWER FAIL: (.*)$", log, re.M)
    if fault:
        raise CheckError(f"the {name} run: {fault.group(1)}")
    match = re.search(r"^POWER WINDOW (\S+) (\S+)", log, re.M)
    if not match:
        raise CheckError(f"the {name} run wrote no window, see its log")
    return float(match.group(1)), float(match.group(2))


def figure(log, name):
    match = re.search(rf"^FIGURE {name} (\d+)", log, re.M)
    if not match:
        raise CheckError(f"the RTL run printed no figure {name}")
    return int(match.group(1))


def grade_period(args):
    """clk period of the speed grade in ns, from --period-ns or else the grade's constraints. The
    two must agree, since the simulations run at the one and the power analysis reads the other."""
    try:
        text = Path(args.grade_sdc).read_text()
    except OSError as error:
        raise CheckError(f"unreadable grade constraints {args.grade_sdc}: {error}")
    match = re.search(r"^\s*set\s+clk_period\s+(\d+(?:\.\d+)?)\s*$", text, re.M)
    if not match:
        raise CheckError(f"{args.grade_sdc} sets no clk_period")
    constrained = float(match.group(1)) / 1000.0
    period = constrained if args.period_ns is None else args.period_ns
    if abs(period - constrained) > 0.0005:
        raise CheckError(f"--period-ns {period:.3f} differs from clk_period {constrained:.3f} ns in {args.grade_sdc}")
    return period


def mbist_run(period, files):
    """Top, files, plusargs and dump scope of the MBIST power run at the grade's period."""
    key = f"{period:.3f}"
    if key not in MBIST_RUNS:
        raise CheckError(f"no MBIST power run at {key} ns, only at {', '.join(MBIST_RUNS)} ns")
    top, bench, plusargs = MBIST_RUNS[key]
    return top, files + [bench], plusargs + [f"+period_ns={key}"], f"{top}/bench/dut"


def read_power(path):
    try:
        total = json.loads(Path(path).read_text())["Total"]["total"] * 1e3
        macros = {row["name"].replace("\\", ""): row["total"] * 1e3
                  for row in json.loads(Path(str(path) + ".macros").read_text())}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"unreadable power report {path}: {error}")
    return total, macros


def macro_masters(netlist):
    """Instance name to master, for the SRAM macros of the netlist."""
    masters = {}
    pattern = re.compile(r"^\s*(" + "|".join(SPECIFIED_MW) + r")\s+(\\\S+|\S+)\s*\(", re.M)
    for master, name in pattern.findall(Path(netlist).read_text()):
        masters[name.lstrip("\\")] = master
    return masters


def signoff_macros(path):
    """Total and SRAM power from a sign-off power report, when one is given and present."""
    if not path or not Path(path).is_file():
        return None
    with open(path) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        raise CheckError(f"{path} is empty")
    columns = {key.lower(): key for key in rows[0]}
    name_key = next((columns[key] for key in columns if key in ("instance", "name")), None)
    total_key = next((columns[key] for key in columns if key.startswith("total")), None)
    if not name_key or not total_key:
        raise CheckError(f"{path}: no instance or total column in {list(rows[0])}")
    scale = 1e3 if "(w)" in total_key.lower() or total_key.lower() == "total_w" else 1.0
    return {row[name_key].replace("\\", ""): float(row[total_key]) * scale for row in rows}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="placed or routed database")
    parser.add_argument("--chains", required=True, help="chain report of the scan stitching")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--bench", nargs="+", required=True, help="testbench files, the top-level bench last")
    parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM simulation models")
    parser.add_argument("--window-cycles", type=int, default=2000)
    parser.add_argument("--virus-window", help="case file whose virus_from_ns and virus_to_ns replace the virus window")
    parser.add_argument("--signoff-power", help="instances.tsv of a sign-off run, shown beside the own figures")
    parser.add_argument("--grade-sdc", default="constraints/grade_1g.sdc",
                        help="speed grade's constraints, read ahead of the functional and MBIST ones")
    parser.add_argument("--period-ns", type=float,
                        help="clk period of the simulations, by default the grade's clk_period")
    parser.add_argument("--work", required=True)
    parser.add_argument("--result")
    parser.add_argument("--margin", type=float, default=5.0, help="percent by which the virus must lead every other run")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a step")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        period = grade_period(args)
        grade_arg = f"+period_ns={period:.3f}"
        specified_mw = {master: mw * SPECIFIED_PERIOD_NS / period for master, mw in SPECIFIED_MW.items()}
        print(f"clk period {period:.3f} ns, grade constraints {args.grade_sdc}")
        for path in [args.db, args.chains] + args.rtl + args.bench + args.models:
            if not Path(path).is_file():
                raise CheckError(f"{path} is missing")
        lengths = re.findall(r"^chain (\d+) (\d+)$", Path(args.chains).read_text(), re.M)
        if len(lengths) != 16:
            raise CheckError(f"{args.chains} lists {len(lengths)} chains, not 16")

        # The runs simulate a netlist written from the same database that prices them, so that
        # every dumped net name is found there.
        netlist = work / "netlist.v"
        layout(args, work, "netlist", {"POWER_TASK": "netlist", "POWER_NETLIST": str(netlist)})
        masters = macro_masters(netlist)
        if len(masters) != 14:
            raise CheckError(f"the netlist holds {len(masters)} SRAM macros, not 14")

        # Virus window: the middle of the virus, from an RTL run
        status, log = simulate(args, work, "virus_rtl", "tb_piculet_cgj", args.models + args.rtl + args.bench,
                               ["+test=virus", grade_arg])
        start, end = figure(log, "virus_start_ns"), figure(log, "virus_end_ns")
        span = int(args.window_cycles * period)
        if end - start < span:
            raise CheckError(f"the virus runs {end - start} ns, less than the {span} ns window")
        from_ns = (start + end - span) // 2
        if args.virus_window:
            case = dict(re.findall(r"^(virus_from_ns|virus_to_ns)\s+(\d+)\s*$", Path(args.virus_window).read_text(), re.M))
            if len(case) != 2:
                raise CheckError(f"{args.virus_window} gives no virus_from_ns and virus_to_ns")
            from_ns, span = int(case["virus_from_ns"]), int(case["virus_to_ns"]) - int(case["virus_from_ns"])
            print(f"virus window replaced by {from_ns} to {from_ns + span} ns from {args.virus_window}")

        gate_bench = args.models + [netlist] + args.bench + ["tb/power_window.sv"]
        mbist_top, mbist_files, mbist_args, mbist_scope = mbist_run(period, args.models + [netlist] + args.bench)
        runs = {
            "virus": ("power_window", gate_bench, ["+test=virus", "+window=time", f"+from_ns={from_ns}",
                                                  f"+to_ns={from_ns + span}", grade_arg],
                      f"{args.grade_sdc} constraints/func.sdc", "power_window/bench/dut"),
            "MBIST": (mbist_top, mbist_files, mbist_args, f"{args.grade_sdc} constraints/mbist.sdc", mbist_scope),
            "scan shift": ("scan_shift_tb", args.models + [netlist, "tb/scan_shift_tb.sv"],
                           [f"+chain{index}={length}" for index, length in lengths], "constraints/shift.sdc",
                           "scan_shift_tb/dut"),
        }
        power = {}
        for name, (top, files, plusargs, sdc, scope) in runs.items():
            tag = name.replace(" ", "_").lower()
            vcd = work / f"{tag}.vcd"
            vcd.unlink(missing_ok=True)
            status, log = simulate(args, work, tag, top, files, plusargs + [f"+vcd={vcd}"])
            begin, finish = window(log, name)
            if not vcd.is_file():
                raise CheckError(f"the {name} run wrote no activity dump")
            report = work / f"{tag}.json"
            layout(args, work, f"{tag}_power", {"POWER_TASK": "report", "POWER_SDC": sdc, "POWER_VCD": str(vcd),
                                                 "POWER_SCOPE": scope, "POWER_JSON": str(report)})
            total, macros = read_power(report)
            power[name] = (total, macros, begin, finish)
            vcd.unlink()
            print(f"{name:10s} {total:8.2f} mW over {begin:.0f} to {finish:.0f} ns")

        # SRAMs in the virus, beside the specified figures and a sign-off report if there is one
        reference = signoff_macros(args.signoff_power)
        virus_macros = power["virus"][1]
        below = 0
        print(f"{'SRAM':48s} {'virus mW':>9s} {'specified':>9s}" + (f" {'sign-off':>9s}" if reference else ""))
        for name in sorted(masters):
            if name not in virus_macros:
                raise CheckError(f"no power figure for SRAM {name}")
            specified = specified_mw[masters[name]]
            below += virus_macros[name] < specified
            row = f"{name:48s} {virus_macros[name]:9.3f} {specified:9.3f}"
            if reference:
                row += f" {reference[name]:9.3f}" if name in reference else f" {'-':>9s}"
            print(row)

        if reference:
            print(f"sign-off power of its own virus window: {sum(reference.values()):.2f} mW")

        highest = max(power, key=lambda name: power[name][0])
        figures = ", ".join(f"{name} {power[name][0]:.1f} mW" for name in power)
        large = [virus_macros[name] for name in masters if masters[name] == "fakeram_256x64"]
        small = [virus_macros[name] for name in masters if masters[name] == "fakeram7_64x28"]
        sram = (f"SRAMs in the virus {min(large):.2f} to {max(large):.2f} mW (256x64, specified "
                f"{specified_mw['fakeram_256x64']:.3g}) and {min(small):.2f} to {max(small):.2f} mW (64x28, specified "
                f"{specified_mw['fakeram7_64x28']:.3g}), {below} below")
        runner_up = max((name for name in power if name != "virus"), key=lambda name: power[name][0])
        lead = (power["virus"][0] / power[runner_up][0] - 1) * 100
        if highest == "virus" and lead >= args.margin:
            line = (f"PASS power at {period:.3f} ns: {figures}; the virus leads {runner_up} by {lead:.1f}% "
                    f"(at least {args.margin:g}%); {sram} ({args.db})")
        elif highest == "virus":
            line = (f"FAIL power at {period:.3f} ns: {figures}; the virus leads {runner_up} by only {lead:.1f}% "
                    f"(at least {args.margin:g}%); {sram} ({args.db})")
        else:
            line = f"FAIL power at {period:.3f} ns: {figures}; {highest} is above the virus; {sram} ({args.db})"
    except CheckError as error:
        line = f"FAIL power: {error}"

    print(line)
    if args.result:
        Path(args.result).write_text(line + "\n")
    return 0 if line.startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
