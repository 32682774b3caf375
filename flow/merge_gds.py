#==============================================================================
# merge_gds.py : routed DEF and cell layouts into one GDS
#==============================================================================
import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # Layer map and reader settings from the kit. The reader looks for a
    # relative LEF path in the DEF's folder, so every path is made absolute.
    # A LEF that it misses leaves its macros as empty cells without a size,
    # and the references to mirrored ones then land a macro width off.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    lef_files = [os.path.abspath(path) for path in arguments.lef]
    absent = [path for path in lef_files if not os.path.isfile(path)]
    if absent:
        print("merge_gds: no LEF " + ", ".join(absent), file=sys.stderr)
        return 1
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False

    # Cells are placed empty and take their layout from the library GDS, not
    # from their LEF abstracts. Vias keep the geometry that the DEF gives.
    options.lefdef_config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()
    for gds in arguments.gds:
        layout.read(gds)

    allowed = re.compile(arguments.allow_empty)
    missing = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.is_empty() and not allowed.match(cell.name):
            missing.append(cell.name)
    if missing:
        print("merge_gds: no layout for " + ", ".join(sorted(missing)), file=sys.stderr)
        return 1

    # Cells that the library brings but the design does not place
    top_cells = [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    for cell in top_cells:
        cell.prune_cell()

    # Dates are written as zero, not as the time of the run, to keep the file
    # identical between runs on one DEF
    save_options = db.SaveLayoutOptions()
    save_options.format = "GDS2"
    save_options.gds2_write_timestamps = False
    layout.write(arguments.output, save_options)
    print(f"merge_gds: {arguments.output} from {arguments.def_file}, "
          f"{len(list(layout.each_cell()))} cells, top {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
