# Writes the antenna check's cases, each a top cell palila_rdm with kit cells read at run time from the kit's GDS:
# an inverter whose input carries a long Metal2 wire, alone (bad), with a diode joined on Metal1 (good), with a
# diode joined only through Metal3 (joined_high, which the kit's own deck passes), and with a shorter wire whose
# ratio lies between the limit and the tolerance (stands).
# usage: klayout -zz -r make_gds.py -rd out=FOLDER -rd cells=KIT_STDCELL_GDS
import os
import pya

out = globals().get("out")
cells = globals().get("cells")
if not out or not cells:
    raise SystemExit("make_gds: out and cells are needed")

kit = pya.Layout()
kit.read(cells)

LAYERS = {"Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0)}


def case(name, wire_length, diode=None):
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("palila_rdm")

    def copy_cell(cell_name):
        source = kit.cell(kit.cell_by_name(cell_name))
        target = layout.create_cell(cell_name)
        target.copy_tree(source)
        return target

    def box(layer, x1, y1, x2, y2):
        index = layout.layer(*LAYERS[layer])
        top.shapes(index).insert(pya.DBox(x1, y1, x2, y2))

    inverter = copy_cell("sg13g2_inv_1")
    top.insert(pya.DCellInstArray(inverter.cell_index(), pya.DTrans(0.0, 0.0)))
    # the inverter's input pin (Metal1, 0.31 to 0.625 by 1.52 to 1.85), a via up, and the wire on Metal2 to the west
    box("Metal1", 0.31, 1.52, 0.625, 1.85)
    box("Via1", 0.37, 1.59, 0.56, 1.78)
    box("Metal2", -wire_length, 1.585, 0.625, 1.785)
    if diode is not None:
        antenna = copy_cell("sg13g2_antennanp")
        x0 = -10.0
        if diode == "metal1":
            # the diode 10 um west of the inverter, a Metal1 strap from its pin (Metal1, 0.38 to 0.63 by 1.13 to
            # 2.68 of the cell) to the inverter's pin, under the wire
            top.insert(pya.DCellInstArray(antenna.cell_index(), pya.DTrans(x0, 0.0)))
            box("Metal1", x0 + 0.38, 1.52, 0.625, 1.85)
        elif diode == "metal3":
            # the diode a row north, its pin raised by vias to Metal3, which comes down onto the Metal2 wire
            y0 = 5.0
            top.insert(pya.DCellInstArray(antenna.cell_index(), pya.DTrans(x0, y0)))
            box("Via1", x0 + 0.41, y0 + 1.6, x0 + 0.60, y0 + 1.79)
            box("Metal2", x0 + 0.36, y0 + 1.5, x0 + 0.65, y0 + 1.9)
            box("Via2", x0 + 0.41, y0 + 1.6, x0 + 0.60, y0 + 1.79)
            box("Metal3", x0 + 0.36, 1.585, x0 + 0.65, y0 + 1.9)
            box("Via2", x0 + 0.41, 1.59, x0 + 0.60, 1.78)
    layout.write(os.path.join(out, name + ".gds"))


case("bad", 300.0)
case("good", 300.0, diode="metal1")
case("joined_high", 300.0, diode="metal3")
case("stands", 250.0)
