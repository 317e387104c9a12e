#!/usr/bin/env python3
"""Scan shift through every chain, memory BIST of every macro and the four-state check of the control outputs."""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path


class CheckError(Exception):
    pass


def write_result(path, line):
    print(line)
    if path:
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        Path(path).write_text(line + "\n")


def need(path, what):
    if not Path(path).is_file():
        raise CheckError(f"no {what}: {path} is missing")
    return Path(path)


def simulate(work, top, files, plusargs, timeout, threads=None):
    runner = os.environ.get("SIM_RUN")
    if not runner:
        raise CheckError("SIM_RUN does not name the simulation command")
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / "files.f"
    file_list.write_text("".join(f"{Path(name).resolve()}\n" for name in files))
    log = work / "sim.log"
    command = [runner, top, str(file_list.resolve()), "-"] + plusargs
    (work / "sim.cmd").write_text(" ".join(command) + "\n")
    environment = dict(os.environ)
    if threads:
        environment["SIM_THREADS"] = str(threads)
    try:
        with open(log, "w") as out:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=environment).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation timed out after {timeout} s, see {log}")
    return status, log.read_text(errors="replace")


def verdict(text, tag):
    lines = [line for line in text.splitlines() if line.startswith(f"{tag} PASS") or line.startswith(f"{tag} FAIL")]
    return lines[-1] if lines else None


# Scan shift

def read_chains(path):
    chains = []
    for number, line in enumerate(need(path, "scan chain report").read_text().splitlines(), 1):
        header = re.fullmatch(r"chain (\d+) (\d+)", line)
        if header:
            if int(header.group(1)) != len(chains):
                raise CheckError(f"{path}:{number}: chain {header.group(1)} out of order")
            chains.append({"length": int(header.group(2)), "flops": []})
        elif line.startswith("  ") and line.strip() and chains:
            chains[-1]["flops"].append(line.strip())
        elif line.strip():
            raise CheckError(f"{path}:{number}: unreadable line '{line}'")
    for index, chain in enumerate(chains):
        if len(chain["flops"]) != chain["length"]:
            raise CheckError(f"{path}: chain {index} lists {len(chain['flops'])} flops, not {chain['length']}")
    return chains


def verilog_name(def_name):
    """A DEF instance name as the netlist writes it: escaped, with a closing space."""
    name = def_name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


class Netlist:
    """Text of a netlist, with the span of each named cell instance."""

    def __init__(self, path):
        self.path = path
        self.text = need(path, "netlist").read_text()
        self.starts = {found.group(2): found.start(2) - 1
                       for found in re.finditer(r"^ (\S+) (\\\S+ |[A-Za-z_][\w$]*) \(", self.text, re.M)}

    def span(self, name):
        if name not in self.starts:
            raise CheckError(f"flop {name.strip()} not found in {self.path}")
        start = self.starts[name]
        return start, self.text.find(");", start)

    def instance(self, name):
        start, end = self.span(name)
        return self.text[start:end]

    def scan_input(self, name):
        pins = re.findall(r"\.SI\(([^()]*)\)", self.instance(name))
        if len(pins) != 1:
            raise CheckError(f"flop {name.strip()} has no single SI pin in {self.path}")
        return pins[0]


def chain_polarity(netlist, chains):
    """Whether each chain inverts, from its stitched flops: every flop that drives the next scan
    input from QN alone inverts once."""
    polarity = []
    for index, chain in enumerate(chains):
        inversions = 0
        for flop in chain["flops"]:
            name = verilog_name(flop)
            pins = set(re.findall(r"\.(\w+)\(", netlist.instance(name)))
            if "SI" not in pins:
                raise CheckError(f"chain {index}: {name.strip()} is not a scan flop in {netlist.path}")
            if "QN" in pins and "Q" not in pins:
                inversions += 1
            elif "Q" not in pins:
                raise CheckError(f"chain {index}: {name.strip()} has neither Q nor QN connected")
        polarity.append(inversions % 2)
    return polarity


