import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the layouts of its cells.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell LEFs")
    parser.add_argument("--gds", action="append", default=[], help="GDS files with the cell layouts")
    parser.add_argument("--allow-empty", default="", help="cells that may stay without a layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.tech] + args.lef + args.gds:
        if not os.path.isfile(path):
            print(f"ERROR: {path} does not exist")
            return 1

    # LEF paths are given whole, since the technology file counts its own
    # from the DEF's folder and a DEF elsewhere would lose its vias.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"ERROR: no cell {args.top} in {args.def_file}")
        return 1

    # CELL LAYOUTS
    # The abstracts from the LEF are cleared and the GDS files fill the
    # cells by name. Via cells made from the DEF keep their shapes.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    # CHECKS
    errors = 0
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            empty += 1
            if allowed is not None and allowed.fullmatch(cell.name):
                print(f"note: {cell.name} has no layout and stays a black box")
            else:
                print(f"ERROR: {cell.name} has no layout")
                errors += 1
    for cell in merged.each_cell():
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"ERROR: {cell.name} is not placed under {args.top}")
            errors += 1

    merged.write(args.out)
    print(f"merged {merged.cells()} cells into {args.out}, {empty} without a layout, {errors} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
