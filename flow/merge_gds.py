#==============================================================================
# merge_gds.py : routed DEF and cell layouts into one GDS
#==============================================================================
import argparse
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

    # Layer map and reader settings from the kit. The LEF paths are given in
    # full, because the technology file counts them from the DEF's folder.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = arguments.lef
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

    layout.write(arguments.output)
    print(f"merge_gds: {arguments.output} from {arguments.def_file}, "
          f"{len(list(layout.each_cell()))} cells, top {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