def read_case(case_file):
    """Fault case: a fault kind (cut when none is given), a chain and a flop, or two chains for a swap."""
    text = need(case_file, "scan fault case").read_text()
    fields = dict(re.findall(r"^(fault|chain|flop|other)\s+(\w+)\s*$", text, re.M))
    kind = fields.get("fault", "cut")
    wanted = {"cut": ("chain", "flop"), "invert": ("chain", "flop"), "swap": ("chain", "other")}
    if kind not in wanted or any(key not in fields for key in wanted[kind]):
        raise CheckError(f"{case_file} is no cut, invert or swap case")
    return kind, {key: int(fields[key]) for key in wanted[kind]}


def plant_fault(netlist, chains, case_file, work):
    """Copy of the netlist with the fault of the case file: a scan input tied low (cut), an
    inverter in front of a scan input (invert), or the first flops of two chains taking each
    other's scan input (swap)."""
    kind, case = read_case(case_file)
    for key in ("chain", "other"):
        if key in case and case[key] >= len(chains):
            raise CheckError(f"{case_file}: no chain {case[key]}")
    if "flop" in case and case["flop"] >= chains[case["chain"]]["length"]:
        raise CheckError(f"{case_file}: chain {case['chain']} has no flop {case['flop']}")

    text = netlist.text
    if kind == "swap":
        edits = []
        for this, that in ((case["chain"], case["other"]), (case["other"], case["chain"])):
            name = verilog_name(chains[this]["flops"][0])
            edits.append((netlist.span(name), netlist.scan_input(verilog_name(chains[that]["flops"][0]))))
        for (start, end), net in sorted(edits, reverse=True):
            text = text[:start] + re.sub(r"\.SI\([^()]*\)", lambda _: f".SI({net})", text[start:end]) + text[end:]
        what = f"first flops of chains {case['chain']} and {case['other']} take each other's scan input"
    else:
        name = verilog_name(chains[case["chain"]]["flops"][case["flop"]])
        start, end = netlist.span(name)
        if kind == "cut":
            instance = re.sub(r"\.SI\([^()]*\)", ".SI(1'b0)", text[start:end])
            what = f"scan input of chain {case['chain']} flop {case['flop']} ({name.strip()}) tied low"
        else:
            source = netlist.scan_input(name)
            instance = re.sub(r"\.SI\([^()]*\)", ".SI(scan_case_inverted)", text[start:end])
            what = f"inverter in front of the scan input of chain {case['chain']} flop {case['flop']} ({name.strip()})"
        text = text[:start] + instance + text[end:]
        if kind == "invert":
            line = text.rfind("\n", 0, start) + 1
            text = (text[:line] + " wire scan_case_inverted;\n INVx1_ASAP7_75t_R scan_case_inverter (.A(" + source +
                    "),\n    .Y(scan_case_inverted));\n" + text[line:])

    copy = work / f"{kind}_netlist.v"
    copy.write_text(text)
    print(f"{what} in {copy}")
    return copy


def scan_check(args):
    chains = read_chains(args.chains)
    if len(chains) != 16:
        raise CheckError(f"{args.chains} lists {len(chains)} chains, not 16")
    netlist = Netlist(args.netlist)
    polarity = chain_polarity(netlist, chains)
    work = Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    netlist_file = plant_fault(netlist, chains, args.fault, work) if args.fault else netlist.path
    for model in args.models:
        need(model, "simulation model")
    plusargs = [f"+chain{index}={chain['length']}" for index, chain in enumerate(chains)]
    plusargs += [f"+invert{index}={value}" for index, value in enumerate(polarity)]
    status, log = simulate(work, "scan_shift_tb", args.models + [netlist_file, args.bench], plusargs, args.timeout)
    line = verdict(log, "SCAN")
    if line is None:
        raise CheckError(f"the simulation ended without a verdict (exit {status}), see {work}/sim.log")
    faults = []
    for row in log.splitlines():
        if row.startswith("chain "):
            print(row)
        found = re.match(r"chain (\d+): .* wrong; it (.*)$", row)
        if found:
            faults.append(f"chain {found.group(1)} {found.group(2)}")
    flops = sum(chain["length"] for chain in chains)
    if line.startswith("SCAN PASS") and status == 0:
        return (f"PASS scan shift: 16 chains, {flops} flops, each pattern out after exactly its chain length, "
                f"{sum(polarity)} chains inverted as stitched ({args.netlist})")
    reason = line[len("SCAN FAIL: "):]
    if faults:
        reason += " (" + "; ".join(faults) + ")"
    return f"FAIL scan shift: {reason} ({args.netlist}, exit {status})"


