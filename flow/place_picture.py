# klayout -zz -r place_picture.py -rd boxes=FILE.tsv -rd png=FILE.png
# draws the core, the standard cells and the macros listed by place_boxes.tcl
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(["core", "cell", "flop", "macro", "inserted"], 1)}
with open(boxes) as handle:
    for line in handle:
        kind, x0, y0, x1, y1 = line.split()
        box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
        if kind == "inserted":
            # a few cells in a block of thousands: drawn larger to be seen
            box = box.enlarged(0.8, 0.8)
        top.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
colours = {"core": (0x404040, 0xffffff, 1), "cell": (0x8aa6c8, 0x8aa6c8, 0),
           "flop": (0xc85a3c, 0xc85a3c, 0), "macro": (0x303030, 0xb0b0b0, 0),
           "inserted": (0x108020, 0x20c040, 0)}
for kind, (frame, fill, pattern) in colours.items():
    node = pya.LayerPropertiesNode()
    node.source = "%d/0" % (list(colours).index(kind) + 1)
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.set_config("cell-box-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, 640, 640)
