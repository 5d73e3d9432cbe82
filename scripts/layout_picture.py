# usage: klayout -zz -r scripts/layout_picture.py -rd gds=GDS -rd layers=LYP -rd png=OUT [-rd width=PIXELS]
import pya

width = int(globals().get("width", 1000))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, False)
view.load_layer_props(layers)

# routing metal above the rails, since device layers and Metal1 only blur the picture at this scale
shown = {"Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
for layer in view.each_layer():
    name = layer.name.split(".")[0] if layer.name else ""
    purpose = layer.name.split(".")[-1] if layer.name else ""
    layer.visible = name in shown and purpose == "drawing"
view.max_hier()
view.zoom_fit()

box = view.cellview(index).cell.dbbox()
height = int(width * box.height() / box.width())
view.save_image(png, width, height)
print(f"layout_picture: {png} {width} x {height}")
