# ==============================================================================
# gds_pins.py    Pin shapes copied onto the drawing datatype
# ==============================================================================

import sys

import klayout.db as db

# The merge writes pins on datatype 16 alone, so each metal's pin shapes are
# added to its drawing layer (datatype 20) as well.
METAL_LAYERS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

copied = 0
for name, number in METAL_LAYERS.items():
    pin_layer = layout.find_layer(number, PIN_DATATYPE)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(number, DRAWING_DATATYPE)
    shapes = top.shapes(pin_layer)
    copied += shapes.size()
    top.shapes(drawing_layer).insert(shapes)

if copied == 0:
    sys.exit(f"{source}: no pin shapes on datatype {PIN_DATATYPE} in {top.name}")
layout.write(target)
print(f"{target}: {copied} pin shapes copied to datatype {DRAWING_DATATYPE}")
