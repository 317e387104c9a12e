#!/usr/bin/env python3
"""One simulation of the clock gating checks, judged by its verdict line."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from sim_checks import CheckError, need, simulate, verdict, write_result  # noqa: E402


def reference_copy(commit, prefix, work):
    """The RTL of an earlier commit, read from git, with every module and package name prefixed
    so that it can be elaborated beside the current RTL."""
    listing = subprocess.run(["git", "ls-tree", "--name-only", commit, "rtl/"], capture_output=True, text=True)
    if listing.returncode != 0:
        raise CheckError(f"git cannot list rtl/ at {commit}: {listing.stderr.strip() or listing.stdout.strip()}")
    names = [name for name in listing.stdout.split() if name.endswith((".sv", ".v"))]
    if not names:
        raise CheckError(f"commit {commit} holds no RTL files")
    texts = {}
    for name in names:
        shown = subprocess.run(["git", "show", f"{commit}:{name}"], capture_output=True, text=True)
        if shown.returncode != 0:
            raise CheckError(f"git show {commit}:{name} failed: {shown.stderr.strip()}")
        texts[name] = shown.stdout
    declared = set()
    for text in texts.values():
        declared.update(re.findall(r"^\s*(?:module|package)\s+(\w+)", text, re.M))
    if "piculet_cgj" not in declared:
        raise CheckError(f"no module piculet_cgj in rtl/ at {commit}")
    pattern = re.compile(r"\b(" + "|".join(sorted(declared, key=len, reverse=True)) + r")\b")
    root = work / "reference"
    root.mkdir(parents=True, exist_ok=True)
    copies = []
    # the package goes first, as in the current file list
    for name in sorted(names, key=lambda item: (not item.endswith("_pkg.sv"), item)):
        copy = root / Path(name).name
        copy.write_text(pattern.sub(lambda found: prefix + found.group(1), texts[name]))
        copies.append(copy)
    print(f"reference RTL of {commit}: {len(copies)} files, {len(declared)} modules and packages prefixed {prefix}")
    return copies


def patched_copy(sources, patch, work):
    """Copies of the sources as work/src/rtl/NAME, wherever they lie, with the patch applied;
    a patch that does not apply fails."""
    root = work / "src"
    (root / "rtl").mkdir(parents=True, exist_ok=True)
    copies = []
    for source in sources:
        copy = root / "rtl" / source.name
        if copy.exists():
            raise CheckError(f"two sources named {source.name}")
        shutil.copyfile(source, copy)
        copies.append(copy)
    result = subprocess.run(["patch", "-p1", "-d", str(root), "-i", str(patch.resolve())], capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"{patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
    return copies


def run(args):
    work = Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    sources = [need(name, "source") for name in args.sources]
    if args.patch:
        sources = patched_copy(sources, need(args.patch, "patch"), work)
    if args.reference:
        sources = reference_copy(args.reference, args.reference_prefix, work) + sources
    for name in args.models + args.bench:
        need(name, "simulation model or testbench")
    if args.random_start is not None:
        os.environ["SIM_RANDOM_START"] = str(args.random_start)
        os.environ["SIM_RANDOM_MODULE"] = args.random_module
    plusargs = [f"+{item}" for item in args.plusargs]
    status, log = simulate(work, args.top, args.models + sources + args.bench, plusargs, args.timeout)
    if args.show:
        for row in log.splitlines():
            if re.match(args.show, row):
                print(row)
    line = verdict(log, args.tag)
    if line is None:
        raise CheckError(f"the simulation ended without a verdict (exit {status}), see {work}/sim.log")
    text = line[len(f"{args.tag} PASS"):].lstrip(": ")
    if not text:
        summary = [row for row in log.splitlines() if row.startswith(args.summary)] if args.summary else []
        text = summary[-1] if summary else "no summary line"
    if line.startswith(f"{args.tag} PASS") and status == 0:
        return f"PASS {args.name}: {text}"
    text = line[len(f"{args.tag} FAIL"):].lstrip(": ")
    return f"FAIL {args.name}: {text} (exit {status}, see {work}/sim.log)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="what is checked, for the result line")
    parser.add_argument("--top", required=True)
    parser.add_argument("--sources", nargs="+", required=True, help="RTL files")
    parser.add_argument("--bench", nargs="+", required=True, help="testbench files, after the RTL")
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro simulation models")
    parser.add_argument("--plusargs", nargs="*", default=[], help="plusargs without the +")
    parser.add_argument("--tag", required=True, help="the verdict line starts with TAG PASS or TAG FAIL")
    parser.add_argument("--patch", help="patch applied to copies of the sources")
    parser.add_argument("--reference", help="commit whose RTL is added with prefixed names")
    parser.add_argument("--reference-prefix", default="r101_")
    parser.add_argument("--random-start", type=int, help="seed of a random start state of every register")
    parser.add_argument("--random-module", default="piculet_cgj", help="module whose registers start at random")
    parser.add_argument("--show", help="log lines matching this are printed")
    parser.add_argument("--summary", default="clk cycles", help="start of the line that sums up a run whose verdict has no text")
    parser.add_argument("--work", required=True)
    parser.add_argument("--result")
    parser.add_argument("--timeout", type=int, default=60, help="seconds")
    args = parser.parse_args()
    try:
        line = run(args)
    except CheckError as error:
        line = f"FAIL {args.name}: {error}"
    write_result(args.result, line)
    return 0 if line.startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
