#!/usr/bin/env python3
"""Reads the report of the strict antenna deck (scripts/check_antenna_strict.sh) and judges it.

usage: antenna_report.py REPORT.lyrdb OUT.txt

The deck marks each gate whose net, as it stands after a metal layer, holds more metal over gate area than the
rule allows, counting the metal of each layer only where no diffusion (a diode or a driver's drain) is joined to
the net by that layer or those below. Ant.b on a metal layer is judged by its cumulative ratio: up to the limit
of 200 it passes, above it and up to the tolerance of 220 the gate is listed as standing, and above the tolerance
it fails. Every other rule of the deck (poly, contact and via ratios, diode size and wells) fails on any marker.
A report without the deck's categories, an unknown category or an item without its ratio is an error, and fails.
"""
import re
import sys
import xml.etree.ElementTree as ET

LIMIT = 200.0
TOLERANCE = 220.0

# Ant.b steps of the deck and the value that holds each one's cumulative ratio
METAL_STEPS = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
OTHER_RULES = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
EXPECTED = (
    [f"Ant.b_{m}" for m in METAL_STEPS] + [f"Ant.e_{m}" for m in METAL_STEPS]
    + [f"Ant.d_{v}" for v in VIAS] + [f"Ant.f_{v}" for v in VIAS] + OTHER_RULES
)

VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
POLYGON = re.compile(r"^polygon: \((.*)\)$")


def fail(message):
    print(f"antenna: ERROR {message}")
    sys.exit(2)


def centre(points):
    coords = []
    for pair in points.split(";"):
        x, y = pair.split(",")
        coords.append((float(x), float(y)))
    xs = [c[0] for c in coords]
    ys = [c[1] for c in coords]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def main():
    if len(sys.argv) != 3:
        fail("usage: antenna_report.py REPORT.lyrdb OUT.txt")
    path, out = sys.argv[1], sys.argv[2]
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"cannot read {path}: {error}")

    listed = root.find("categories")
    if listed is None:
        fail(f"{path} has no category list")
    categories = {c.findtext("name") for c in listed.findall("category")}
    missing = [name for name in EXPECTED if name not in categories]
    if missing:
        fail(f"{path} lacks the deck's categories {', '.join(missing)}")
    unknown = sorted(categories - set(EXPECTED))
    if unknown:
        fail(f"{path} has categories the check does not know: {', '.join(unknown)}")

    items = root.find("items")
    if items is None:
        fail(f"{path} has no item list")

    # per gate (cell, centre): the lowest failing layer, its ratio, and the worst ratio on any layer
    gates = {}
    others = []
    counts = {}
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip().strip("'")
        cell = item.findtext("cell") or "?"
        counts[category] = counts.get(category, 0) + 1
        values = {}
        where = None
        for value in item.iter("value"):
            text = (value.text or "").strip()
            match = VALUE.match(text)
            if match:
                try:
                    values[match.group(1)] = float(match.group(2))
                except ValueError:
                    fail(f"unread value '{text}' in an item of {category}")
                continue
            match = POLYGON.match(text)
            if match:
                where = centre(match.group(1))
                continue
            fail(f"unread value '{text}' in an item of {category}")
        if category not in categories:
            fail(f"item of an unknown category '{category}'")
        if where is None:
            fail(f"item of {category} in {cell} without its polygon")
        if category.startswith("Ant.b_"):
            layer = category[len("Ant.b_"):]
            key = METAL_STEPS[layer]
            if key not in values:
                fail(f"item of {category} in {cell} without its value {key}")
            ratio = values[key]
            gate = gates.setdefault((cell, where), {"first": layer, "first_ratio": ratio, "worst": ratio,
                                                    "layers": []})
            gate["layers"].append(layer)
            gate["worst"] = max(gate["worst"], ratio)
        else:
            others.append((category, cell, where, values))

    failing = {k: g for k, g in gates.items() if g["worst"] > TOLERANCE}
    standing = {k: g for k, g in gates.items() if g["worst"] <= TOLERANCE}

    lines = [f"antenna: strict deck report {path}"]
    lines.append(f"antenna: markers per rule: " + (", ".join(f"{c} {n}" for c, n in sorted(counts.items())) or "none"))
    lines.append(f"antenna: {len(gates)} gates above the metal ratio limit of {LIMIT:.0f}, "
                 f"{len(failing)} of them above the tolerance of {TOLERANCE:.0f}; {len(others)} markers of other rules")
    for (cell, (x, y)), gate in sorted(gates.items(), key=lambda kv: -kv[1]["worst"]):
        verdict = "FAIL " if gate["worst"] > TOLERANCE else "stands"
        lines.append(f"{verdict} gate at ({x:.3f}, {y:.3f}) in {cell}: ratio {gate['worst']:.1f} "
                     f"(from {gate['first']}, {gate['first_ratio']:.1f} there), layers {' '.join(gate['layers'])}")
    for category, cell, (x, y), values in others:
        lines.append(f"FAIL  {category} at ({x:.3f}, {y:.3f}) in {cell}")
    ok = not failing and not others
    lines.append(f"antenna: {'PASS' if ok else 'FAIL'}")
    text = "\n".join(lines) + "\n"
    with open(out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
