#!/usr/bin/env python3
"""Scan shift through every chain of a netlist, and the four-state check of the control outputs."""

import argparse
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


def simulate(work, top, files, plusargs, timeout):
    runner = os.environ.get("SIM_RUN")
    if not runner:
        raise CheckError("SIM_RUN does not name the simulation command")
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / "files.f"
    file_list.write_text("".join(f"{Path(name).resolve()}\n" for name in files))
    log = work / "sim.log"
    command = [runner, top, str(file_list.resolve()), "-"] + plusargs
    (work / "sim.cmd").write_text(" ".join(command) + "\n")
    try:
        with open(log, "w") as out:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode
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


def cut_chain(netlist, chains, case_file, work):
    """Copy of the netlist with the scan input of one flop tied low, as the case file says."""
    fields = dict(re.findall(r"^(chain|flop)\s+(\d+)\s*$", need(case_file, "cut case").read_text(), re.M))
    if "chain" not in fields or "flop" not in fields:
        raise CheckError(f"{case_file} names no chain and flop")
    chain, flop = int(fields["chain"]), int(fields["flop"])
    if chain >= len(chains) or flop >= chains[chain]["length"]:
        raise CheckError(f"{case_file}: chain {chain} has no flop {flop}")
    name = verilog_name(chains[chain]["flops"][flop])
    text = netlist.read_text()
    start = text.find(" " + name + " (")
    if start < 0:
        raise CheckError(f"flop {name.strip()} not found in {netlist}")
    end = text.find(");", start)
    instance = text[start:end]
    cut, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", instance)
    if count != 1:
        raise CheckError(f"flop {name.strip()} has no single SI pin")
    copy = work / "cut_netlist.v"
    copy.write_text(text[:start] + cut + text[end:])
    print(f"scan input of chain {chain} flop {flop} ({name.strip()}) tied low in {copy}")
    return copy


def scan_check(args):
    chains = read_chains(args.chains)
    if len(chains) != 16:
        raise CheckError(f"{args.chains} lists {len(chains)} chains, not 16")
    netlist = need(args.netlist, "netlist")
    work = Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    if args.cut:
        netlist = cut_chain(netlist, chains, args.cut, work)
    for model in args.models:
        need(model, "simulation model")
    plusargs = [f"+chain{index}={chain['length']}" for index, chain in enumerate(chains)]
    status, log = simulate(work, "scan_shift_tb", args.models + [netlist, args.bench], plusargs, args.timeout)
    line = verdict(log, "SCAN")
    if line is None:
        raise CheckError(f"the simulation ended without a verdict (exit {status}), see {work}/sim.log")
    for row in log.splitlines():
        if row.startswith("chain "):
            print(row)
    flops = sum(chain["length"] for chain in chains)
    if line.startswith("SCAN PASS") and status == 0:
        return f"PASS scan shift: 16 chains, {flops} flops, each pattern out after exactly its chain length ({args.netlist})"
    return f"FAIL scan shift: {line[len('SCAN FAIL: '):]} ({args.netlist}, exit {status})"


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
    scan.add_argument("--cut", help="case file naming a chain and flop whose scan input is tied low")
    scan.add_argument("--bench", default="tb/scan_shift_tb.sv")

    four = commands.add_parser("xcheck", help="four-state run in which no control output may be unknown")
    four.add_argument("--name", required=True, help="what is simulated, for the result line")
    four.add_argument("--sources", nargs="+", required=True, help="RTL files or a netlist")
    four.add_argument("--patch", help="patch applied to copies of the sources")
    four.add_argument("--seed", type=int, default=1)
    four.add_argument("--bench", default="tb/xcheck_tb.sv")

    for command in (scan, four):
        command.add_argument("--models", nargs="*", default=[], help="cell and macro simulation models")
        command.add_argument("--work", required=True)
        command.add_argument("--result")
        command.add_argument("--timeout", type=int, default=1800, help="seconds")

    args = parser.parse_args()
    try:
        line = scan_check(args) if args.check == "scan" else xcheck(args)
    except CheckError as error:
        name = "scan shift" if args.check == "scan" else f"four-state {args.name}"
        line = f"FAIL {name}: {error}"
    write_result(args.result, line)
    return 0 if line.startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
