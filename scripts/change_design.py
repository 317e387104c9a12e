#!/usr/bin/env python3
"""Write a change's design descriptions from the patched copies of design.json and design_1g.json.

Every path that names a copied file is moved into the change's source folder, so that sign-off
reads the patched RTL, testbench and specification.
"""

import argparse
import json
import os
import sys


def relocate(value, src):
    if isinstance(value, str):
        copied = os.path.join(src, value)
        return copied if value and os.path.exists(copied) else value
    if isinstance(value, list):
        return [relocate(item, src) for item in value]
    if isinstance(value, dict):
        return {key: relocate(item, src) for key, item in value.items()}
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--src", required=True, help="the change's patched copies")
    parser.add_argument("--out", required=True, help="folder for the design descriptions")
    args = parser.parse_args()

    for name in ("design.json", "design_1g.json"):
        with open(os.path.join(args.src, name)) as handle:
            design = json.load(handle)
        moved = relocate({key: design[key] for key in ("files", "bench", "spec", "model")}, args.src)
        for key in ("files", "spec", "model"):
            if moved[key] == design[key]:
                sys.exit(f"change_design: {key} of {name} names no copied file")
        design.update(moved)
        with open(os.path.join(args.out, name), "w") as handle:
            json.dump(design, handle, indent=2)
            handle.write("\n")
        print(f"change_design: wrote {os.path.join(args.out, name)}")


if __name__ == "__main__":
    main()
