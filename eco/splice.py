# step 7_2, second half: the scratch route's wiring of the edit nets, read from its DEF, written into the edit
# step's database by the wire encoder; every other net keeps release 3.1's wiring as it was
import os
import re
import sys

import odb

eco_pnr = os.environ["ECO_PNR"]
db = odb.dbDatabase.create()
odb.read_db(db, f"{eco_pnr}/7_1_edit.odb")
block = db.getChip().getBlock()
tech = db.getTech()

edit_nets = []
with open(f"{eco_pnr}/7_1_edit_nets.txt") as handle:
    for line in handle:
        fields = line.split()
        if len(fields) != 3 or fields[0] != "net":
            sys.exit(f"splice: unread line in 7_1_edit_nets.txt: {line.rstrip()}")
        edit_nets.append(fields[1])

# the routing statement of each edit net in the scratch DEF's NETS section
routing = {}
with open(f"{eco_pnr}/7_2_scratch.def") as handle:
    in_nets = False
    name = None
    for line in handle:
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        if line.startswith("    - "):
            name = line.split()[1]
            routing[name] = [] if name in edit_nets else None
        if name in edit_nets:
            routing[name].append(line)

token_pattern = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+(-?\d+))?\s*\)|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|(\S+)")
keywords = {"+", "ROUTED", "NEW", ";", "USE", "SIGNAL", "CLOCK", "-", "SOURCE", "TIMING"}

spliced = 0
for name in edit_nets:
    lines = routing.get(name)
    if not lines:
        sys.exit(f"splice: no routing for {name} in the scratch DEF")
    net = block.findNet(name)
    if net is None or net.getWire() is not None:
        sys.exit(f"splice: {name} missing from the edit database or already wired")
    text = " ".join(line.strip() for line in lines)
    if "+ ROUTED" not in text:
        sys.exit(f"splice: {name} is not routed in the scratch DEF")
    text = text[text.index("+ ROUTED") + len("+ ROUTED"):]
    statements = re.split(r"\bNEW\b", text)
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for statement in statements:
        statement = statement.replace(";", " ").strip()
        layer_name, _, rest = statement.partition(" ")
        layer = tech.findLayer(layer_name)
        if layer is None:
            sys.exit(f"splice: {name}: unknown layer {layer_name}")
        encoder.newPath(layer, "ROUTED")
        x = y = None
        for match in token_pattern.finditer(rest):
            px, py, ext, r1, r2, r3, r4, word = match.groups()
            if px is not None:
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                if ext is not None:
                    encoder.addPoint(x, y, int(ext))
                else:
                    encoder.addPoint(x, y)
            elif r1 is not None:
                encoder.addRect(int(r1), int(r2), int(r3), int(r4))
            elif word is not None and word not in keywords:
                via = tech.findVia(word)
                if via is not None:
                    encoder.addTechVia(via)
                elif block.findVia(word) is not None:
                    encoder.addVia(block.findVia(word))
                else:
                    sys.exit(f"splice: {name}: unread token {word}")
    encoder.end()
    spliced += 1
    print(f"splice: {name} {wire.getLength() / 1000.0:.1f} um")

print(f"splice: {spliced} edit nets wired from the scratch route")
odb.write_db(db, f"{eco_pnr}/7_2_route.odb")
