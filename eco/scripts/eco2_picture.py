#!/usr/bin/env python3
"""Picture of a region of a changed top, the wire that the change added in red.

eco2_picture.py BASE.gds ECO.gds OUT.png X1 Y1 X2 Y2 (um)
"""

import sys

import klayout.db as db
import klayout.lay as lay
if len(sys.argv) != 8:
    raise SystemExit(__doc__)
base_path, eco_path, out = sys.argv[1:4]
x1, y1, x2, y2 = [float(v) for v in sys.argv[4:8]]
# drawing layers of Metal1 to Metal4 and their vias
layers = {"Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0), "Via3": (49, 0), "Metal4": (50, 0)}
base = db.Layout(); base.read(base_path)
eco = db.Layout(); eco.read(eco_path)
box = db.DBox(x1, y1, x2, y2)
picture = db.Layout(); picture.dbu = eco.dbu
top = picture.create_cell("region")
# Shapes of a layer inside the box, from every level of the hierarchy
def region(layout, layer):
    index = layout.find_layer(*layer)
    if index is None: return db.Region()
    it = db.RecursiveShapeIterator(layout, layout.top_cell(), index, box.to_itype(layout.dbu))
    return db.Region(it) & db.Region(box.to_itype(layout.dbu))
context = db.Region()
changed = {}
for name, layer in layers.items():
    a = region(base, layer); b = region(eco, layer)
    if name.startswith("Metal"):
        context += b
    changed[name] = (b - a)
    print(f"picture: {name}: {changed[name].count()} shapes added in the box")
top.shapes(picture.layer(1, 0)).insert(context.merged())
new = db.Region()
for name, region_ in changed.items():
    new += region_
top.shapes(picture.layer(2, 0)).insert(new.merged())
# Draw the region's wire grey and the new wire red
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for number, color, fill in ((1, 0xc8c8c8, 0xe6e6e6), (2, 0xd00000, 0xff3030)):
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0"
    props.frame_color = color; props.fill_color = fill; props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_box(box)
view.save_image(out, 1200, int(1200 * (y2 - y1) / (x2 - x1)))
print(f"picture: wrote {out}")
