#!/usr/bin/env python3
# usage: openroad -python -exit scripts/floorplan_trial.py, with DATABASE=x.odb REPORT=x.txt [PICTURE=x.png]
# Figures to judge a floorplan by, on a placed or globally routed database: the density of the bands between and
# below the bank rows, each port's distance from its pins to its banks and the length of its bank nets, and,
# where the database holds a global route, each layer's overflow and a congestion picture.
import os
import re
import struct
import sys
import zlib

import odb

database = os.environ["DATABASE"]
report_path = os.environ["REPORT"]
picture_path = os.environ.get("PICTURE")

db = odb.dbDatabase.create()
if odb.read_db(db, database) is None:
    sys.exit(f"floorplan_trial: cannot read {database}")
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
lines = []


def out(text):
    print(text)
    lines.append(text)


def um(value):
    return value / dbu


# banks by port
banks = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        match = re.search(r"(?:u_port|g_port\\?\[)(\d)\D.*u_bank(\d)", inst.getName())
        if not match:
            sys.exit(f"floorplan_trial: cannot tell port and bank from {inst.getName()}")
        banks[(int(match.group(1)), int(match.group(2)))] = inst
if len(banks) != 8:
    sys.exit(f"floorplan_trial: {len(banks)} banks, expected 8")

halo = 10.0 * dbu
upper_bottom = min(banks[(port, bank)].getBBox().yMin() for port in (1, 2) for bank in (0, 1))
lower_bottom = min(banks[(port, bank)].getBBox().yMin() for port in (0, 3) for bank in (0, 1))
lower_top = max(banks[(port, bank)].getBBox().yMax() for port in (0, 3) for bank in (0, 1))
out(f"die {um(die.dx()):.2f} x {um(die.dy()):.2f} um, core {um(core.dx()):.2f} x {um(core.dy()):.2f} um")

# cell area in each band, over the band's area outside the halos
standard_cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in standard_cells)
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in banks.values())
out(f"utilization {100.0 * (used + macro_area) / (core.dx() * core.dy()):.2f}% of the core "
    f"(cells {used / dbu / dbu:.0f} um2, macros {macro_area / dbu / dbu:.0f} um2)")


def overlap(box, x0, y0, x1, y1):
    return max(0, min(box.xMax(), x1) - max(box.xMin(), x0)) * max(0, min(box.yMax(), y1) - max(box.yMin(), y0))


def band(name, y0, y1):
    x0, x1 = core.xMin(), core.xMax()
    area = (x1 - x0) * (y1 - y0)
    for inst in banks.values():
        box = inst.getBBox()
        area -= max(0, min(box.xMax() + halo, x1) - max(box.xMin() - halo, x0)) * \
            max(0, min(box.yMax() + halo, y1) - max(box.yMin() - halo, y0))
    cells = sum(overlap(inst.getBBox(), x0, y0, x1, y1) for inst in standard_cells)
    out(f"band {name}: {um(y0):.1f} to {um(y1):.1f} um, free {area / dbu / dbu:.0f} um2, "
        f"cells {cells / dbu / dbu:.0f} um2, density {100.0 * cells / area:.1f}%")


band("south", core.yMin(), lower_bottom - halo)
band("lower row", lower_bottom - halo, lower_top + halo)
band("channel", lower_top + halo, upper_bottom - halo)
band("upper row", upper_bottom - halo, core.yMax())

# each port's pins against its banks' pin edge, and the length of the nets on its banks' pins
for port in range(4):
    pins = [bterm for bterm in block.getBTerms() if bterm.getName().startswith(f"p{port}_")]
    placed = [bterm.getBBox() for bterm in pins if bterm.getFirstPinPlacementStatus() != "NONE"]
    if not placed:
        sys.exit(f"floorplan_trial: no placed pins of port {port}")
    pin_x = sum((box.xMin() + box.xMax()) / 2 for box in placed) / len(placed)
    pin_y = sum((box.yMin() + box.yMax()) / 2 for box in placed) / len(placed)
    boxes = [banks[(port, bank)].getBBox() for bank in (0, 1)]
    edge_x = (min(box.xMin() for box in boxes) + max(box.xMax() for box in boxes)) / 2
    edge_y = min(box.yMin() for box in boxes)
    nets = set()
    for bank in (0, 1):
        for iterm in banks[(port, bank)].getITerms():
            net = iterm.getNet()
            if net is not None and net.getSigType() == "SIGNAL":
                nets.add(net.getName())
    length = 0
    for name in nets:
        net = block.findNet(name)
        box = net.getTermBBox()
        length += box.dx() + box.dy()
    out(f"port {port}: pins at x {um(pin_x):.0f}, {um(abs(pin_x - edge_x)) + um(abs(pin_y - edge_y)):.0f} um "
        f"to the banks' pin edge; {len(nets)} bank nets, {um(length) / 1000:.1f} mm half-perimeter")

