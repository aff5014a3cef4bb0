#!/usr/bin/env python3
"""Layers of two GDS files of one block that differ, by XOR of their shapes.

usage: mask_diff.py OLD.gds NEW.gds [-o REPORT]
"""
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("old")
parser.add_argument("new")
parser.add_argument("-o", "--output")
arguments = parser.parse_args()

layouts = []
for path in (arguments.old, arguments.new):
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        sys.exit(f"mask diff: {path} has {len(layout.top_cells())} top cells, not one")
    layouts.append(layout)

# layer/datatype pairs of either file, each compared over the whole flattened block
pairs = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
lines, changed = [], []
for layer, datatype in pairs:
    regions = []
    for layout in layouts:
        index = layout.find_layer(layer, datatype)
        region = db.Region()
        if index is not None:
            region = db.Region(layout.top_cells()[0].begin_shapes_rec(index))
            region.merge()
        regions.append(region)
    difference = regions[0] ^ regions[1]
    area = difference.area() * layouts[0].dbu ** 2
    lines.append(f"{layer}/{datatype:<3d} {'differs' if not difference.is_empty() else 'equal  '} "
                 f"{difference.count():8d} polygons {area:12.4f} um2")
    if not difference.is_empty():
        changed.append(f"{layer}/{datatype}")
lines.append(f"mask diff: {len(changed)} of {len(pairs)} layers differ: {' '.join(changed) or 'none'}")
report = "\n".join(lines) + "\n"
if arguments.output:
    open(arguments.output, "w").write(report)
print(report, end="")
