# Metal-only ECO, second step: routes only the nets that the mapping changes. The design is read
# from flow/eco_metal.tcl's DEF into a scratch session, since turning nets special in a session
# read from the database crashes. Every other routed net becomes special wiring with its own
# shapes, so that the routers see it as fixed metal and leave it as it is. A router stop names
# its pins in eco_metal_route.txt and fails the step; the design's own wiring is never cleared.
import os
import re
import sys

import odb
from openroad import Design, Tech

results = os.environ["RESULTS_DIR"]
reports = os.environ["REPORTS_DIR"]
tech = Tech()
tech.readLef(os.environ["TECH_LEF"])
for lef in os.environ["SC_LEF"].split() + os.environ.get("ADDITIONAL_LEFS", "").split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(f"{results}/6_eco_connected.def")
block = design.getBlock()
design.evalTclString(f"set_thread_count {os.environ.get('NUM_CORES', '4')}")

routed = set(open(f"{results}/eco_metal_nets.txt").read().split())
missing = [name for name in routed if block.findNet(name) is None]
if missing:
    sys.exit(f"eco_metal_route: nets not in the DEF: {missing[:5]}")

# held nets as special wiring
held = 0
shapes = 0
for net in block.getNets():
    wire = net.getWire()
    if net.getName() in routed or wire is None or net.isSpecial():
        continue
    special = odb.dbSWire.create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            box = shape.getBox()
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                origin = via.getBBox()
                odb.dbSBox.create(special, via, box.xMin() - origin.xMin(), box.yMin() - origin.yMin(), "NONE")
            else:
                odb.dbSBox.create(special, shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
            shapes += 1
    net.setSpecial()
    odb.dbWire.destroy(wire)
    held += 1
print(f"eco_metal_route: {held} nets held as special wiring ({shapes} shapes), {len(routed)} nets to route")

# Markers that the rule check found after an earlier round get a small obstruction on their
# layer, so that the router takes another track there.
avoid = f"{results}/eco_metal_avoid.txt"
obstructions = 0
if os.path.exists(avoid):
    microns = block.getDbUnitsPerMicron()
    margin = 0.05
    for line in open(avoid):
        fields = line.split()
        if not fields:
            continue
        layer = block.getTech().findLayer(fields[0])
        if layer is None:
            sys.exit(f"eco_metal_route: no layer {fields[0]} in {avoid}")
        x1, y1, x2, y2 = (float(value) for value in fields[1:5])
        odb.dbObstruction.create(block, layer, int((x1 - margin) * microns), int((y1 - margin) * microns),
                                 int((x2 + margin) * microns), int((y2 + margin) * microns))
        obstructions += 1
print(f"eco_metal_route: {obstructions} obstructions from earlier markers")

# route
design.evalTclString(f"source {os.environ['FASTROUTE_TCL']}" if os.environ.get("FASTROUTE_TCL") else "")
design.evalTclString("global_route -congestion_report_file " + f"{reports}/eco_metal_congestion.rpt")
log = f"{reports}/eco_metal_route.log"
try:
    design.evalTclString(f"tee -file {log} {{detailed_route -output_drc {reports}/eco_metal_route_drc.rpt -verbose 1}}")
except Exception as error:
    text = open(log).read() if os.path.exists(log) else ""
    pins = sorted(set(re.findall(r"DRT-1231\] Pin (\S+) does not have access point", text)))
    open(f"{results}/eco_metal_route.txt", "w").write("\n".join(pins) + "\n")
    sys.exit(f"eco_metal_route: detailed route stopped ({error}); pins without access: {' '.join(pins) or 'none named'}")
markers = int(design.evalTclString("drt::detailed_route_num_drvs") or 0)
print(f"eco_metal_route: detailed route ended with {markers} markers")
unrouted = [name for name in routed if block.findNet(name).getWire() is None and len(block.findNet(name).getITerms()) > 1]
if markers or unrouted:
    sys.exit(f"eco_metal_route: {markers} markers, unrouted nets {unrouted[:5]}")
design.evalTclString(f"write_def {results}/6_eco_routed_scratch.def")
