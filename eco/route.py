# step 7_2: the edit nets routed alone on Metal1 to Metal4, in a scratch database read from the edit step's DEF,
# with every other net's wiring held as special wiring so that the router can neither move nor rip it up
import os
import re
import sys

import odb
from openroad import Design, Tech

eco_pnr = os.environ["ECO_PNR"]
platform = os.environ["PLATFORM_DIR"]
macros = os.environ["MACRO_DIR"]
threads = int(os.environ.get("ROUTE_THREADS", "8"))

tech = Tech()
tech.readLef(f"{platform}/lef/sg13g2_tech.lef")
tech.readLef(f"{platform}/lef/sg13g2_stdcell.lef")
tech.readLef(f"{macros}/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef")
design = Design(tech)
design.readDef(f"{eco_pnr}/7_1_edit.def")
block = design.getBlock()

edit_nets = []
with open(f"{eco_pnr}/7_1_edit_nets.txt") as handle:
    for line in handle:
        fields = line.split()
        if len(fields) != 3 or fields[0] != "net":
            sys.exit(f"route: unread line in 7_1_edit_nets.txt: {line.rstrip()}")
        edit_nets.append(fields[1])
for name in edit_nets:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"route: edit net {name} is not in the DEF")
    if net.getWire() is not None:
        sys.exit(f"route: edit net {name} still has wiring")


# the router's patches, which the path iterator leaves out, read from the DEF itself
patch_pattern = re.compile(r"(?:NEW|ROUTED) (\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")
patches = {}
with open(f"{eco_pnr}/7_1_edit.def") as handle:
    in_nets = False
    name = None
    for line in handle:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            break
        elif in_nets:
            if line.startswith("    - "):
                name = line.split()[1]
            for match in patch_pattern.finditer(line):
                layer_name, *numbers = match.groups()
                patches.setdefault(name, []).append((layer_name, *map(int, numbers)))
tech_layers = {layer.getName(): layer for layer in tech.getDB().getTech().getLayers()}


# Special wiring is held to the layer's own spacing, so a net with a wider spacing rule (the clock trees'
# CTS_NDR_*) gets a second shape grown by the difference, which keeps new wires at the rule's spacing.
def widen(swire, rule, layer, box):
    layer_rule = rule.getLayerRule(layer)
    if layer_rule is None or layer.getType() != "ROUTING":
        return
    margin = layer_rule.getSpacing() - layer.getSpacing()
    if margin > 0:
        x1, y1, x2, y2 = box
        odb.dbSBox_create(swire, layer, x1 - margin, y1 - margin, x2 + margin, y2 + margin, "NONE")


def via_metal(via, x, y):
    boxes = via.getBoxes()
    return [(box.getTechLayer(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
            for box in boxes if box.getTechLayer() is not None and box.getTechLayer().getType() == "ROUTING"]


# a net's segments and vias as the path iterator gives them, and the router's patches from the decoder
def hold(net):
    wire = net.getWire()
    swire = odb.dbSWire_create(net, "FIXED")
    count = 0
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    rule = net.getNonDefaultRule()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                x, y = box.getViaXY()
                via = box.getTechVia() or box.getVia()
                odb.dbSBox_create(swire, via, x, y, "NONE")
                if rule is not None:
                    for layer, metal in via_metal(via, x, y):
                        widen(swire, rule, layer, metal)
            else:
                odb.dbSBox_create(swire, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
                if rule is not None:
                    widen(swire, rule, box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            count += 1
    for layer_name, x, y, x1, y1, x2, y2 in patches.get(net.getName(), []):
        layer = tech_layers[layer_name]
        odb.dbSBox_create(swire, layer, x + x1, y + y1, x + x2, y + y2, "NONE")
        count += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    return count


held = 0
shapes = 0
for net in block.getNets():
    if net.getName() in edit_nets or net.isSpecial():
        continue
    if net.getWire() is not None:
        shapes += hold(net)
        held += 1
    net.setSpecial()
print(f"route: {held} nets held as special wiring ({shapes} shapes), {len(edit_nets)} nets to route")

design.evalTclString(f"set_thread_count {threads}")
design.evalTclString("set_routing_layers -signal Metal1-Metal4 -clock Metal1-Metal4")
design.evalTclString(f"global_route -verbose -congestion_report_file {eco_pnr}/reports/7_2_congestion.rpt")
design.evalTclString(
    f"detailed_route "
    f"-output_drc {eco_pnr}/reports/7_2_route_drc.rpt -verbose 1")
markers = design.evalTclString("drt::detailed_route_num_drvs")
print(f"route: {markers} DRC markers")

unrouted = [name for name in edit_nets if block.findNet(name).getWire() is None]
if unrouted:
    sys.exit(f"route: no wiring on {', '.join(unrouted)}")
design.evalTclString(f"write_def {eco_pnr}/7_2_scratch.def")
