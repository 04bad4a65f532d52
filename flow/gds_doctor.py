# Fault case of the shape check: a copy of a GDS with one M1 rectangle added to its top cell
import pya

layout = pya.Layout()
layout.read(in_gds)
top = layout.top_cell()
metal1 = layout.layer(19, 0)
top.shapes(metal1).insert(pya.Box(10000, 10000, 10500, 10072))
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out_gds, options)
