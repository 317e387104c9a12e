#!/usr/bin/env python3
"""Crossing and reset assertion bounds of one mode at one speed grade, as the timer holds them."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

CLOCKS = ("clk", "rclk")
RESETS = {"rst_n": "clk", "rrst_n": "rclk"}
GETTERS = {"get_clocks": "clock", "get_ports": "port", "get_pins": "pin", "get_cells": "cell", "get_nets": "net"}
# write_sdc rounds every figure to four decimals, and a reset bound doubles that rounding.
ROUNDING = 2.5e-4


class CheckError(Exception):
    pass


class Unparsed(Exception):
    pass


def write_constraints(args, work):
    command = shlex.split(os.environ.get("LAYOUT", "")) + ["scripts/check_bounds.tcl"]
    if len(command) < 2:
        raise CheckError("LAYOUT does not name the layout command")
    written = work / "timed.sdc"
    written.unlink(missing_ok=True)
    environment = dict(os.environ, BOUNDS_DB=args.db, BOUNDS_SDC=" ".join(args.sdc), BOUNDS_OUT=str(written),
                       THREADS=str(args.threads))
    log = work / "write_sdc.log"
    try:
        with open(log, "w") as out:
            status = subprocess.run(command, env=environment, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"reading the constraints timed out after {args.timeout} s, see {log}")
    text = log.read_text(errors="replace")
    if status != 0:
        raise CheckError(f"reading the constraints ended with exit {status}, see {log}")

    # A constraint that matched nothing would drop out of the written file unnoticed.
    faults = os.environ.get("LAYOUT_LOG_FAULTS", "")
    if not faults:
        raise CheckError("LAYOUT_LOG_FAULTS does not give the layout tool's messages for unmatched constraints")
    matched = [line for line in text.splitlines() if re.search(faults, line)]
    if matched:
        raise CheckError(f"the layout tool flagged a constraint: {matched[0].strip()}")
    if not written.is_file():
        raise CheckError(f"no constraints were written, see {log}")
    return written.read_text(errors="replace")


# Commands of a Tcl file, with continued lines joined and comments dropped
def commands(text):
    joined = re.sub(r"\\\n", " ", text)
    return [" ".join(line.split()) for line in joined.splitlines() if line.strip() and not line.strip().startswith("#")]


# Words of a command at the outer level, keeping bracketed and braced groups whole
def words(command):
    found = []
    current = ""
    depth = 0
    for char in command:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
            if depth < 0:
                raise Unparsed("unbalanced brackets")
        if char.isspace() and depth == 0:
            if current:
                found.append(current)
            current = ""
        else:
            current += char
    if depth != 0:
        raise Unparsed("unbalanced brackets")
    if current:
        found.append(current)
    return found


# (kind, name) of every object in a word such as [get_clocks {clk}] or [list [get_ports {a}] ...]
def objects(word):
    if not (word.startswith("[") and word.endswith("]")):
        raise Unparsed(f"object list {word}")
    inner = words(word[1:-1])
    if not inner:
        raise Unparsed(f"object list {word}")
    if inner[0] == "list":
        return [item for part in inner[1:] for item in objects(part)]
    if inner[0] not in GETTERS:
        raise Unparsed(f"object list {word}")
    names = []
    for part in inner[1:]:
        if part.startswith("{") and part.endswith("}"):
            names += part[1:-1].split()
        elif part.startswith("-") or any(char in part for char in "[]{}$\\\""):
            raise Unparsed(f"object list {word}")
        else:
            names.append(part)
    if not names:
        raise Unparsed(f"object list {word}")
    return [(GETTERS[inner[0]], name) for name in names]


def number(word):
    try:
        return float(word)
    except ValueError:
        return None


# Flags, options with their objects, and the value of a timing exception
def exception(command, valued):
    flags, options, values = set(), {}, []
    items = words(command)[1:]
    index = 0
    while index < len(items):
        item = items[index]
        if number(item) is not None:
            values.append(number(item))
        elif item in valued:
            if index + 1 >= len(items) or item in options:
                raise Unparsed(f"option {item}")
            options[item] = objects(items[index + 1])
            index += 1
        elif item.startswith("-"):
            flags.add(item)
        else:
            raise Unparsed(f"word {item}")
        index += 1
    return flags, options, values


def check(text):
    periods = {}
    crossings = {}
    resets = {}
    faults = []

    for command in commands(text):
        name = command.split()[0]
        try:
            if name == "create_clock":
                items = words(command)
                if "-name" not in items[:-2] or "-period" not in items[:-2]:
                    raise Unparsed("no -name or -period")
                clock = items[items.index("-name") + 1].strip("{}")
                period = number(items[items.index("-period") + 1])
                if period is None:
                    raise Unparsed("period")
                if objects(items[-1]) != [("port", clock)]:
                    faults.append(f"{clock} is not created on its own port: {command}")
                if clock in periods:
                    faults.append(f"{clock} is created twice")
                periods[clock] = period

            elif name == "set_max_delay":
                flags, options, values = exception(command, {"-from", "-to", "-through"})
                if len(values) != 1 or flags - {"-ignore_clock_latency"}:
                    raise Unparsed("value or flags")
                value = values[0]
                sources = options.get("-from", [])
                targets = options.get("-to", [])
                if "-through" in options or not sources:
                    raise Unparsed("neither a crossing of clk and rclk nor a reset bound")
                if targets and all(kind == "clock" for kind, _ in sources + targets):
                    for _, source in sources:
                        for _, target in targets:
                            if {source, target} != set(CLOCKS):
                                raise Unparsed(f"from {source} to {target}")
                            crossings.setdefault((source, target), []).append(value)
                elif not targets and all(kind == "port" and port in RESETS for kind, port in sources):
                    for _, port in sources:
                        resets.setdefault(port, []).append(value)
                else:
                    raise Unparsed("neither a crossing of clk and rclk nor a reset bound")

            # A setup false path or a clock group takes a path out of its max delay, and the
            # check cannot tell which paths it reaches, so any such exception fails.
            elif name == "set_false_path":
                flags, _, _ = exception(command, {"-from", "-to", "-through"})
                if "-hold" not in flags or "-setup" in flags:
                    faults.append(f"false path that covers setup: {command}")
            elif name == "set_clock_groups":
                faults.append(f"clock groups: {command}")
        except Unparsed as error:
            faults.append(f"{name} that the check cannot read ({error}): {command}")

    for clock in CLOCKS:
        if clock not in periods:
            faults.append(f"no create_clock for {clock}")
    if faults:
        return faults, []

    shorter = min(periods[clock] for clock in CLOCKS)
    figures = []
    for source, target in ((CLOCKS[0], CLOCKS[1]), (CLOCKS[1], CLOCKS[0])):
        bounds = crossings.get((source, target))
        if not bounds:
            faults.append(f"no set_max_delay from {source} to {target}")
            continue
        worst = max(bounds)
        if worst > shorter + ROUNDING:
            faults.append(f"{source} to {target} {worst:g} ps is above the shorter period {shorter:g} ps")
        figures.append(f"{source} to {target} {worst:g} ps")
    for port, clock in RESETS.items():
        bounds = resets.get(port)
        if not bounds:
            faults.append(f"no set_max_delay from {port}")
            continue
        worst = max(bounds)
        limit = 2 * periods[clock]
        if worst > limit + ROUNDING:
            faults.append(f"{port} {worst:g} ps is above two {clock} periods, {limit:g} ps")
        figures.append(f"{port} {worst:g} ps")
    figures.append(f"periods clk {periods['clk']:g} ps and rclk {periods['rclk']:g} ps")
    return faults, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="any database of the block (.odb)")
    parser.add_argument("--sdc", nargs="+", required=True, help="constraints, the speed grade's file first")
    parser.add_argument("--name", required=True, help="mode and grade, for the result line")
    parser.add_argument("--work", required=True)
    parser.add_argument("--result")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    title = f"crossing and reset bounds, {args.name}"
    try:
        if not Path(args.db).is_file():
            raise CheckError(f"no database: {args.db} is missing")
        for sdc_file in args.sdc:
            if not Path(sdc_file).is_file():
                raise CheckError(f"no constraints: {sdc_file} is missing")
        faults, figures = check(write_constraints(args, work))
        if faults:
            line = f"FAIL {title}: " + ", ".join(faults)
        else:
            line = f"PASS {title}: " + ", ".join(figures) + f" ({' '.join(args.sdc)})"
    except (CheckError, OSError) as error:
        line = f"FAIL {title}: {error}"

    print(line)
    if args.result:
        Path(args.result).parent.mkdir(parents=True, exist_ok=True)
        Path(args.result).write_text(line + "\n")
    return 0 if line.startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
