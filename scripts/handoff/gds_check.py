# Merged GDS of a level: klayout -zz -r gds_check.py -rd gds=GDS -rd top=CELL -rd block=CELL -rd copies=N
#     [-rd block_gds=GDS]
# The block's layout must be merged in, placed the given number of times, and hold shapes of its own. Given the
# block's own GDS, the merged block must hold the same shapes on each layer and the same cells.

import sys
from collections import Counter

import pya


def contents(layout, cell):
    shapes = Counter()
    for layer in layout.layer_indexes():
        count = cell.shapes(layer).size()
        if count:
            info = layout.get_info(layer)
            shapes[(info.layer, info.datatype)] = count
    cells = Counter()
    for instance in cell.each_inst():
        cells[layout.cell(instance.cell_index).name] += instance.size()
    return shapes, cells


layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    print(f"gds-check: FAIL, {gds}: top cells {tops}, expected {top}")
    sys.exit(1)
top_cell = layout.cell(top)

placed = 0
if block:
    block_cell = layout.cell(block)
    if block_cell is None:
        print(f"gds-check: FAIL, {gds}: no cell {block}")
        sys.exit(1)
    for instance in top_cell.each_inst():
        if instance.cell_index == block_cell.cell_index():
            placed += instance.size()
    if placed != int(copies):
        print(f"gds-check: FAIL, {gds}: {block} placed {placed} times, expected {copies}")
        sys.exit(1)
    shapes = sum(block_cell.shapes(layer).size() for layer in layout.layer_indexes())
    if shapes == 0 or block_cell.bbox().empty():
        print(f"gds-check: FAIL, {gds}: {block} holds no shapes of its own, so its layout was not merged")
        sys.exit(1)

block_gds = globals().get("block_gds", "")
if block and block_gds:
    own = pya.Layout()
    own.read(block_gds)
    own_cell = own.cell(block)
    if own_cell is None:
        print(f"gds-check: FAIL, {block_gds}: no cell {block}")
        sys.exit(1)
    merged_shapes, merged_cells = contents(layout, block_cell)
    own_shapes, own_cells = contents(own, own_cell)
    if (merged_shapes, merged_cells) != (own_shapes, own_cells):
        layers = sorted(key for key in set(merged_shapes) | set(own_shapes) if merged_shapes[key] != own_shapes[key])
        cells = sorted(name for name in set(merged_cells) | set(own_cells) if merged_cells[name] != own_cells[name])
        differences = []
        if layers:
            differences.append("shapes on layers " + ", ".join(f"{layer}/{datatype}" for layer, datatype in layers[:6]))
        if cells:
            differences.append("instances of " + ", ".join(cells[:4]))
        print(f"gds-check: FAIL, {gds}: {block} is not the layout in {block_gds}: {' and '.join(differences)} differ "
              f"({sum(merged_cells.values())} instances and {sum(merged_shapes.values())} shapes against "
              f"{sum(own_cells.values())} and {sum(own_shapes.values())})")
        sys.exit(1)

box = top_cell.dbbox()
print(f"gds-check: PASS, {gds}: {top} {box.width():.3f} x {box.height():.3f} um"
      + (f", {block} placed {placed} times" if block else "")
      + (f", the same as {block_gds}" if block and block_gds else ""))
