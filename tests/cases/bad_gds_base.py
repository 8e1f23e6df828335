import sys

import klayout.db as db

# Writes two copies of a GDS file with one base-layer fault each in the top cell: a 1 um box on
# Active (11/0) at the die's centre, and the first logic instance by name moved one site
# (0.054 um) east. The layer comparison must fail on each.
ACTIVE = (11, 0)
SITE_WIDTH_UM = 0.054
INSTANCE_NAME = 1

if len(sys.argv) != 4:
    print("usage: bad_gds_base.py BASE.gds SHAPE_CASE.gds INSTANCE_CASE.gds")
    sys.exit(2)
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()

# extra shape
centre = top.dbbox().center()
shape = top.shapes(layout.layer(*ACTIVE)).insert(db.DBox(centre.x - 0.5, centre.y - 0.5, centre.x + 0.5, centre.y + 0.5))
print(f"planted layer {ACTIVE[0]}/{ACTIVE[1]} box at {centre.x:.3f} {centre.y:.3f} um")
layout.write(sys.argv[2])
top.shapes(layout.layer(*ACTIVE)).erase(shape)

# moved instance
names = {}
for instance in top.each_inst():
    name = instance.property(INSTANCE_NAME) if instance.has_prop_id() else None
    if name is not None and not instance.cell.name.startswith(("TAP", "FILLER", "DECAP")):
        names[str(name)] = instance
if not names:
    print("no named logic instance to move")
    sys.exit(1)
name = min(names)
before = names[name].dcplx_trans
top.transform(names[name], db.DTrans(db.DVector(SITE_WIDTH_UM, 0)))
print(f"planted instance {name} moved {SITE_WIDTH_UM} um east from {before}")
layout.write(sys.argv[3])
