"""Stream a routed DEF to GDS with the standard cells' own layouts.

Run as: python gds_merge.py --lyt KIT.lyt --lef TECH.lef [--lef CELLS.lef ...]
        --gds CELLS.gds [--gds ...] --def BLOCK.def --out BLOCK.gds
"""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--empty", action="append", default=[],
                        help="masters that have no layout and stay empty cells")
    parser.add_argument("--marker", required=True,
                        help="part of the name of every library cell, each of which needs its layout")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config

    # LEF paths are given absolute, since the kit's technology file counts them
    # from the DEF's folder.
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False

    cells = []
    for path in args.gds:
        layout = db.Layout()
        layout.read(path)
        cells.append(layout)
    config.macro_layouts = cells
    config.macro_resolution_mode = 0
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    if top is None:
        sys.exit(f"gds_merge: no top cell in {args.def_file}")

    # A master without a layout would otherwise carry its LEF abstract.
    emptied = 0
    for name in args.empty:
        cell = layout.cell(name)
        if cell is not None:
            cell.clear_shapes()
            emptied += 1

    missing = []
    layout_names = {cell.name for layout_cells in cells for cell in layout_cells.each_cell()}
    for index in top.each_child_cell():
        name = layout.cell(index).name
        if args.marker in name and name not in layout_names:
            missing.append(name)
    if missing:
        sys.exit("gds_merge: no layout for " + ", ".join(sorted(missing)[:20]))

    layout.write(args.out)
    print(f"gds_merge: {top.name}, {top.child_instances()} instances, "
          f"{len(args.empty)} masters without layout ({emptied} used), written to {args.out}")


if __name__ == "__main__":
    main()
