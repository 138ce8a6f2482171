import sys

import odb
from openroad import Design, Tech

# nets whose wires cross a new cell of the ECO on the layers of its pins
# The detailed router keeps the wires that a routed database brings in, so a
# wire left over a new cell stays shorted to it. Such nets lose their wires
# and are routed again with the changed ones.
database, added_list, output = sys.argv[1:4]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
margin = 200
layers = {"li1", "mcon", "met1", "via"}

boxes = []
for name in open(added_list).read().split("\n"):
    if not name:
        continue
    inst = block.findInst(name)
    if inst is None:
        raise SystemExit(f"neighbours: no instance {name}")
    box = inst.getBBox()
    boxes.append((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))
if not boxes:
    raise SystemExit("neighbours: no new cells")
span = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


neighbours = []
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.isSpecial():
        continue
    path_iter = odb.dbWirePathItr()
    path_iter.begin(wire)
    path = odb.dbWirePath()
    crossing = False
    while not crossing and path_iter.getNextPath(path):
        path_shape = odb.dbWirePathShape()
        while path_iter.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                layer = via.getBottomLayer() if via is not None else None
            else:
                layer = shape.getTechLayer()
            if layer is None or layer.getName() not in layers:
                continue
            extent = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            if overlaps(extent, span) and any(overlaps(extent, box) for box in boxes):
                crossing = True
                break
    if crossing:
        neighbours.append(net.getName())

with open(output, "w") as handle:
    handle.write("".join(name + "\n" for name in neighbours))
print(f"neighbours: {len(neighbours)} nets cross the {len(boxes)} new cells: {' '.join(neighbours)}")
