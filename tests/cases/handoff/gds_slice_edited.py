# The engine's merged GDS with one cell taken out of the slice: klayout -zz -r gds_slice_edited.py -rd gds=IN -rd out=OUT

import pya

layout = pya.Layout()
layout.read(gds)
slice_cell = layout.cell("rto_slice")
next(iter(slice_cell.each_inst())).delete()
layout.write(out)
