"""Stream the routed DEF to GDS and merge in the cells' layouts, with KLayout."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform", default=platform)
    parser.add_argument("--macros", nargs="*", default=["fakeram_256x64", "fakeram7_64x28"])
    # The kit ships no layout for the SRAMs, so they stay empty cells (black boxes).
    parser.add_argument("--allow-empty", default=r"fakeram.*")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(os.path.join(args.platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options

    # LEFs by full path, because the technology file names them relative to the DEF's folder
    # and a DEF streamed from elsewhere would lose its vias.
    lef_dir = os.path.join(args.platform, "lef")
    lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    lefs += [os.path.join(lef_dir, f"{macro}.lef") for macro in args.macros]
    lefdef = options.lefdef_config
    lefdef.lef_files = lefs
    lefdef.read_lef_with_def = False
    # Cells come from their GDS, not from their LEF outlines.
    lefdef.macro_resolution_mode = 1
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")

    # Every cell but the vias takes its layout from GDS alone. What the LEF reader drew into a
    # macro (its pin and rail shapes) is cleared, because the deck would judge the rails'
    # ends against the router's wires at the macro's edge.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()

    # Cell layouts
    gds_dir = os.path.join(args.platform, "gds")
    for vt in ("L", "R", "SL"):
        layout.read(os.path.join(gds_dir, f"asap7sc7p5t_28_{vt}_220121a.gds"))

    # Library cells that the design does not use
    used = set(top.called_cells()) | {top.cell_index()}
    for index in [cell.cell_index() for cell in layout.each_cell()]:
        if index not in used:
            layout.delete_cell(index)

    empty = [layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty()]
    unexpected = [name for name in empty if not re.fullmatch(args.allow_empty, name)]
    if unexpected:
        sys.exit(f"merge_gds: no layout for {', '.join(sorted(unexpected))}")
    if empty:
        print(f"merge_gds: left empty: {', '.join(sorted(empty))}")

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"merge_gds: top cells {tops}, expected only {args.top}")

    layout.write(args.out)
    print(f"merge_gds: wrote {args.out} with {len(used)} cells")


if __name__ == "__main__":
    main()
