#!/usr/bin/env python3
"""Routed block's layout in a top GDS"""

import argparse
import re
import sys
from collections import Counter

import klayout.db as db


def base_name(layout, cell_index):
    """Name of a master without the $N that KLayout adds when two files bring a cell of the same name."""
    return re.sub(r"\$\d+$", "", layout.cell(cell_index).name)


def shape_counts(layout, cell):
    counts = Counter()
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        count = cell.shapes(layer_index).size()
        if count:
            counts[(info.layer, info.datatype)] = count
    return counts


def cell_content(layout, cell):
    """Shapes per layer, child instances per master, each master's own shapes and the box of one cell."""
    children = Counter(base_name(layout, inst.cell_index) for inst in cell.each_inst())
    masters = {}
    for child_index in cell.each_child_cell():
        child = layout.cell(child_index)
        masters[base_name(layout, child_index)] = (shape_counts(layout, child), child.bbox())
    return shape_counts(layout, cell), children, masters, cell.bbox()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="GDS of the top")
    parser.add_argument("--block", required=True, help="GDS of the routed block")
    parser.add_argument("--name", required=True, help="cell name of the block")
    parser.add_argument("--count", type=int, required=True, help="placements of the block in the top")
    args = parser.parse_args()

    # Read both layouts
    top_layout = db.Layout()
    block_layout = db.Layout()
    try:
        top_layout.read(args.top)
        block_layout.read(args.block)
    except RuntimeError as error:
        print(f"gds merge: ERROR {error}")
        return 2
    block_cell = block_layout.top_cell()
    if block_cell is None or block_cell.name != args.name:
        print(f"gds merge: {args.block} has no single top cell {args.name}")
        return 1
    merged = top_layout.cell(args.name)
    if merged is None:
        print(f"gds merge: {args.top} has no cell {args.name}")
        return 1

    failures = []

    # Count the placements of the block under the top cell
    top_cell = top_layout.top_cell()
    placed = sum(1 for inst in top_cell.each_inst() if inst.cell_index == merged.cell_index())
    print(f"gds merge: {placed} placements of {args.name} in {top_cell.name}")
    if placed != args.count:
        failures.append(f"{placed} placements, {args.count} expected")

    # Compare the merged cell with the block's own GDS by shapes, instances and masters
    merged_shapes, merged_children, merged_masters, merged_box = cell_content(top_layout, merged)
    block_shapes, block_children, block_masters, block_box = cell_content(block_layout, block_cell)
    print(f"gds merge: {args.name} in the top holds {sum(merged_shapes.values())} shapes on {len(merged_shapes)} layers "
          f"and {sum(merged_children.values())} instances; the block's GDS {sum(block_shapes.values())}, "
          f"{len(block_shapes)} and {sum(block_children.values())}")
    if not merged_shapes or not merged_children:
        failures.append(f"{args.name} is empty in the top")
    if merged_shapes != block_shapes:
        failures.append(f"{args.name} has other shapes than the block's GDS")
    if merged_children != block_children:
        failures.append(f"{args.name} has other instances than the block's GDS")
    changed = sorted(name for name in block_masters if merged_masters.get(name) != block_masters[name])
    if changed:
        failures.append(f"{len(changed)} masters differ from the block's GDS, such as {', '.join(changed[:5])}")
    if merged_box != block_box:
        failures.append(f"{args.name} box {merged_box} differs from the block's {block_box}")

    for failure in failures:
        print(f"gds merge: FAIL {failure}")
    if failures:
        return 1
    print("gds merge: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
