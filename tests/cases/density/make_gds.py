# usage: klayout -zz -r tests/cases/density/make_gds.py -rd out=FOLDER
# Small layouts of 1,600 x 1,200 um (six 800 um windows) in vertical stripes on a 10 um pitch, so that each
# layer's density is exact: good.gds, margin.gds, window.gds and missing.gds.
import os
import sys

import pya

WIDTH = 1600.0
HEIGHT = 1200.0
PITCH = 10.0
FILL = 22

# layer: drawn and fill stripe widths in um per 10 um pitch; TopMetal2 stays empty
GOOD = {
    (1, 0): (2.0, 2.0),
    (5, 0): (2.0, 0.0),
    (8, 0): (2.0, 2.0),
    (10, 0): (2.0, 2.0),
    (30, 0): (2.0, 2.0),
    (50, 0): (2.0, 2.0),
    (67, 0): (2.0, 2.0),
    (126, 0): (1.0, 2.0),
}


def write(name, widths, partial=None):
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("palila_rdm")
    top.shapes(layout.layer(189, 4)).insert(pya.DBox(0, 0, WIDTH, HEIGHT))
    for (number, datatype), (drawn, fill) in widths.items():
        end = WIDTH
        if partial is not None and partial[0] == (number, datatype):
            end = partial[1]
        for index in range(int(end / PITCH)):
            left = index * PITCH
            if drawn > 0:
                top.shapes(layout.layer(number, datatype)).insert(pya.DBox(left, 0, left + drawn, HEIGHT))
            if fill > 0:
                top.shapes(layout.layer(number, FILL)).insert(
                    pya.DBox(left + 5.0, 0, left + 5.0 + fill, HEIGHT))
    layout.write(os.path.join(out, name))


if "out" not in globals():
    print("make_gds: no -rd out=FOLDER", file=sys.stderr)
    sys.exit(1)

write("good.gds", GOOD)

# Activ at 35.5%, above the kit's 35% and below the block's 36%
margin = dict(GOOD)
margin[(1, 0)] = (2.0, 1.55)
write("margin.gds", margin)

# Metal3 at 60% over the left 1,000 um and empty beyond: 37.5% globally, 15% in the right windows
window = dict(GOOD)
window[(30, 0)] = (3.0, 3.0)
write("window.gds", window, ((30, 0), 1000.0))

missing = dict(GOOD)
del missing[(10, 0)]
write("missing.gds", missing)
print("make_gds: good.gds margin.gds window.gds missing.gds written")
