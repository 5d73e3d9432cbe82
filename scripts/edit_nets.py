# usage: python3 scripts/edit_nets.py DEF NET_LIST REPORT
# Wire length by layer and via count by cut layer of each net in NET_LIST (lines "net NAME PINS"), from the DEF's
# regular routing.
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: edit_nets.py DEF NET_LIST REPORT")
def_path, list_path, report_path = sys.argv[1:]

names = []
with open(list_path) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) != 3 or fields[0] != "net":
            sys.exit(f"edit_nets: unread line in {list_path}: {line.rstrip()}")
        names.append(fields[1])
if not names:
    sys.exit(f"edit_nets: no net in {list_path}")

segment = re.compile(r"(?:NEW|ROUTED) (Metal\d|TopMetal\d) \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\S+) (\S+)(?: -?\d+)? \)")
via = re.compile(r"\) (Via\d|TopVia\d)_\w+")
lengths = {name: {} for name in names}
vias = {name: {} for name in names}
found = set()
current = None
in_nets = False
with open(def_path) as handle:
    for line in handle:
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        if line.startswith("    - "):
            current = line.split()[1]
            if current in lengths:
                found.add(current)
            continue
        if current not in lengths:
            continue
        match = segment.search(line)
        if match:
            layer, x1, y1, x2, y2 = match.groups()
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            lengths[current][layer] = lengths[current].get(layer, 0) + abs(x2 - x1) + abs(y2 - y1)
        for cut in via.findall(line):
            vias[current][cut] = vias[current].get(cut, 0) + 1

missing = [name for name in names if name not in found]
if missing:
    sys.exit(f"edit_nets: not in {def_path}: {', '.join(missing)}")
layers = sorted({layer for table in lengths.values() for layer in table})
cuts = sorted({cut for table in vias.values() for cut in table})
with open(report_path, "w") as out:
    out.write("# wire length (um) by layer and vias by cut layer of each edit net, from " + def_path + "\n")
    out.write("net," + ",".join(layers) + ",total," + ",".join(cuts) + "\n")
    for name in names:
        total = sum(lengths[name].values())
        out.write(name + "," + ",".join(f"{lengths[name].get(layer, 0) / 1000:.1f}" for layer in layers)
                  + f",{total / 1000:.1f}," + ",".join(str(vias[name].get(cut, 0)) for cut in cuts) + "\n")
    grand = sum(sum(table.values()) for table in lengths.values())
    out.write("all," + ",".join(f"{sum(table.get(layer, 0) for table in lengths.values()) / 1000:.1f}" for layer in layers)
              + f",{grand / 1000:.1f}," + ",".join(str(sum(table.get(cut, 0) for table in vias.values())) for cut in cuts) + "\n")
print(f"edit_nets: {len(names)} nets on {', '.join(layers)}, {grand / 1000:.1f} um")
