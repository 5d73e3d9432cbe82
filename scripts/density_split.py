# usage: klayout -zz -r scripts/density_split.py -rd gds=GDS -rd top=NAME -rd report=FILE [-rd slot="W H"]
#        [-rd tile=UM] [-rd threads=N]
# Area of each owned layer by what draws it (SRAMs, logic cells, filler cells, other top-level drawing, fill)
# and, for a smaller die, the fill that each layer then needs. On the routing layers the fill's cover of the
# free area is measured against the routing density in tiles, since it falls where routing is dense.
import sys

import pya


def fail(message):
    # klayout -r exits 0 on sys.exit with a string, so the message is printed and the status given as a number
    print(f"density_split: {message}", file=sys.stderr)
    sys.exit(1)


# layer, drawn, fill, slit, target, fill kept off the SRAMs
LAYERS = [
    ("Activ", (1, 0), [(1, 22), (1, 20)], None, 0.36, True),
    ("Metal1", (8, 0), [(8, 22)], (8, 24), 0.36, True),
    ("Metal2", (10, 0), [(10, 22)], (10, 24), 0.36, True),
    ("Metal3", (30, 0), [(30, 22)], (30, 24), 0.36, True),
    ("Metal4", (50, 0), [(50, 22)], (50, 24), 0.36, True),
    ("Metal5", (67, 0), [(67, 22)], (67, 24), 0.36, False),
    ("TopMetal1", (126, 0), [(126, 22)], (126, 24), 0.26, False),
]
ROUTING = ["Metal2", "Metal3", "Metal4", "Metal5"]
OUTLINE = (189, 4)
MACRO = "RM_IHPSG13_1P_512x32_c2_bm_bist"
CATEGORIES = ["macros", "logic cells", "filler cells", "other", "fill"]

layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"cannot read {gds}: {error}")
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"no cell {top} in {gds}")
dbu = layout.dbu
store = pya.DeepShapeStore()
store.threads = int(globals().get("threads", 4))

# top-level instances by kind
kinds = {"macros": set(), "logic cells": set(), "filler cells": set(), "other": set()}
for index in top_cell.each_child_cell():
    name = layout.cell(index).name
    if name == MACRO:
        kinds["macros"].add(index)
    elif name.startswith("sg13g2_fill_"):
        kinds["filler cells"].add(index)
    elif name.startswith("sg13g2_"):
        kinds["logic cells"].add(index)
    elif name.startswith("VIA_"):
        kinds["other"].add(index)
    else:
        fail(f"cannot place cell {name} in a category")
if not kinds["macros"] or not kinds["logic cells"]:
    fail(f"no {MACRO} or no standard cell under {top}")

# a cell below two kinds would be counted twice
below = {}
for kind, indexes in kinds.items():
    below[kind] = set(indexes)
    for index in indexes:
        below[kind] |= set(layout.cell(index).called_cells())
names = list(below)
for position, first in enumerate(names):
    for second in names[position + 1:]:
        common = below[first] & below[second]
        if common:
            fail(f"{layout.cell(common.pop()).name} lies below both {first} and {second}")
below["other"].add(top_cell.cell_index())


def region(layer_datatype, cells=None, depth=None):
    index = layout.find_layer(*layer_datatype)
    if index is None:
        return pya.Region()
    shapes = top_cell.begin_shapes_rec(index)
    if cells is not None:
        shapes.unselect_all_cells()
        shapes.select_cells(list(cells))
    if depth is not None:
        shapes.max_depth = depth
    return pya.Region(shapes, store)


def um2(value):
    return value * dbu * dbu


die = top_cell.bbox()
die_area = um2(die.area())
die_region = pya.Region(die)

# outlines: SRAMs and logic cells, and the area where no cell lies
macro_outline = region(OUTLINE, kinds["macros"], 1).merged()
logic_outline = region(OUTLINE, kinds["logic cells"], 1).merged()
filler_outline = region(OUTLINE, kinds["filler cells"], 1).merged()
if macro_outline.is_empty() or logic_outline.is_empty():
    fail(f"no cell outlines on {OUTLINE[0]}/{OUTLINE[1]}")
