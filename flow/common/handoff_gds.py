#!/usr/bin/env python3
"""Top GDS with the tile's layout in it"""

import argparse
import shutil
import sys

import klayout.db as db


def log(message):
    print(f"handoff gds: {message}", flush=True)


def fail(message):
    log(message)
    print("HANDOFF GDS FAIL")
    sys.exit(1)


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    return layout


def footprint(layout, cell):
    """Shape and instance counts of a cell, and its box in database units."""
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    return shapes, cell.child_instances(), cell.bbox()


def merge(layout, tile_layout, tile_name):
    """Copy the tile's tree into the empty tile cell, keeping the cells that the top already fills."""
    source_top = tile_layout.cell(tile_name)
    tree = set(source_top.called_cells()) | {source_top.cell_index()}
    layers = {index: layout.layer(tile_layout.get_info(index)) for index in tile_layout.layer_indexes()}
    mapping = {}
    filled = set()
    for index in tree:
        source = tile_layout.cell(index)
        target = layout.cell(source.name)
        if target is None:
            target = layout.create_cell(source.name)
        elif not target.is_empty():
            filled.add(index)
        mapping[index] = target.cell_index()

    for index in tree - filled:
        source = tile_layout.cell(index)
        target = layout.cell(mapping[index])
        for source_layer, target_layer in layers.items():
            target.shapes(target_layer).insert(source.shapes(source_layer))
        for instance in source.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapping[array.cell_index]
            target.insert(array)


def main():
    parser = argparse.ArgumentParser(description="Write the top GDS with the tile's layout merged in.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--tile-cell", default="sumcheck_tile")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # Read both layouts
    log(f"reading {options.tile}")
    tile_layout = read(options.tile)
    tile = tile_layout.cell(options.tile_cell)
    if tile is None:
        fail(f"{options.tile} has no cell {options.tile_cell}")
    expected = footprint(tile_layout, tile)
    if not expected[0] or not expected[1]:
        fail(f"{options.tile}: cell {options.tile_cell} is empty")
    log(f"reading {options.top}")
    layout = read(options.top)
    if abs(layout.dbu - tile_layout.dbu) > 1e-12:
        fail(f"{options.top} and {options.tile} have other database units ({layout.dbu}, {tile_layout.dbu})")
    if len(layout.top_cells()) != 1:
        fail(f"{options.top} has {len(layout.top_cells())} top cells")
    top = layout.top_cell()
    placed = layout.cell(options.tile_cell)
    if placed is None or not any(True for _ in placed.each_parent_inst()):
        fail(f"{options.top} places no {options.tile_cell}")

    # Merge the tile if the top holds only its name
    found = footprint(layout, placed)
    log(f"{options.tile_cell} in the top: {found[0]} shapes, {found[1]} instances; in its own GDS: "
        f"{expected[0]} shapes, {expected[1]} instances")
    if found == expected:
        log(f"the top already holds the tile's layout; copying {options.top}")
        shutil.copyfile(options.top, options.out)
    elif found[0] == 0 and found[1] == 0:
        log("the top holds an empty tile cell; merging the tile's layout")
        merge(layout, tile_layout, options.tile_cell)
        found = footprint(layout, layout.cell(options.tile_cell))
        if found != expected:
            fail(f"the merged {options.tile_cell} has {found[0]} shapes and {found[1]} instances")
        layout.write(options.out)
    else:
        fail(f"{options.top} holds another {options.tile_cell} than {options.tile}")

    # Check the result
    written = read(options.out)
    if written.top_cell().name != top.name or footprint(written, written.cell(options.tile_cell)) != expected:
        fail(f"{options.out} does not hold the tile's layout")
    print("HANDOFF GDS PASS")


if __name__ == "__main__":
    main()
