# ------------------------------------------------------------------------------
# gds_pins.py   Partition GDS with pin shapes drawn as metal
# ------------------------------------------------------------------------------

import sys

import klayout.db as db

PIN_DATATYPE = 251
DRAWING_DATATYPE = 0
METAL_LAYERS = (19, 20, 30, 40, 50, 60, 70, 80, 90)

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# The stream holds a port that no wire reaches (an unused input bit) on the
# pin datatype alone, so the top's wire would end on a shape that the decks
# do not count as metal. Every pin shape is therefore drawn on the metal too.
copied = 0
for layer in METAL_LAYERS:
    pin_index = layout.find_layer(layer, PIN_DATATYPE)
    if pin_index is None:
        continue
    metal_index = layout.layer(layer, DRAWING_DATATYPE)
    pins = db.Region(top.shapes(pin_index))
    metal = db.Region(top.begin_shapes_rec(metal_index))
    missing = pins - metal
    top.shapes(metal_index).insert(missing)
    copied += missing.count()

layout.write(target)
print(f"gds_pins: {copied} pin shapes drawn on metal in {target}")
