# Picture of a metal-only ECO, second step (KLayout): draws the shapes that
# flow/eco_image_shapes.py wrote, clipped to their box: the routed nets' wires in red, the
# spares that the mapping uses in orange (with a 0.5 um halo so that they show), the other
# spares outlined in blue, the macros in lavender, other cells and held wires in grey.
# Usage: python3 flow/eco_image.py SHAPES IMAGE
import sys

import klayout.db as kdb
import klayout.lay as lay

shapes, image = sys.argv[1], sys.argv[2]
view = lay.LayoutView()
index = view.create_layout(True)
layout = view.cellview(index).layout()
layout.dbu = 0.001
top = layout.create_cell("eco_region")
styles = [  # kind, layer, fill, frame, dither pattern (0 solid, 1 hollow), frame width
    ("cell", 1, 0xf0f0f0, 0xe0e0e0, 0, 1),
    ("macro", 4, 0xd0d0f0, 0x9090c0, 0, 1),
    ("held", 10, 0xd4d4d4, 0xd4d4d4, 0, 1),
    ("spare", 2, 0x7fa7ff, 0x2a5bd7, 1, 2),
    ("new", 20, 0xe0001b, 0xe0001b, 0, 2),
    ("used", 3, 0xff9a2a, 0xc05a00, 0, 2),
]
layers = {kind: layout.layer(number, 0) for kind, number, *_ in styles}
clip = None
drawn = 0
for line in open(shapes):
    fields = line.split()
    if fields[0] == "box":
        clip = kdb.Box(*(int(value) for value in fields[1:5]))
        continue
    if clip is None:
        sys.exit("eco_image: the shapes file does not start with its box")
    kind = fields[1]
    values = fields[2:6] if fields[0] == "inst" else fields[3:7]
    shape = kdb.Box(*(int(value) for value in values))
    if kind == "used":
        shape = shape.enlarged(500, 500)
    shape = shape & clip
    if not shape.empty():
        top.shapes(layers[kind]).insert(shape)
        drawn += 1
for kind, number, fill, frame, dither, width in styles:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.name = kind
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.select_cell(top.cell_index(), index)
view.max_hier()
view.zoom_box(kdb.DBox(clip.left / 1000, clip.bottom / 1000, clip.right / 1000, clip.top / 1000))
width = 2400
height = round(width * clip.height() / clip.width())
view.save_image_with_options(image, width, height, 0, 0, 0.0, kdb.DBox(), False)
print(f"eco_image: {drawn} shapes in {width} x {height} pixels, {image}")