cell_outline = (macro_outline + logic_outline).merged()
rows = (logic_outline + filler_outline).bbox()
no_cell = die_region - cell_outline - filler_outline
outline_rows = [
    ("SRAM outlines", um2(macro_outline.area())),
    ("logic cell outlines", um2(logic_outline.area())),
    ("filler cell outlines", um2(filler_outline.area())),
    ("no cell, inside the rows' extent", um2((no_cell & pya.Region(rows)).area())),
    ("no cell, outside the rows' extent", um2((no_cell - pya.Region(rows)).area())),
]

tile_size = round(float(globals().get("tile", 100)) / dbu)
tile_boxes = []
for x in range(die.left, die.right - tile_size + 1, tile_size):
    for y in range(die.bottom, die.top - tile_size + 1, tile_size):
        box = pya.Box(x, y, x + tile_size, y + tile_size)
        if (pya.Region(box) & macro_outline).is_empty():
            tile_boxes.append(box)
if len(tile_boxes) < 20:
    fail(f"only {len(tile_boxes)} tiles of {tile_size * dbu:.0f} um clear of the SRAMs")
tiles = {}
sram_fill = {}

# layers by category, each shape counted once in the order of CATEGORIES
split = {}
for name, drawn, fills, slit, target, sram_blocks in LAYERS:
    if layout.find_layer(*drawn) is None:
        fail(f"no {name} ({drawn[0]}/{drawn[1]}) in {gds}")
    parts = {kind: region(drawn, below[kind]) for kind in ["macros", "logic cells", "filler cells", "other"]}
    parts["fill"] = pya.Region()
    for fill in fills:
        parts["fill"] += region(fill)
    taken = pya.Region()
    areas = {}
    exclusive = {}
    for kind in CATEGORIES:
        shapes = parts[kind]
        if slit is not None:
            shapes = shapes - region(slit)
        shapes = shapes.merged() - taken
        exclusive[kind] = shapes
        areas[kind] = um2(shapes.area())
        taken = (taken + shapes).merged()
    union = pya.Region()
    union += region(drawn)
    for fill in fills:
        union += region(fill)
    if slit is not None:
        union -= region(slit)
    total = um2(union.merged().area())
    if abs(total - sum(areas.values())) > 1.0:
        fail(f"{name}: categories add up to {sum(areas.values()):.0f} um2, the layer holds {total:.0f} um2")

    # fill and filler cells only go where the kept drawing leaves room
    blocked = pya.Region()
    for kind in ["macros", "logic cells", "other"]:
        blocked += parts[kind]
    if name == "Activ":
        blocked += cell_outline
    elif sram_blocks:
        blocked += macro_outline
    free = die_area - um2(blocked.merged().area())
    split[name] = (areas, total, free, target)

    # routing and fill density in tiles clear of the SRAMs
    if name in ROUTING:
        routing = (exclusive["macros"] + exclusive["other"]).merged()
        tiles[name] = []
        for box in tile_boxes:
            tile = pya.Region(box)
            drawn_share = (routing & tile).area() / box.area()
            fill_share = (exclusive["fill"] & tile).area() / box.area()
            tiles[name].append((box, drawn_share, fill_share))
        sram_fill[name] = um2((exclusive["fill"] & macro_outline).area())
    print(f"density_split: {name} done", flush=True)

lines = [f"# {gds}", f"# die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um, {die_area:.0f} um2; "
         "area in um2 and % of the die"]
lines.append("# outline                            area      %")
for label, area in outline_rows:
    lines.append(f"{label:34s} {area:9.0f} {100 * area / die_area:6.2f}")
lines.append("")
lines.append("# layer     " + "".join(f"{kind:>14s}" for kind in CATEGORIES) + "         total       free")
for name, (areas, total, free, target) in split.items():
    lines.append(f"{name:10s}  " + "".join(f"{areas[kind]:14.0f}" for kind in CATEGORIES) + f"{total:14.0f}{free:11.0f}")
    lines.append(f"{'':10s}  " + "".join(f"{100 * areas[kind] / die_area:14.2f}" for kind in CATEGORIES)
                 + f"{100 * total / die_area:14.2f}{100 * free / die_area:11.2f}")

