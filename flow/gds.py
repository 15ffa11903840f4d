"""Merges the routed DEF with the cell layouts of the kit into one GDS."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell LEFs")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files with the cell layouts")
    parser.add_argument("--empty", default="", help="regular expression of cells that have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # DEF reader settings
    # The LEF paths of the technology file count from the DEF's folder, and a LEF that is
    # not found only costs a warning and the vias, so every LEF is named by its full path.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None or len(layout.top_cells()) != 1:
        sys.exit(f"the DEF gives no single top cell {args.top}")

    # Cell layouts
    # Each cell is copied unchanged from the first file that holds it. A cell without a
    # layout stays an empty cell of its name, and only where --empty allows it.
    libraries = []
    for path in args.cells:
        library = db.Layout()
        library.read(path)
        if abs(library.dbu - layout.dbu) > 1e-9:
            sys.exit(f"{path} has a unit of {library.dbu} um, the DEF {layout.dbu} um")
        libraries.append(library)

    copied = 0
    empty = []
    missing = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or not cell.is_ghost_cell():
            continue
        source = next((library.cell(cell.name) for library in libraries if library.has_cell(cell.name)), None)
        if source is not None:
            cell.copy_tree(source)
            cell.ghost_cell = False
            copied += 1
        elif args.empty and re.fullmatch(args.empty, cell.name):
            cell.ghost_cell = False
            empty.append(cell.name)
        else:
            missing.append(cell.name)
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")

    layout.write(args.output)
    print(f"{args.output}: {copied} cells from the kit, empty: {' '.join(sorted(empty)) or 'none'}")


if __name__ == "__main__":
    main()
