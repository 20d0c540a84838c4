# Merged GDS of a level: klayout -zz -r gds_check.py -rd gds=GDS -rd top=CELL -rd block=CELL -rd copies=N
# The block's layout must be merged in, placed the given number of times, and hold shapes of its own.

import sys

import pya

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

box = top_cell.dbbox()
print(f"gds-check: PASS, {gds}: {top} {box.width():.3f} x {box.height():.3f} um"
      + (f", {block} placed {placed} times" if block else ""))
