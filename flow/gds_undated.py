# GDS saved again without dates
import pya

layout = pya.Layout()
layout.read(in_file)
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out_file, options)