# global route: usage against capacity in each gcell of each routing layer
grid = block.getGCellGrid()
layers = [tech.findLayer(name) for name in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")]
xs = list(grid.getGridX()) if grid is not None else []
ys = list(grid.getGridY()) if grid is not None else []
routed = grid is not None and any(grid.getCapacity(layer, i, j) > 0
                                 for layer in layers for i in range(0, len(xs), 7) for j in range(0, len(ys), 7))
if not routed:
    out("global route: none in this database")
    if picture_path:
        sys.exit("floorplan_trial: a congestion picture needs a globally routed database")
else:
    worst = [[0.0] * len(xs) for _ in ys]
    usage_sum = [[0] * len(xs) for _ in ys]
    capacity_sum = [[0] * len(xs) for _ in ys]
    for layer in layers:
        overflow = 0
        full = 0
        cells = 0
        for j in range(len(ys)):
            for i in range(len(xs)):
                capacity = grid.getCapacity(layer, i, j)
                usage = grid.getUsage(layer, i, j)
                if capacity <= 0:
                    if usage > 0:
                        overflow += 1
                        worst[j][i] = max(worst[j][i], 2.0)
                    continue
                cells += 1
                ratio = usage / capacity
                overflow += usage > capacity
                full += ratio >= 0.9
                if ratio > 1.0:
                    worst[j][i] = 2.0
                if layer.getName() != "Metal1":
                    usage_sum[j][i] += usage
                    capacity_sum[j][i] += capacity
        out(f"global route {layer.getName()}: {overflow} gcells over capacity, {full} at 90% or more of {cells}")
    for j in range(len(ys)):
        for i in range(len(xs)):
            if worst[j][i] <= 1.0:
                worst[j][i] = usage_sum[j][i] / capacity_sum[j][i] if capacity_sum[j][i] else 0.0
    west_pair = max(banks[(0, bank)].getBBox().xMax() for bank in (0, 1))
    east_pair = min(banks[(3, bank)].getBBox().xMin() for bank in (0, 1))
    regions = {
        "centre gap": (west_pair + halo, lower_bottom - halo, east_pair - halo, lower_top + halo),
        "channel": (core.xMin(), lower_top + halo, core.xMax(), upper_bottom - halo),
        "south band": (core.xMin(), core.yMin(), core.xMax(), lower_bottom - halo),
    }
    for name, (x0, y0, x1, y1) in regions.items():
        ratios = [worst[j][i] for j, y in enumerate(ys) for i, x in enumerate(xs)
                  if x0 <= x and x + (xs[1] - xs[0]) <= x1 and y0 <= y and y + (ys[1] - ys[0]) <= y1]
        if not ratios:
            sys.exit(f"floorplan_trial: no gcells in the {name}")
        over = sum(ratio > 1.0 for ratio in ratios)
        out(f"global route {name}: {len(ratios)} gcells, Metal2 to TopMetal1 at {100.0 * sum(min(ratio, 1.0) for ratio in ratios) / len(ratios):.0f}% "
            f"on average, {100.0 * max(min(ratio, 1.0) for ratio in ratios):.0f}% at most, {over} with a layer over capacity")
    if picture_path:
        scale = 3
        width, height = len(xs) * scale, len(ys) * scale

        def colour(ratio):
            if ratio > 1.0:
                return (200, 0, 200)
            if ratio < 0.5:
                return (int(255 * ratio * 2 * 0.2), int(90 + 120 * ratio * 2), 60)
            fraction = (ratio - 0.5) * 2
            return (int(50 + 205 * fraction), int(210 - 190 * fraction), 40)

        macro_cells = set()
        for inst in banks.values():
            box = inst.getBBox()
            for j, y in enumerate(ys):
                for i, x in enumerate(xs):
                    if box.xMin() <= x < box.xMax() and box.yMin() <= y < box.yMax():
                        macro_cells.add((i, j))
        rows = []
        for row in range(height):
            j = len(ys) - 1 - row // scale
            pixels = bytearray([0])
            for column in range(width):
                i = column // scale
                if (i, j) in macro_cells and worst[j][i] <= 1.0:
                    pixels += bytes((150, 150, 150))
                else:
                    pixels += bytes(colour(worst[j][i]))
            rows.append(bytes(pixels))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        with open(picture_path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
            handle.write(chunk(b"IDAT", zlib.compress(b"".join(rows), 9)))
            handle.write(chunk(b"IEND", b""))
        out(f"congestion picture {os.path.basename(picture_path)}: usage over capacity of Metal2 to TopMetal1 "
            f"together in each gcell, green under 50%, yellow to red up to 100%, magenta where a layer overflows; banks grey")

with open(report_path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