# Memory BIST

MACROS = [(f"scoreboard way {way}", f"g_way[{way}].") for way in range(8)] + [
    ("descriptor store bank 0 low", "g_bank[0].u_low."),
    ("descriptor store bank 0 high", "g_bank[0].u_high."),
    ("descriptor store bank 1 low", "g_bank[1].u_low."),
    ("descriptor store bank 1 high", "g_bank[1].u_high."),
    ("open list heads", "u_list_heads.u_open."),
    ("closing list heads", "u_list_heads.u_closing."),
]


def cut_fail_bit(netlist, case_file, work):
    """Copy of the netlist in which one mbist_fail output reads 0, as the case file says."""
    found = re.search(r"^bit\s+(\d+)\s*$", need(case_file, "fail port case").read_text(), re.M)
    if not found or int(found.group(1)) >= len(MACROS):
        raise CheckError(f"{case_file} names no mbist_fail bit from 0 to {len(MACROS) - 1}")
    bit = int(found.group(1))
    text = need(netlist, "netlist").read_text()
    port = f"mbist_fail[{bit}]"
    drivers = re.findall(r"\.\w+\(" + re.escape(port) + r"\)", text)
    if len(drivers) != 1:
        raise CheckError(f"{port} is connected to {len(drivers)} cell pins in {netlist}, not one")
    text = text.replace(drivers[0], drivers[0].replace(port, "mbist_fail_cut"))
    end = text.rfind("endmodule")
    text = text[:end] + f" wire mbist_fail_cut;\n assign {port} = 1'b0;\n" + text[end:]
    copy = work / "cut_netlist.v"
    copy.write_text(text)
    print(f"{port} ({MACROS[bit][0]}) tied low in {copy}")
    return copy


def mbist_run(args, work, netlist, name, target, expected):
    plusargs = [f"+expect_fail={expected:04x}"] + ([f"+sram_fault={target}"] if target else [])
    status, log = simulate(work, "mbist_tb", args.models + [netlist, args.bench], plusargs, args.timeout, threads=1)
    line = verdict(log, "MBIST")
    planted = len(re.findall(r"^SRAM fault planted in ", log, re.M))
    if line is None:
        return f"{name}: no verdict (exit {status}), see {work}/sim.log"
    if planted != (1 if target else 0):
        return f"{name}: the fault went into {planted} macros, see {work}/sim.log"
    if line.startswith("MBIST PASS") and status == 0:
        return None
    return f"{name}: {line[len('MBIST FAIL: '):]}"


