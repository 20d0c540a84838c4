# GDS of a routed level: its DEF through the platform's layer map, with the cells' own layouts merged in
#
# klayout -zz -r flow/gds.py -rd tech=LYT -rd layout_def=DEF -rd lefs="LEF ..." -rd gds="GDS ..." -rd allow_empty=REGEX -rd out=GDS

import os
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# The reader takes a relative LEF path from the DEF's folder and, not finding it there, only warns and makes a dummy
# macro of no size, which put the mirrored slices one height low. So every LEF goes by its full path, and must exist.
lef_files = [os.path.abspath(name) for name in lefs.split()]
absent = [name for name in lef_files if not os.path.isfile(name)]
if absent:
    print(f"gds: no LEF file {' '.join(absent)}")
    sys.exit(1)
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()

# Cells are ghosts until a library's layout of the same name is read over them
for library in gds.split():
    layout.read(library)

used = set(top.called_cells()) | {top.cell_index()}
for cell_index in [cell.cell_index() for cell in layout.top_cells()]:
    if cell_index not in used:
        layout.delete_cell_rec(cell_index)

allowed = re.compile(allow_empty) if allow_empty else None
empty = []
for cell_index in top.called_cells():
    cell = layout.cell(cell_index)
    if cell.is_ghost_cell() or cell.is_empty():
        empty.append(cell.name)
missing = [name for name in empty if not (allowed and allowed.fullmatch(name))]
if missing:
    print(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
    sys.exit(1)

layout.write(out)
print(f"gds: {top.name} with {len(top.called_cells())} cells written to {out}; empty by intent: {' '.join(sorted(empty))}")
