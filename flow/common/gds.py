import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the kit's cell layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lyt", required=True, help="the platform's KLayout technology, for its layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--allow-empty", default="fakeram.*", help="cells that have no layout (black boxes)")
    args = parser.parse_args()

    # DEF WITH ABSOLUTE LEF PATHS
    # The technology file names its LEF relative to the DEF's folder, and a
    # DEF read from elsewhere then loses its vias with only a warning.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # CELL LAYOUTS
    # The abstracts that the LEF gave are cleared, so each cell takes its
    # shapes from the kit's GDS. Vias from the DEF stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    streamed = db.Layout()
    streamed.dbu = layout.dbu
    streamed.create_cell(args.top).copy_tree(layout.cell(args.top))

    errors = 0
    allowed = re.compile(args.allow_empty)
    for cell in streamed.each_cell():
        if cell.is_empty() and not allowed.match(cell.name):
            print(f"gds: {cell.name} has no layout")
            errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"gds: {cell.name} is placed nowhere")
            errors += 1
    vias = sum(1 for cell in streamed.each_cell() if cell.name.startswith("VIA"))
    if vias == 0:
        print("gds: the layout holds no vias")
        errors += 1
    if errors:
        sys.exit(1)

    streamed.write(args.out)
    print(f"gds: {args.out}, {streamed.cells()} cells, {vias} via cells")


if __name__ == "__main__":
    main()
