# GDS merge of the final layout

import argparse
import os
import re
import sys

import klayout.db as kdb


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a DEF with the kit's cell layouts into one GDS.")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file, whose LEF/DEF layer map is used")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--allow-empty", default="", help="pattern of the cells that have no layout")
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # Read the DEF with the platform's layer map
    # The LEFs are named by absolute path and no LEF is taken from the DEF's folder, because the technology
    # file's own paths count from the DEF and a DEF read from another folder then loses its vias.
    technology = kdb.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = kdb.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"gds: no cell {arguments.top} in {arguments.def_file}")
    print(f"gds: read {arguments.def_file}, {layout.cells()} cells")

    # Collect the names of the cells that the kit draws
    drawn = set()
    for path in arguments.cells:
        library = kdb.Layout()
        library.read(path)
        drawn.update(cell.name for cell in library.each_cell())
    empty_pattern = re.compile(arguments.allow_empty) if arguments.allow_empty else None

    # Empty the cells that come from LEF, keeping the vias of the DEF
    cleared = 0
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name in drawn or (empty_pattern and empty_pattern.fullmatch(cell.name)):
            cell.clear()
            cleared += 1
    print(f"gds: {cleared} cells emptied for their layouts")

    # Fill them from the kit's layouts
    for path in arguments.cells:
        layout.read(path)
        print(f"gds: merged {path}")

    # Copy the top and what it places into a fresh layout, which drops the library cells left unused
    final = kdb.Layout()
    final.dbu = layout.dbu
    final_top = final.create_cell(arguments.top)
    final_top.copy_tree(top)

    # Check that each placed cell has a layout
    errors = 0
    for cell in final.each_cell():
        if cell.cell_index() != final_top.cell_index() and cell.is_empty():
            if empty_pattern and empty_pattern.fullmatch(cell.name):
                print(f"gds: {cell.name} has no layout and stays a black box")
            else:
                print(f"gds: error, {cell.name} has no layout")
                errors += 1
    if errors:
        sys.exit(1)

    final.write(arguments.gds_file)
    print(f"gds: wrote {arguments.gds_file}, {final.cells()} cells, {final_top.child_instances()} instances in {arguments.top}")


if __name__ == "__main__":
    main()
