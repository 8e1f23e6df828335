# Routed wire of the nets that reach a spare cell, in a read-only pass over a database:
# openroad -python scripts/spare_wire.py DATABASE. The groups' tie nets are counted apart from
# the clock, scan and functional nets that also reach a spare.
import sys

import odb

if len(sys.argv) != 2:
    sys.exit("usage: openroad -python scripts/spare_wire.py DATABASE")
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
microns = block.getDbUnitsPerMicron()

nets = {}
for inst in block.getInsts():
    if not inst.getName().startswith("spare_"):
        continue
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and net.getSigType() in ("SIGNAL", "CLOCK"):
            nets[net.getName()] = net
if not nets:
    sys.exit(f"spare_wire: {sys.argv[1]} has no net on a spare cell")

totals = {"tie": [0, 0.0], "other": [0, 0.0]}
for name, net in sorted(nets.items()):
    kind = "tie" if name.startswith("spare_") and name.endswith("_low") else "other"
    wire = net.getWire()
    length = wire.getLength() / microns if wire is not None else 0.0
    totals[kind][0] += 1
    totals[kind][1] += length
for kind, (count, length) in totals.items():
    print(f"spare_wire: {kind} nets {count}, {length:.1f} um")
