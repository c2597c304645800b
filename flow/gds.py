import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream the final DEF to GDS with the kit's cell layouts.")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cell-gds", nargs="+", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--tech", required=True)
    args = parser.parse_args()

    # LEF paths are given absolute, since a technology file's own LEF list counts from the DEF's folder
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.map_file = os.path.abspath(args.layer_map)
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top_index = layout.cell(args.top).cell_index()

    # the DEF reader's abstract cells are emptied and filled from the kit's layouts; vias stay
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.cell_gds:
        layout.read(path)

    result = db.Layout()
    result.dbu = layout.dbu
    top = result.create_cell(args.top)
    top.copy_tree(layout.cell(args.top))

    # every placed master needs its layout; empty cells deeper inside a macro's own layout are its business
    errors = 0
    for index in top.each_child_cell():
        cell = result.cell(index)
        if cell.is_empty() and not cell.name.startswith("VIA_"):
            print(f"error: cell {cell.name} has no layout")
            errors += 1
    for cell in result.top_cells():
        if cell.name != args.top:
            print(f"error: orphan cell {cell.name}")
            errors += 1
    if errors:
        return 1

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    result.write(args.gds_file + ".tmp", save)
    os.replace(args.gds_file + ".tmp", args.gds_file)
    print(f"{args.gds_file}: {sum(1 for _ in result.each_cell())} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
