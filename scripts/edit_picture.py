# usage: klayout -zz -r scripts/edit_picture.py -rd before=GDS -rd after=GDS -rd layers=LYP -rd png=OUT
#        -rd window="X0 Y0 X1 Y1" [-rd width=PIXELS], the window in um
# The wiring that a metal-only change added, on Metal1 to Metal4 and their vias, over the cells' Activ.
import pya

width = int(globals().get("width", 1200))
x0, y0, x1, y1 = (float(value) for value in window.split())
box = pya.DBox(x0, y0, x1, y1)
wiring = [(8, 0), (19, 0), (10, 0), (29, 0), (30, 0), (49, 0), (50, 0)]


def shapes(path, pairs):
    layout = pya.Layout()
    layout.read(path)
    top = layout.top_cell()
    clip = box.to_itype(layout.dbu)
    found = {}
    for layer, datatype in pairs:
        index = layout.find_layer(layer, datatype)
        if index is None:
            raise RuntimeError(f"edit_picture: no layer {layer}/{datatype} in {path}")
        found[(layer, datatype)] = pya.Region(top.begin_shapes_rec_touching(index, clip)) & pya.Region(clip)
    return found, layout.dbu


after_shapes, dbu = shapes(after, wiring + [(1, 0)])
before_shapes, _ = shapes(before, wiring)

picture = pya.Layout()
picture.dbu = dbu
cell = picture.create_cell("edit")
for pair in wiring:
    added = after_shapes[pair] - before_shapes[pair]
    cell.shapes(picture.layer(*pair)).insert(added)
    print(f"edit_picture: layer {pair[0]}/{pair[1]} {added.area() * dbu * dbu:.2f} um2 added in the window")
cell.shapes(picture.layer(1, 0)).insert(after_shapes[(1, 0)])

path = png + ".gds"
picture.write(path)
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(path, False)
view.load_layer_props(layers)
view.max_hier()
view.zoom_box(box)
height = int(width * box.height() / box.width())
view.save_image(png, width, height)
print(f"edit_picture: {png} {width} x {height}")
