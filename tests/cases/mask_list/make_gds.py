# usage: klayout -zz -r tests/cases/mask_list/make_gds.py -rd out=FOLDER
# A small layout of two placed cells under palila_rdm, with wires, fill, a via and a pin text, and copies of it
# with known changes.
import os
import sys

import pya

if "out" not in globals():
    print("make_gds: no -rd out=FOLDER", file=sys.stderr)
    sys.exit(1)

ACTIV = (1, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
METAL2_FILL = (10, 22)
METAL2_TEXT = (10, 25)
VIA1 = (19, 0)
METAL3 = (30, 0)
BOUNDARY = (189, 4)


def base(layout, flat=False, unit_at=(10.0, 10.0)):
    layout.dbu = 0.001
    top = layout.create_cell("palila_rdm")
    unit = layout.create_cell("unit")
    unit.shapes(layout.layer(*ACTIV)).insert(pya.DBox(1, 1, 4, 3))
    unit.shapes(layout.layer(*METAL1)).insert(pya.DBox(0, 0, 5, 0.5))
    unit.shapes(layout.layer(*METAL1)).insert(pya.DBox(0, 3.5, 5, 4))
    for x, y in ((unit_at[0], unit_at[1]), (30.0, 10.0)):
        placement = pya.DCellInstArray(unit.cell_index(), pya.DTrans(x, y))
        top.insert(placement)
    top.shapes(layout.layer(*METAL2)).insert(pya.DBox(0, 20, 60, 20.5))
    top.shapes(layout.layer(*METAL2)).insert(pya.DPath([pya.DPoint(5, 25), pya.DPoint(55, 25)], 0.4))
    top.shapes(layout.layer(*METAL2_FILL)).insert(pya.DBox(10, 40, 15, 45))
    top.shapes(layout.layer(*METAL2_TEXT)).insert(pya.DText("out_data[0]", pya.DTrans(5, 20.25)))
    top.shapes(layout.layer(*VIA1)).insert(pya.DBox(12, 20.05, 12.19, 20.24))
    top.shapes(layout.layer(*BOUNDARY)).insert(pya.DBox(0, 0, 60, 50))
    if flat:
        top.flatten(True)
    return top


def write(name, layout):
    layout.write(os.path.join(out, name))


layout = pya.Layout()
base(layout)
write("base.gds", layout)

layout = pya.Layout()
base(layout)
write("same.gds", layout)

# the same shapes with the cells flattened into the top
layout = pya.Layout()
base(layout, flat=True)
write("flat.gds", layout)

# a 3 x 4 um Metal2 box on free space
layout = pya.Layout()
top = base(layout)
top.shapes(layout.layer(*METAL2)).insert(pya.DBox(40, 30, 43, 34))
write("metal2_box.gds", layout)

# Metal2 drawing, fill and text changed, a Via1 cut added and Metal3 drawn where the reference has none
layout = pya.Layout()
top = base(layout)
top.shapes(layout.layer(*METAL2)).insert(pya.DBox(40, 30, 43, 34))
fill = layout.layer(*METAL2_FILL)
top.shapes(fill).clear()
top.shapes(fill).insert(pya.DBox(11, 40, 16, 45))
text = layout.layer(*METAL2_TEXT)
top.shapes(text).clear()
top.shapes(text).insert(pya.DText("out_data[0]", pya.DTrans(6, 20.25)))
top.shapes(layout.layer(*VIA1)).insert(pya.DBox(40.1, 30.1, 40.29, 30.29))
top.shapes(layout.layer(*METAL3)).insert(pya.DBox(40, 30, 41, 32))
write("grouped.gds", layout)

# one cell placed 1 um further east
layout = pya.Layout()
base(layout, unit_at=(11.0, 10.0))
write("moved_cell.gds", layout)

# the top cell under another name
layout = pya.Layout()
base(layout)
layout.rename_cell(layout.cell("palila_rdm").cell_index(), "palila_rdm_copy")
write("no_top.gds", layout)

with open(os.path.join(out, "unreadable.gds"), "wb") as handle:
    handle.write(b"\x00\x06\x00\x02\x02\x58" + b"not a stream" * 20)
with open(os.path.join(out, "bad.lyp"), "w") as handle:
    handle.write("<layer-properties><properties><name>Metal2.drawing")
print(f"make_gds: layouts written to {out}")