# the smaller die: SRAMs, logic cells and other drawing kept, the area given up taken from the free area,
# where filler cells and fill lay
if "slot" in globals():
    try:
        slot_width, slot_height = (float(value) for value in slot.split())
    except ValueError:
        fail(f"slot must be \"WIDTH HEIGHT\" in um, not {slot!r}")
    slot_area = slot_width * slot_height
    lost = die_area - slot_area
    lines.append("")
    lines.append(f"# slot {slot_width:.2f} x {slot_height:.2f} um, {slot_area:.0f} um2, {lost:.0f} um2 less; "
                 "kept = SRAMs, logic cells and other drawing; filled = filler cells and fill")
    lines.append("# layer       kept   kept %  filled  cover %  free left  target %  needed  cover %  "
                 "at same cover %")
    for name, (areas, total, free, target) in split.items():
        kept = areas["macros"] + areas["logic cells"] + areas["other"]
        filled = areas["filler cells"] + areas["fill"]
        cover = filled / free
        free_left = free - lost
        if free_left <= 0:
            fail(f"{name}: the slot leaves no free area")
        needed = max(0.0, target * slot_area - kept)
        same_cover = (kept + cover * free_left) / slot_area
        lines.append(f"{name:10s} {kept:8.0f} {100 * kept / slot_area:7.2f} {filled:7.0f} {100 * cover:7.2f} "
                     f"{free_left:10.0f} {100 * target:8.1f} {needed:7.0f} {100 * needed / free_left:7.2f}  "
                     f"{100 * same_cover:15.2f}")

# cover of the free area against routing density, in tenths of the tiles sorted by routing
curves = {}
lines.append("")
lines.append(f"# {len(tile_boxes)} tiles of {tile_size * dbu:.0f} um clear of the SRAMs: routing % and fill cover % of "
             "the free area, by tenths of the tiles from the sparsest")
for name, rows in tiles.items():
    ordered = sorted((drawn_share, fill_share / (1.0 - drawn_share)) for _, drawn_share, fill_share in rows)
    tenths = [ordered[index * len(ordered) // 10:(index + 1) * len(ordered) // 10] for index in range(10)]
    curves[name] = [(sum(d for d, _ in part) / len(part), sum(c for _, c in part) / len(part)) for part in tenths]
    lines.append(f"{name:10s} " + " ".join(f"{100 * d:4.1f}:{100 * c:4.1f}" for d, c in curves[name]))

if "slot" in globals():
    sram_area = um2(macro_outline.area())
    scale = (die_area - sram_area) / (slot_area - sram_area)
    lines.append("")
    lines.append(f"# slot with the routing outside the SRAMs {scale:.3f} times as dense, each tile's fill cover read "
                 "from the tenths above at its new density")
    lines.append("# layer      routing %  slot routing %  cover %     fill  density %  tiles denser than all")

    def cover_at(curve, density):
        if density <= curve[0][0]:
            return curve[0][1]
        for (low_density, low_cover), (high_density, high_cover) in zip(curve, curve[1:]):
            if density <= high_density:
                return low_cover + (high_cover - low_cover) * (density - low_density) / (high_density - low_density)
        return curve[-1][1]

    for name, rows in tiles.items():
        areas, total, free, target = split[name]
        kept = areas["macros"] + areas["logic cells"] + areas["other"]
        routing_share = sum(d for _, d, _ in rows) / len(rows)
        share = 0.0
        beyond = 0
        for _, drawn_share, _ in rows:
            dense = min(1.0, scale * drawn_share)
            beyond += dense > curves[name][-1][0]
            share += cover_at(curves[name], dense) * (1.0 - dense)
        share /= len(rows)
        fill = share * (slot_area - sram_area) + sram_fill[name]
        lines.append(f"{name:10s} {100 * routing_share:10.2f} {100 * scale * routing_share:15.2f} "
                     f"{100 * share / (1.0 - scale * routing_share):8.2f} {fill:8.0f} {100 * (kept + fill) / slot_area:10.2f}"
                     f"  {beyond:4d} of {len(rows)}")

with open(report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
