import re
import sys
import klayout.db as db

# usage: $PYTHON_EXE scripts/check_views_gds.py GDS LAYER_MAP

macro = "RM_IHPSG13_1P_512x32_c2_bm_bist"
withdrawn = "512x64"
failures = 0


def result(ok, name, detail):
    global failures
    print(f"{'ok' if ok else 'FAIL':4} {name:20} {detail}")
    if not ok:
        failures += 1


if len(sys.argv) != 3:
    print("usage: check_views_gds.py GDS LAYER_MAP", file=sys.stderr)
    sys.exit(2)
gds_path, map_path = sys.argv[1:]

# TopMetal2 numbers from the kit's layer map
top_metal2 = set()
with open(map_path) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) >= 4 and fields[0] == "TopMetal2":
            top_metal2.add(int(fields[2]))
if not top_metal2:
    print(f"FAIL gds_map              no TopMetal2 in {map_path}")
    sys.exit(1)

layout = db.Layout()
try:
    layout.read(gds_path)
except RuntimeError as error:
    print(f"FAIL gds_read             {gds_path}: {error}")
    sys.exit(1)

tops = [cell.name for cell in layout.top_cells()]
result(tops == ["palila_rdm"], "gds_top", f"top cells {tops}")
if not tops:
    sys.exit(1)
top = layout.cell("palila_rdm") if "palila_rdm" in tops else layout.top_cells()[0]

# placements of every cell under the top, arrays counted by their elements
placements = {top.cell_index(): 1}
for cell_index in layout.each_cell_top_down():
    if cell_index not in placements:
        continue
    for instance in layout.cell(cell_index).each_inst():
        child = instance.cell_index
        placements[child] = placements.get(child, 0) + placements[cell_index] * instance.cell_inst.size()

banks = placements.get(layout.cell_by_name(macro), 0) if layout.has_cell(macro) else 0
result(banks == 8, "gds_banks", f"{banks} placements of {macro}")

# what the top itself places: standard cells, vias and the bank macro, nothing else
others = {}
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if name == macro or name.startswith("sg13g2_") or name.startswith("VIA_"):
        continue
    others[name] = others.get(name, 0) + instance.cell_inst.size()
result(not others, "gds_other_macros",
       "only sg13g2 cells, vias and the bank macro in the top" if not others else f"other cells in the top: {sorted(others.items())[:5]}")

# nothing of the withdrawn shape, by cell name or text
names = [layout.cell(index).name for index in placements if withdrawn in layout.cell(index).name]
texts = []
for layer in layout.layer_indexes():
    shapes = top.begin_shapes_rec(layer)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        if withdrawn in shapes.shape().text_string:
            texts.append(shapes.shape().text_string)
        shapes.next()
result(not names and not texts, "gds_512x64",
       "no cell or text names the 512x64 macro" if not names and not texts else f"cells {names[:3]}, texts {texts[:3]}")

# no TopMetal2 in the whole hierarchy
on_top = 0
for layer in layout.layer_indexes():
    info = layout.get_info(layer)
    if info.layer in top_metal2:
        shapes = top.begin_shapes_rec(layer)
        while not shapes.at_end():
            on_top += 1
            shapes.next()
result(on_top == 0, "gds_topmetal2", f"{on_top} shapes on TopMetal2 (GDS layer {sorted(top_metal2)})")

print(f"check_views_gds: {failures} failed" if failures else "check_views_gds: all passed")
sys.exit(1 if failures else 0)
