# GDS pin metal

import pya

PIN_DATATYPE = 251
DRAWING_DATATYPE = 0

# Copy every pin shape onto its metal's drawing layer, because the stream has
# block pins on the pin datatype alone and a wire of the next level up would
# stop short of them
layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != PIN_DATATYPE:
        continue
    drawing = layout.layer(info.layer, DRAWING_DATATYPE)
    for shape in top.shapes(index).each():
        top.shapes(drawing).insert(shape)
        copied += 1
layout.write(output)
print(f"gds: {copied} pin shapes copied to the drawing layers, written to {output}")
