# GDS from the final DEF
#
# Run with: klayout -b -zz -r scripts/stream_gds.py -rd tech=LYT -rd def=DEF
#   -rd lefs="LEF ..." -rd gds="GDS ..." -rd top=NAME -rd out=GDS

import os
import sys

import pya


def main():
    technology = pya.Technology()
    technology.load(tech)
    options = technology.load_layout_options
    # Give every LEF by its full path, since the technology's own paths count
    # from the DEF's folder and a missing LEF drops the vias with a warning only
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
    options.lefdef_config.read_lef_with_def = False

    # Read the routed DEF with abstracts of every cell
    print(f"stream: reading {def_file}")
    layout = pya.Layout()
    layout.read(def_file, options)
    top_cell = layout.cell(top)
    if top_cell is None:
        print(f"stream: the DEF has no cell {top}")
        return 1

    # Drop the abstracts and read the cells' own layouts in their place
    for cell in layout.each_cell():
        if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in gds.split():
        print(f"stream: reading {path}")
        layout.read(path)

    # Copy the design's tree alone, and stop on any cell without a layout
    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(top).copy_tree(layout.cell(top))
    empty = [cell.name for cell in result.each_cell() if cell.is_empty()]
    if empty:
        print(f"stream: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")
        return 1
    orphans = [cell.name for cell in result.each_cell() if cell.name != top and cell.parent_cells() == 0]
    if orphans:
        print(f"stream: {len(orphans)} cells are not placed in {top}: {' '.join(orphans[:20])}")
        return 1

    result.write(out)
    print(f"stream: {out} written, {result.cells()} cells")
    return 0


def_file = globals()["def"]
sys.exit(main())
