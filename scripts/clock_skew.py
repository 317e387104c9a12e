#!/usr/bin/env python3
"""Clock skew at flops at the slow, typical and fast corners, from a database after the clock tree."""

import argparse
import os
import shlex
import subprocess
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")


# The timer reports one worst arrival over all loaded corners, so each corner gets a session
# of its own.
def run_corner(args, corner, work):
    command = shlex.split(os.environ.get("LAYOUT", "")) + ["scripts/clock_skew.tcl"]
    if len(command) < 2:
        raise RuntimeError("LAYOUT does not name the layout command")
    environment = dict(os.environ, SKEW_DB=args.db, SKEW_CORNER=corner, SKEW_SDC=" ".join(args.sdc),
                       THREADS=str(args.threads))
    log = work / f"{corner}.log"
    try:
        with open(log, "w") as out:
            status = subprocess.run(command, env=environment, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"{corner} corner timed out after {args.timeout} s, see {log}")
    lines = [line.split()[1:] for line in log.read_text(errors="replace").splitlines() if line.startswith("skew: ")]
    faults = [" ".join(fields[1:]) for fields in lines if fields[0] == "fault"]
    if faults:
        raise RuntimeError(faults[0])
    if status != 0:
        raise RuntimeError(f"{corner} corner ended with exit {status}, see {log}")
    figures = {}
    for fields in lines:
        if fields[0] == "sram":
            figures[("sram", fields[2])] = (int(fields[3]), float(fields[4]), float(fields[5]))
        elif fields[0] == corner:
            figures[fields[1]] = (int(fields[2]), float(fields[3]), float(fields[4]), float(fields[5]), fields[6], fields[7])
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="database after the clock tree (.odb or .def)")
    parser.add_argument("--sdc", nargs="+", default=["constraints/grade_1g.sdc", "constraints/func.sdc"],
                        help="constraints, the speed grade's file first")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--limit-ps", type=float, default=80.0)
    parser.add_argument("--work", required=True)
    parser.add_argument("--result")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a corner")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        if not Path(args.db).is_file():
            raise RuntimeError(f"no database after the clock tree: {args.db} is missing")
        skews = {}
        for corner in CORNERS:
            figures = run_corner(args, corner, work)
            if args.clock not in figures:
                raise RuntimeError(f"{corner} corner gave no figure for {args.clock}")
            for clock, value in sorted(figures.items(), key=str):
                if isinstance(clock, tuple):
                    print(f"{corner}: SRAM clock pins on {clock[1]}: {value[0]} macros, arrival {value[1]:.1f} to {value[2]:.1f} ps")
                else:
                    print(f"{corner}: {clock}: {value[0]} flops, arrival {value[1]:.1f} to {value[2]:.1f} ps, "
                          f"skew {value[3]:.1f} ps ({value[4]} to {value[5]})")
            skews[corner] = figures[args.clock][3]
        worst = max(skews.values())
        figures = ", ".join(f"{skews[corner]:.1f} ps {corner}" for corner in CORNERS)
        verdict = "PASS" if worst <= args.limit_ps else "FAIL"
        line = f"{verdict} {args.clock} skew at flops: {figures} (limit {args.limit_ps:g} ps, {args.db})"
    except RuntimeError as error:
        line = f"FAIL {args.clock} skew at flops: {error}"

    print(line)
    if args.result:
        Path(args.result).write_text(line + "\n")
    return 0 if line.startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
