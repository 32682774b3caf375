#!/usr/bin/env python3
# ============================================================================
# merge_levels.py : both levels' GDS in one layout
# ============================================================================
import argparse
import os
import sys

import klayout.db as db

# Space between the two tops in the merged layout, in um
TOP_GAP = 20.0


def read_layout(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def write_layout(layout, path):
    # Dates are written as zero, as the flow writes its own GDS
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(path, options)


# ----------------------------------------------------------------------------
# Cell content
# ----------------------------------------------------------------------------
def shape_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = count
    return counts


def shape_list(layout, cell, key):
    index = layout.find_layer(db.LayerInfo(*key))
    return sorted(str(shape) for shape in cell.shapes(index).each())


def instance_list(layout, cell):
    entries = []
    for instance in cell.each_inst():
        array = instance.cell_inst
        child = layout.cell(array.cell_index).name
        repeat = ""
        if array.is_regular_array():
            repeat = f"{array.a} {array.b} {array.na} {array.nb}"
        properties = str(sorted(instance.properties().items())) if instance.prop_id else ""
        entries.append((child, str(array.cplx_trans), repeat, properties))
    return sorted(entries)


# First difference of two cells of one name, or "" where they are equal
def cell_difference(first_layout, first, second_layout, second):
    if first_layout.dbu != second_layout.dbu:
        return f"database units {first_layout.dbu} and {second_layout.dbu}"
    first_counts = shape_counts(first_layout, first)
    second_counts = shape_counts(second_layout, second)
    if set(first_counts) != set(second_counts):
        layers = sorted(set(first_counts) ^ set(second_counts))
        return "layers " + ", ".join(f"{layer}/{datatype}" for layer, datatype in layers[:4]) \
            + " in one only"
    for key in sorted(first_counts):
        if first_counts[key] != second_counts[key]:
            return f"{first_counts[key]} and {second_counts[key]} shapes on {key[0]}/{key[1]}"
    first_instances = instance_list(first_layout, first)
    second_instances = instance_list(second_layout, second)
    if len(first_instances) != len(second_instances):
        return f"{len(first_instances)} and {len(second_instances)} instances"
    if first_instances != second_instances:
        return "instances differ in child or placement"
    for key in sorted(first_counts):
        if shape_list(first_layout, first, key) != shape_list(second_layout, second, key):
            return f"shapes on {key[0]}/{key[1]} differ"
    return ""


# ----------------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------------
# Cells of source that the mapping does not hold yet are added to target,
# with their shapes, and their instances point at the mapped cells
def copy_in(target, source, mapping):
    added = [index for index in source.each_cell_bottom_up() if index not in mapping]
    for index in added:
        mapping[index] = target.add_cell(source.cell(index).name)
    for index in added:
        cell = source.cell(index)
        created = target.cell(mapping[index])
        created.copy_shapes(cell)
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapping[array.cell_index]
            if instance.prop_id:
                created.insert(array, target.properties_id(list(instance.properties().items())))
            else:
                created.insert(array)


def merge(arguments):
    paths = arguments.gds
    for path in paths:
        if not os.path.isfile(path):
            print(f"MERGE FAIL: cannot read {path}")
            return 1
    first_path, second_path = paths
    first = read_layout(first_path)
    second = read_layout(second_path)
    first_names = {cell.name: cell for cell in first.each_cell()}
    second_names = {cell.name: cell for cell in second.each_cell()}
    if arguments.top in first_names or arguments.top in second_names:
        print(f"MERGE FAIL: a cell {arguments.top} is in the files already")
        return 1
    tops = []
    for path, layout in ((first_path, first), (second_path, second)):
        names = [cell.name for cell in layout.top_cells()]
        print(f"{os.path.basename(path)}: {len(list(layout.each_cell()))} cells, "
              f"top {' '.join(names)}")
        if len(names) != 1:
            print(f"MERGE FAIL: {path} has {len(names)} top cells")
            return 1
        tops.append(layout.top_cell())

    # Cells of one name in both files
    shared = sorted(set(first_names) & set(second_names))
    print(f"Cell names in both files: {len(shared)}")
    differing = []
    for name in shared:
        difference = cell_difference(first, first_names[name], second, second_names[name])
        if difference:
            differing.append(name)
            print(f"  DIFFER  {name}: {difference}")
        else:
            print(f"  equal   {name}")
    if differing:
        print(f"MERGE FAIL: {len(differing)} cell names with different content: "
              f"{' '.join(differing)}; merged GDS not written")
        return 1

    # Cells of one name and equal content are kept once, from the first file
    mapping = {}
    for name in shared:
        mapping[second_names[name].cell_index()] = first_names[name].cell_index()
    copy_in(first, second, mapping)

    family = first.create_cell(arguments.top)
    first_top, second_top = tops
    first_box = first_top.bbox()
    second_box = first.cell(mapping[second_top.cell_index()]).bbox()
    shift = first_box.right + int(round(TOP_GAP / first.dbu)) - second_box.left
    family.insert(db.CellInstArray(first_top.cell_index(), db.Trans()))
    family.insert(db.CellInstArray(mapping[second_top.cell_index()], db.Trans(shift, 0)))
    write_layout(first, arguments.output)
    print(f"MERGE PASS: {len(shared)} shared cell names, each equal; "
          f"{first_top.name} and {second_top.name} under {arguments.top} in {arguments.output}, "
          f"{len(list(first.each_cell()))} cells")
    return 0


# ----------------------------------------------------------------------------
# Top cell rename, for views of an older name
# ----------------------------------------------------------------------------
def rename(arguments):
    layout = read_layout(arguments.input)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != arguments.old:
        print(f"rename: FAIL: top of {arguments.input} is "
              f"{' '.join(cell.name for cell in tops)}, not {arguments.old}")
        return 1
    if layout.has_cell(arguments.new):
        print(f"rename: FAIL: {arguments.input} already holds a cell {arguments.new}")
        return 1
    tops[0].name = arguments.new
    write_layout(layout, arguments.output)
    print(f"rename: top {arguments.old} of {arguments.input} is {arguments.new} in {arguments.output}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    merging = commands.add_parser("merge")
    merging.add_argument("--gds", nargs=2, required=True)
    merging.add_argument("--top", required=True, help="name of the new top cell")
    merging.add_argument("--output", required=True)
    renaming = commands.add_parser("rename")
    renaming.add_argument("--input", required=True)
    renaming.add_argument("--old", required=True)
    renaming.add_argument("--new", required=True)
    renaming.add_argument("--output", required=True)
    arguments = parser.parse_args()
    if arguments.command == "merge":
        return merge(arguments)
    return rename(arguments)


if __name__ == "__main__":
    sys.exit(main())
