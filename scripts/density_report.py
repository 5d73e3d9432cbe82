# usage: klayout -zz -r scripts/density_report.py -rd gds=GDS -rd top=NAME -rd report=FILE [-rd threads=N]
# Global density and the lowest and highest 800 um window of each layer that the kit's density rules judge,
# without fill (drawn shapes only) and with it, beside the kit's limits. The windows step by 400 um from the
# lower left, with a last row and column flush with the top and right edges, as the kit's deck places them.
# The layers with fill are judged, and the script exits 1 where one is out of its limits.
import sys

import pya


def fail(message):
    # klayout -r exits 0 on sys.exit with a string, so the message is printed and the status given as a number
    print(f"density_report: {message}", file=sys.stderr)
    sys.exit(1)


# layer, drawn, fill, slit, global min and max, window min and max (kit rules AFil, GFil, Mn, MFil, TM1, TM2),
# and the margin that the block keeps above the global minimum (None: reported only)
LAYERS = [
    ("Activ", (1, 0), [(1, 22), (1, 20)], None, 0.35, 0.55, 0.25, 0.65, 0.01),
    ("GatPoly", (5, 0), [(5, 22)], None, 0.15, None, None, None, 0.0),
    ("Metal1", (8, 0), [(8, 22)], (8, 24), 0.35, 0.60, 0.25, 0.75, 0.01),
    ("Metal2", (10, 0), [(10, 22)], (10, 24), 0.35, 0.60, 0.25, 0.75, 0.01),
    ("Metal3", (30, 0), [(30, 22)], (30, 24), 0.35, 0.60, 0.25, 0.75, 0.01),
    ("Metal4", (50, 0), [(50, 22)], (50, 24), 0.35, 0.60, 0.25, 0.75, 0.01),
    ("Metal5", (67, 0), [(67, 22)], (67, 24), 0.35, 0.60, 0.25, 0.75, 0.01),
    ("TopMetal1", (126, 0), [(126, 22)], (126, 24), 0.25, 0.70, None, None, 0.01),
    ("TopMetal2", (134, 0), [(134, 22)], (134, 24), 0.25, 0.70, None, None, None),
]
WINDOW = 800.0
STEP = 400.0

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


def region(layer_datatype):
    index = layout.find_layer(*layer_datatype)
    if index is None:
        return pya.Region()
    return pya.Region(top_cell.begin_shapes_rec(index), store)


chip = top_cell.bbox()
boundary = layout.find_layer(189, 0)
if boundary is not None and not top_cell.shapes(boundary).is_empty():
    chip = top_cell.shapes(boundary).bbox()
width = chip.width() * dbu
height = chip.height() * dbu


def starts(length):
    if length <= WINDOW:
        return [0.0]
    positions = [STEP * index for index in range(int((length - WINDOW) // STEP) + 1)]
    if positions[-1] + WINDOW < length:
        positions.append(length - WINDOW)
    return positions


windows = []
for x in starts(width):
    for y in starts(height):
        box = pya.Box(chip.left + round(x / dbu), chip.bottom + round(y / dbu),
                      chip.left + round(min(x + WINDOW, width) / dbu), chip.bottom + round(min(y + WINDOW, height) / dbu))
        windows.append(box)
chip_area = chip.width() * chip.height()


def percent(value):
    return "-" if value is None else f"{100 * value:.1f}"


rows = []
faults = []
for name, drawn, fills, slit, global_min, global_max, window_min, window_max, margin in LAYERS:
    shapes = {"without fill": region(drawn)}
    if margin is not None and shapes["without fill"].is_empty():
        fail(f"no {name} ({drawn[0]}/{drawn[1]}) in {gds}")
    with_fill = region(drawn)
    for fill in fills:
        with_fill += region(fill)
    shapes["with fill"] = with_fill
    for state, layer_region in shapes.items():
        if slit is not None:
            layer_region = layer_region - region(slit)
        layer_region = layer_region.merged()
        density = layer_region.area() / chip_area
        window_densities = [(layer_region & pya.Region(box)).area() / box.area() for box in windows]
        lowest, highest = min(window_densities), max(window_densities)
        breaks = []
        if global_min is not None and density < global_min:
            breaks.append("global min")
        if global_max is not None and density > global_max:
            breaks.append("global max")
        if window_min is not None and lowest < window_min:
            breaks.append("window min")
        if window_max is not None and highest > window_max:
            breaks.append("window max")
        rows.append(f"{name:10s} {state:13s} {100 * density:7.2f} {percent(global_min):>5s} {percent(global_max):>5s} "
                    f"{100 * lowest:7.2f} {100 * highest:7.2f} {percent(window_min):>5s} {percent(window_max):>5s}  "
                    f"{', '.join(breaks) if breaks else 'within'}")
        print(rows[-1], flush=True)

        # judged with fill only
        if state != "with fill" or margin is None:
            continue
        if density < global_min + margin:
            faults.append(f"{name} global {100 * density:.3f}% below {percent(global_min + margin)}%")
        if global_max is not None and density > global_max:
            faults.append(f"{name} global {100 * density:.3f}% above {percent(global_max)}%")
        for box, window_density in zip(windows, window_densities):
            corner = f"window at {(box.left - chip.left) * dbu:.0f}, {(box.bottom - chip.bottom) * dbu:.0f} um"
            if window_min is not None and window_density < window_min:
                faults.append(f"{name} {corner} {100 * window_density:.2f}% below {percent(window_min)}%")
            if window_max is not None and window_density > window_max:
                faults.append(f"{name} {corner} {100 * window_density:.2f}% above {percent(window_max)}%")

bars = ", ".join(f"{name} {percent(global_min + margin)}" for name, _, _, _, global_min, _, _, _, margin in LAYERS
                 if margin is not None)
reported = ", ".join(name for name, *_, margin in LAYERS if margin is None)
judged = sum(1 for *_, margin in LAYERS if margin is not None)
verdict = [f"density: {fault}" for fault in faults]
if faults:
    verdict.append(f"density: FAIL, {len(faults)} {'fault' if len(faults) == 1 else 'faults'}")
else:
    verdict.append(f"density: PASS, {judged} layers within their limits")

with open(report, "w") as handle:
    handle.write(f"# {len(windows)} windows of {WINDOW:.0f} um over {width:.2f} x {height:.2f} um; densities in %\n")
    handle.write("# layer     state          global   min   max  lowest highest   min   max  kit rules\n")
    handle.write("\n".join(rows) + "\n")
    handle.write(f"# judged with fill: global at least {bars}; global maximum and windows at the kit's limits; "
                 f"reported only: {reported}\n")
    handle.write("\n".join(verdict) + "\n")
print("\n".join(verdict))
print(f"density_report: {report} written")
if faults:
    sys.exit(1)
