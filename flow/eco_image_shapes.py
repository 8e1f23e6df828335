# Picture of a metal-only ECO, first step (OpenROAD's Python): writes the cells and signal wires
# of the ECO's final database that touch the box of the ECO check (eco_metal_check_box.txt) to a
# text file, marking the spares that the mapping uses and the wires of the routed nets. The
# second step, flow/eco_image.py, draws that file.
import os
import sys

import odb

results = os.environ["RESULTS_DIR"]
output = os.environ["ECO_IMAGE_SHAPES"]
db = odb.dbDatabase.create()
odb.read_db(db, f"{results}/6_final.odb")
block = db.getChip().getBlock()
routed = set(open(f"{results}/eco_metal_nets.txt").read().split())
used = set()
for line in open(os.environ["ECO_MAP"]):
    fields = line.split()
    if len(fields) > 1 and fields[0] == "spare":
        used.add(fields[1])
box = [int(value) for value in open(f"{results}/eco_metal_check_box.txt").read().split()]
if len(box) != 4:
    sys.exit("eco_image_shapes: eco_metal_check_box.txt does not hold four coordinates")
x1, y1, x2, y2 = box


def touches(shape):
    return not (shape.xMax() < x1 or shape.xMin() > x2 or shape.yMax() < y1 or shape.yMin() > y2)


counts = {}
with open(output, "w") as channel:
    channel.write(f"box {x1} {y1} {x2} {y2}\n")
    for inst in block.getInsts():
        bounds = inst.getBBox()
        if not touches(bounds):
            continue
        name = inst.getName()
        if name in used:
            kind = "used"
        elif name.startswith("spare_"):
            kind = "spare"
        elif inst.getMaster().isBlock():
            kind = "macro"
        else:
            kind = "cell"
        counts[kind] = counts.get(kind, 0) + 1
        channel.write(f"inst {kind} {bounds.xMin()} {bounds.yMin()} {bounds.xMax()} {bounds.yMax()}\n")
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        kind = "new" if net.getName() in routed else "held"
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        item = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(item):
                shape = item.shape
                if shape.isVia() or not touches(shape.getBox()):
                    continue
                counts[kind] = counts.get(kind, 0) + 1
                channel.write(f"wire {kind} {shape.getTechLayer().getName()} "
                              f"{shape.xMin()} {shape.yMin()} {shape.xMax()} {shape.yMax()}\n")
if counts.get("used", 0) != len(used) or not counts.get("new"):
    sys.exit(f"eco_image_shapes: {counts.get('used', 0)} of {len(used)} used spares and "
             f"{counts.get('new', 0)} routed wires found in the box")
print("eco_image_shapes: " + ", ".join(f"{counts[kind]} {kind}" for kind in sorted(counts)))
