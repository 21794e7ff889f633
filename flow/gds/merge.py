#!/usr/bin/env python3
# ============================================================================
# merge.py : GDS of a routed DEF with the kit's cells
# ============================================================================

import argparse
import os
import sys

import klayout.db as db


def read_def(def_file, lyt, lefs):
    technology = db.Technology()
    technology.load(lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    # The technology file names its LEF relative to the DEF's folder, so the
    # run gives every LEF with its full path instead.
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(def_file, options)
    return layout


def merge_block(layout, path, kit_names):
    """Fills the abstract of a hardened block with the block's own GDS."""
    block = db.Layout()
    block.read(path)
    tops = block.top_cells()
    if len(tops) != 1:
        sys.exit(f"merge: {path} has {len(tops)} top cells, not one")
    top = tops[0]
    if abs(block.dbu - layout.dbu) > 1e-12:
        sys.exit(f"merge: {path} has a database unit of {block.dbu}, the design {layout.dbu}")
    target = layout.cell(top.name)
    if target is None:
        sys.exit(f"merge: the DEF places no {top.name}, which {path} holds")

    # Kit cells and vias that the design already holds are shared, since a
    # generated via's name gives its geometry. Every other cell of the block
    # comes over under the block's name, so that no two cells merge.
    layers = {index: layout.layer(block.get_info(index)) for index in block.layer_indexes()}
    mapping = {top.cell_index(): target.cell_index()}
    fresh = {top.cell_index()}
    for index in top.called_cells():
        cell = block.cell(index)
        known = layout.cell(cell.name)
        if known is not None and (cell.name in kit_names or cell.name.startswith("VIA")):
            mapping[index] = known.cell_index()
            continue
        name = cell.name if known is None else f"{top.name}_{cell.name}"
        mapping[index] = layout.add_cell(name)
        fresh.add(index)

    for index in block.each_cell_bottom_up():
        if index not in fresh:
            continue
        source = block.cell(index)
        copy = layout.cell(mapping[index])
        for layer, target_layer in layers.items():
            copy.shapes(target_layer).insert(source.shapes(layer))
        for instance in source.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapping[instance.cell_index]
            copy.insert(array)
    return len(fresh)


def main():
    parser = argparse.ArgumentParser(description="GDS of a routed DEF with the kit's cells")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--block", action="append", default=[],
                        help="GDS of a hardened block, whose top cell fills its abstract")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layout = read_def(arguments.def_file, arguments.lyt, arguments.lef)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"merge: {arguments.def_file} has no cell {arguments.top}")

    # Cells from the LEF abstracts are emptied and filled from the kit's GDS.
    # Via cells keep the geometry that the DEF gave them.
    placed = set()
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
            continue
        placed.add(cell.name)
        cell.clear()
    before = {cell.name for cell in layout.each_cell()} - placed
    for gds in arguments.gds:
        layout.read(gds)
    kit_names = {cell.name for cell in layout.each_cell()} - before
    for gds in arguments.block:
        count = merge_block(layout, gds, kit_names)
        print(f"merge: {gds}: {count} cells of the block")

    empty = sorted(name for name in placed if layout.cell(name).is_empty())
    if empty:
        sys.exit(f"merge: {len(empty)} cells have no layout in the kit's GDS, such as {empty[:5]}")

    # Only the top and what it places are written.
    written = db.Layout()
    written.dbu = layout.dbu
    target = written.create_cell(arguments.top)
    target.copy_tree(top)
    written.write(arguments.out)
    print(f"merge: {arguments.out}: {len(placed)} cell masters, dbu {written.dbu}")


if __name__ == "__main__":
    main()
