#!/usr/bin/env python3
"""Tie output bits of a flat netlist to a constant, for the equivalence of a patched netlist with its base."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--outputs", nargs="+", required=True, help="bits such as err_status[5]")
    parser.add_argument("--value", type=int, choices=(0, 1), default=0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    for bit in args.outputs:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", bit)
        if not match:
            sys.exit(f"tie_outputs: {bit} is not NAME[INDEX]")
        port, index = match.group(1), match.group(2)
        pattern = re.compile(r"\.(\w+)\(\s*" + re.escape(port) + r"\[" + index + r"\]\s*\)")
        drivers = pattern.findall(text)
        if not drivers:
            assigns = re.findall(r"assign\s+" + re.escape(port) + r"\[" + index + r"\]\s*=", text)
            sys.exit(f"tie_outputs: {bit} has no cell pin in {args.netlist}"
                     + (" (it is assigned)" if assigns else ""))
        # The driving pins move to a new net, and the port bit is tied.
        spare = f"tied_{port}_{index}"
        text = pattern.sub(lambda m: f".{m.group(1)}({spare})", text)
        text = re.sub(r"(\n\s*wire\s)", f"\n  wire {spare};\n  assign {port}[{index}] = 1'b{args.value};\\1", text, count=1)
        print(f"tie_outputs: {bit} tied to {args.value}, {len(drivers)} pins moved to {spare}")
    open(args.out, "w").write(text)


if __name__ == "__main__":
    main()
