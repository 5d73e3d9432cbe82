# usage: klayout -zz -r scripts/mask_list.py -rd reference=GDS -rd gds=GDS -rd top=NAME -rd report=FILE
#            [-rd layers=LYP] [-rd threads=N]
# Every layer and datatype of either GDS is compared flat from the top cell: polygons by XOR in deep mode and
# texts by string and position. The layers that differ are listed, then grouped into masks by the name that the
# kit's layer properties give them (Metal2.drawing and Metal2.filler are both on the Metal2 mask).
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import pya


def fail(message):
    # klayout -r exits 0 on sys.exit with a string, so the message is printed and the status given as a number
    print(f"mask_list: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


for name in ("reference", "gds", "top", "report"):
    if name not in globals():
        fail(f"no -rd {name}=")
layer_properties = globals().get("layers", "")
start = time.time()

# kit names by layer and datatype
names = {}
if layer_properties:
    try:
        root = ElementTree.parse(layer_properties).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer properties {layer_properties}: {error}")
    for entry in root.iter("properties"):
        match = re.match(r"^\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if match and entry.findtext("name"):
            names[(int(match.group(1)), int(match.group(2)))] = entry.findtext("name").strip()
    if not names:
        fail(f"no named layers in {layer_properties}")


def layer_name(key):
    return names.get(key, f"{key[0]}/{key[1]}")


def mask_name(key):
    return layer_name(key).split(".")[0]


def load(path):
    if not os.path.isfile(path):
        fail(f"no GDS {path}")
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    cell = layout.cell(top)
    if cell is None:
        fail(f"no cell {top} in {path}")
    if cell.bbox().empty():
        fail(f"cell {top} in {path} is empty")
    return layout, cell


before_layout, before_top = load(reference)
after_layout, after_top = load(gds)
if abs(before_layout.dbu - after_layout.dbu) > 1e-12:
    fail(f"database units differ, {before_layout.dbu} um in {reference} and {after_layout.dbu} um in {gds}")
dbu = before_layout.dbu
print(f"mask_list: read both GDS in {time.time() - start:.1f} s", flush=True)

store = pya.DeepShapeStore()
store.threads = int(globals().get("threads", 4))

keys = set()
for layout in (before_layout, after_layout):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))


def shapes(layout, cell, key):
    index = layout.find_layer(*key)
    if index is None:
        return pya.Region(), collections.Counter()
    polygons = pya.Region(cell.begin_shapes_rec(index), store)
    texts = collections.Counter()
    iterator = cell.begin_shapes_rec(index)
    iterator.shape_flags = pya.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        texts[(text.string, text.x, text.y)] += 1
        iterator.next()
    return polygons, texts


rows = []
for key in sorted(keys):
    layer_start = time.time()
    try:
        before_polygons, before_texts = shapes(before_layout, before_top, key)
        after_polygons, after_texts = shapes(after_layout, after_top, key)
        # deep mode splits the XOR over the cells, so it is flattened before its polygons are counted
        difference = (before_polygons ^ after_polygons).flatten().merged()
        area = difference.area() * dbu * dbu
        pieces = difference.count()
        before_count = before_polygons.count() + sum(before_texts.values())
        after_count = after_polygons.count() + sum(after_texts.values())
    except RuntimeError as error:
        fail(f"layer {layer_name(key)} ({key[0]}/{key[1]}): {error}")
    unmatched = sum(((before_texts - after_texts) + (after_texts - before_texts)).values())
    print(f"mask_list: {layer_name(key)} ({key[0]}/{key[1]}) {before_count} and {after_count} shapes, "
          f"XOR {area:.3f} um2 in {pieces} polygons, {unmatched} texts unmatched, {time.time() - layer_start:.1f} s",
          flush=True)
    if pieces or unmatched or before_count != after_count:
        rows.append((key, before_count, after_count, pieces, area, unmatched))

masks = collections.OrderedDict()
for key, _, _, pieces, _, unmatched in rows:
    if pieces or unmatched:
        masks.setdefault(mask_name(key), []).append(layer_name(key))
changed = sum(1 for row in rows if row[3] or row[5])

lines = [f"# {gds} against {reference}, cell {top}, flat, {len(keys)} layers compared",
         "# shapes count polygons, boxes, paths and texts. Polygons are compared by XOR and texts by string and position.",
         "",
         "layers that differ"]
if rows:
    lines.append(f"{'layer':24s} {'gds':>7s} {'shapes before':>14s} {'shapes after':>13s} "
                 f"{'XOR polygons':>13s} {'XOR area (um2)':>15s} {'texts unmatched':>16s}")
    for key, before_count, after_count, pieces, area, unmatched in rows:
        lines.append(f"{layer_name(key):24s} {key[0]:>3d}/{key[1]:<3d} {before_count:14d} {after_count:13d} "
                     f"{pieces:13d} {area:15.3f} {unmatched:16d}")
    if changed < len(rows):
        lines.append("a layer with no XOR polygon and no unmatched text has the same shapes in another count "
                     "and is on no mask below")
else:
    lines.append("none")
lines += ["", "mask list"]
if masks:
    for mask, layers in masks.items():
        lines.append(f"{mask:12s} {', '.join(layers)}")
else:
    lines.append("none")
lines += ["", f"mask_list: pass, {len(keys)} layers compared in {time.time() - start:.0f} s, "
          f"{changed} differ on {len(masks)} {'mask' if len(masks) == 1 else 'masks'}"
          f"{': ' + ', '.join(masks) if masks else ''}"]

with open(report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
