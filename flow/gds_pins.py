# ==========================================================================
# gds_pins.py : drawn metal under the block pins, TopMetal2 check
# ==========================================================================

import sys

import klayout.db as db

# GDS layer numbers of the kit: pins on datatype 2, drawn metal on 0
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
TOP_METAL2 = 134
PIN, DRAWN = 2, 0

layout = db.Layout()
layout.read(input)
top = layout.top_cell()

# The stream puts the block pins on the pin datatype alone, and the kit's
# DRC deck reads metal from the drawn datatype only.
for name, number in METALS.items():
    pin = layout.find_layer(number, PIN)
    if pin is None:
        continue
    drawn = layout.layer(number, DRAWN)
    region = db.Region(top.shapes(pin))
    top.shapes(drawn).insert(region)
    print(f"{name}: {region.count()} pin shapes copied to {number}/{DRAWN}")

# TopMetal2 belongs to the chip, on every datatype and in every cell
stray = 0
for index in layout.layer_indexes():
    if layout.get_info(index).layer == TOP_METAL2:
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            stray += 1
            shapes.next()
if stray:
    print(f"gds_pins: {stray} TopMetal2 shapes in {input}")
    sys.exit(1)
print("TopMetal2: no shapes")

layout.write(output)
print(f"wrote {output}")