def mbist_check(args):
    netlist = need(args.netlist, "netlist")
    work = Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    if args.cut:
        netlist = cut_fail_bit(netlist, args.cut, work)
    for model in args.models:
        need(model, "simulation model")

    # One run without a fault, then one run for each macro with a stuck cell in it alone
    runs = [("no fault", work / "clean", None, 0)]
    runs += [(f"fault in {name}", work / f"fault_{bit}", target, 1 << bit) for bit, (name, target) in enumerate(MACROS)]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(lambda run: mbist_run(args, run[1], netlist, run[0], run[2], run[3]), runs))

    for (name, _, _, _), outcome in zip(runs, outcomes):
        print(outcome or f"{name}: as expected")
    cycles = re.search(r"done after (\d+) cycles", (work / "clean" / "sim.log").read_text(errors="replace"))
    failures = [outcome for outcome in outcomes if outcome]
    if failures:
        return f"FAIL MBIST: {len(failures)} of {len(runs)} runs wrong: {'; '.join(failures)} ({args.netlist})"
    return (f"PASS MBIST: all {len(MACROS)} macros pass March C- in {cycles.group(1) if cycles else '?'} cycles, "
            f"and a stuck cell in each is flagged on its own mbist_fail bit alone ({args.netlist})")


# Four-state check

def xcheck(args):
    work = Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    sources = [need(name, "source") for name in args.sources]
    if args.patch:
        sources = patched_copy(sources, need(args.patch, "patch"), work)
    for model in args.models:
        need(model, "simulation model")
    status, log = simulate(work, "xcheck_tb", args.models + sources + [args.bench], [f"+seed={args.seed}"], args.timeout)
    line = verdict(log, "XCHECK")
    if line is None:
        raise CheckError(f"the simulation ended without a verdict (exit {status}), see {work}/sim.log")
    for row in log.splitlines():
        if row.startswith(("unknown ", "journal words", "MBIST ended")):
            print(row)
    if line.startswith("XCHECK PASS") and status == 0:
        return f"PASS four-state {args.name}: {line[len('XCHECK PASS: '):]}"
    return f"FAIL four-state {args.name}: {line[len('XCHECK FAIL: '):]} (exit {status})"


def patched_copy(sources, patch, work):
    """Copies of the sources under work/src, with the patch applied; a patch that does not apply fails."""
    root = work / "src"
    copies = []
    for source in sources:
        copy = root / source
        copy.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, copy)
        copies.append(copy)
    result = subprocess.run(["patch", "-p1", "-d", str(root), "-i", str(patch.resolve())],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"{patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
    return copies


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="check", required=True)

    scan = commands.add_parser("scan", help="shift a pattern through every chain of a netlist")
    scan.add_argument("--netlist", required=True)
    scan.add_argument("--chains", required=True, help="chain report of the scan stitching")
    scan.add_argument("--fault", help="case file of a cut, inverted or swapped chain, planted in a copy")
    scan.add_argument("--bench", default="tb/scan_shift_tb.sv")

    bist = commands.add_parser("mbist", help="memory BIST of a netlist, without a fault and with one in each macro")
    bist.add_argument("--netlist", required=True)
    bist.add_argument("--cut", help="case file naming an mbist_fail bit tied low in a copy")
    bist.add_argument("--jobs", type=int, default=4, help="runs at a time")
    bist.add_argument("--bench", default="tb/mbist_tb.sv")

    four = commands.add_parser("xcheck", help="four-state run in which no control output may be unknown")
    four.add_argument("--name", required=True, help="what is simulated, for the result line")
    four.add_argument("--sources", nargs="+", required=True, help="RTL files or a netlist")
    four.add_argument("--patch", help="patch applied to copies of the sources")
    four.add_argument("--seed", type=int, default=1)
    four.add_argument("--bench", default="tb/xcheck_tb.sv")

    for command in (scan, bist, four):
        command.add_argument("--models", nargs="*", default=[], help="cell and macro simulation models")
        command.add_argument("--work", required=True)
        command.add_argument("--result")
        command.add_argument("--timeout", type=int, default=1800, help="seconds")

    args = parser.parse_args()
    checks = {"scan": (scan_check, "scan shift"), "mbist": (mbist_check, "MBIST"), "xcheck": (xcheck, "four-state")}
    check, name = checks[args.check]
    try:
        line = check(args)
    except CheckError as error:
        name = f"{name} {args.name}" if args.check == "xcheck" else name
        line = f"FAIL {name}: {error}"
    write_result(args.result, line)
    return 0 if line.startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
