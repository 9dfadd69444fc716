"""Small layouts for the strict antenna check.

Usage: antenna_layout.py bad|good|late OUTPUT.gds TOPCELL
"""

import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layer numbers from the kit's layer map
layer_map = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
layer_numbers = {}
for properties in ElementTree.parse(layer_map).getroot().iter("properties"):
    name = properties.findtext("name")
    source = properties.findtext("source")
    if name and source:
        layer, datatype = source.split("@")[0].split("/")
        layer_numbers[name] = (int(layer), int(datatype))

variant, output, top_name = sys.argv[1:4]
if variant not in ("bad", "good", "late"):
    sys.exit(f"antenna_layout.py: unknown variant {variant}")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(top_name)


def draw(layer_name, left, bottom, right, top_edge):
    layer, datatype = layer_numbers[layer_name]
    index = layout.layer(layer, datatype)
    top.shapes(index).insert(db.DBox(left, bottom, right, top_edge))


# NMOS gate, 0.2 um by 1.0 um, so 0.2 um2 of gate area
# No pSD is drawn, so the deck takes every Activ here as n-type.
draw("Activ.drawing", 0.0, 0.0, 1.2, 1.0)
draw("GatPoly.drawing", 0.5, -0.3, 0.7, 1.3)
draw("GatPoly.drawing", 0.3, 1.3, 0.9, 1.9)
draw("Cont.drawing", 0.52, 1.52, 0.68, 1.68)

# Metal1 and Metal2 plates of 100 um2 each, a ratio of 500 on each layer
draw("Metal1.drawing", 0.4, 1.4, 0.8, 2.5)
draw("Metal1.drawing", -4.5, 2.5, 5.5, 12.5)
draw("Via1.drawing", 0.405, 7.405, 0.595, 7.595)
draw("Metal2.drawing", -4.5, 2.5, 5.5, 12.5)

# Protection diode of 1 um2, contacted up to the Metal1 plate
if variant == "good":
    draw("Activ.drawing", 2.0, 0.5, 3.0, 1.5)
    draw("Recog.diode", 1.9, 0.4, 3.1, 1.6)
    draw("Cont.drawing", 2.42, 0.92, 2.58, 1.08)
    draw("Metal1.drawing", 2.2, 0.7, 2.8, 2.5)

# The same diode on a Metal1 island of its own, which only Metal2 joins to
# the gate. The kit's deck passes this one.
if variant == "late":
    draw("Activ.drawing", 7.0, 0.5, 8.0, 1.5)
    draw("Recog.diode", 6.9, 0.4, 8.1, 1.6)
    draw("Cont.drawing", 7.42, 0.92, 7.58, 1.08)
    draw("Metal1.drawing", 7.2, 0.7, 7.8, 3.0)
    draw("Via1.drawing", 7.405, 2.605, 7.595, 2.795)
    draw("Metal2.drawing", 5.5, 2.5, 7.8, 3.0)

layout.write(output)
