import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file = sys.argv[1], sys.argv[2]
width = 800

# kind: layer, fill, frame, dither pattern (0 solid, 1 hollow)
styles = {
    "keepout": (1, 0xd8d8d8, 0xa0a0a0, 0),
    "cell": (2, 0x9bb8e0, 0x9bb8e0, 0),
    "macro": (3, 0x4a6a40, 0x203018, 0),
    "fixed": (4, 0xd06010, 0xd06010, 0),
    "clock": (7, 0x6a1b9a, 0x6a1b9a, 0),
    "pin": (5, 0xc01010, 0xc01010, 0),
    "die": (6, 0x000000, 0x000000, 1),
    "trunk": (8, 0xd01010, 0xd01010, 0),
    "branch": (9, 0xe08000, 0xe08000, 0),
    "tap": (10, 0x6a1b9a, 0x6a1b9a, 0),
}
# wires of a clock tree, drawn as lines between a driver and its load, in nm wide
line_widths = {"trunk": 1200, "branch": 600, "tap": 150}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("csi_capture")
layers = {kind: layout.layer(style[0], 0) for kind, style in styles.items()}
with open(boxes_file) as listing:
    for line in listing:
        kind, *numbers = line.split()
        numbers = [int(n) for n in numbers]
        if kind.startswith("line_"):
            kind = kind[len("line_"):]
            path = db.Path([db.Point(numbers[0], numbers[1]), db.Point(numbers[2], numbers[3])], line_widths[kind])
            top.shapes(layers[kind]).insert(path)
        elif kind == "die":
            points = [db.Point(numbers[i], numbers[i + 1]) for i in range(0, len(numbers), 2)]
            top.shapes(layers[kind]).insert(db.Polygon(points))
        else:
            box = db.Box(*numbers)
            if kind == "pin":
                box = box.enlarged(400, 400)
            top.shapes(layers[kind]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
for kind, (number, fill, frame, pattern) in styles.items():
    properties = lay.LayerProperties()
    properties.source = f"{number}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = 2 if kind == "die" else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier_levels = 1
view.zoom_fit()
bbox = top.bbox()
view.save_image(png_file, width, int(width * bbox.height() / bbox.width()))
