# The engine's merged GDS with the slice's own layout taken out: klayout -zz -r gds_unmerged.py -rd gds=IN -rd out=OUT

import pya

layout = pya.Layout()
layout.read(gds)
slice_cell = layout.cell("rto_slice")
layout.prune_subcells(slice_cell.cell_index(), -1)
slice_cell.clear_shapes()
layout.write(out)
