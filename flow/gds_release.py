# Released GDS: the streamed layout written again without time stamps
# KLayout stamps every library and structure with the time of writing, so two streams of one layout differ in
# their bytes. Without the stamps, a rebuild can be compared with the release by its checksum.
import pya

layout = pya.Layout()
layout.read(in_gds)
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(out_gds, options)
