#!/usr/bin/env python3
# The hardened block inside a top's GDS against the block's own GDS
"""usage: gds_block.py --top TOP.gds --block BLOCK.gds --cell NAME --copies N

The top cell must place the block's cell N times, and that cell must hold
the same instances and shapes as the top cell of the block's own GDS, so
that a top streamed with another build of the block fails. The exit status
is 1 on a difference and 2 when a file can't be read.
"""
import argparse
import collections
import os
import re
import sys

import klayout.db as db


def fail(message, code=1):
    print(f"FAIL gds_block: {message}")
    sys.exit(code)


def load(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}", 2)
    layout = db.Layout()
    layout.read(path)
    return layout


def contents(layout, cell):
    """Instances by cell name and shapes by layer of one cell, without its children's.

    A cell that the merge renamed to avoid a clash ends in $N, which is dropped."""
    instances = collections.Counter(re.sub(r"\$\d+$", "", layout.cell(instance.cell_index).name) for instance in cell.each_inst())
    shapes = collections.Counter()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        shapes[(info.layer, info.datatype)] += cell.shapes(layer).size()
    return instances, +shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--copies", type=int, required=True)
    options = parser.parse_args()

    top = load(options.top)
    block = load(options.block)
    merged = top.cell(options.cell)
    if merged is None:
        fail(f"{options.top} has no cell {options.cell}")
    top_cells = list(top.top_cells())
    if len(top_cells) != 1:
        fail(f"{options.top} has {len(top_cells)} top cells")
    copies = sum(1 for instance in top_cells[0].each_inst() if instance.cell_index == merged.cell_index())
    if copies != options.copies:
        fail(f"{top_cells[0].name} places {options.cell} {copies} times, not {options.copies}")

    own = block.cell(options.cell)
    if own is None:
        fail(f"{options.block} has no cell {options.cell}")
    merged_instances, merged_shapes = contents(top, merged)
    own_instances, own_shapes = contents(block, own)
    print(f"gds_block: {options.cell} in {options.top}: {sum(merged_instances.values())} instances, "
          f"{sum(merged_shapes.values())} shapes; in {options.block}: {sum(own_instances.values())} instances, "
          f"{sum(own_shapes.values())} shapes")
    differences = [f"{name} {merged_instances[name]} against {own_instances[name]}"
                   for name in sorted(set(merged_instances) | set(own_instances)) if merged_instances[name] != own_instances[name]]
    differences += [f"layer {layer}/{datatype} {merged_shapes[(layer, datatype)]} shapes against {own_shapes[(layer, datatype)]}"
                    for layer, datatype in sorted(set(merged_shapes) | set(own_shapes))
                    if merged_shapes[(layer, datatype)] != own_shapes[(layer, datatype)]]
    if differences:
        fail(f"{options.cell} differs from the block's GDS in {len(differences)} counts: {differences[:4]}")
    print(f"PASS gds_block: {options.copies} copies of {options.cell}, each the cell of {options.block}")


if __name__ == "__main__":
    main()
