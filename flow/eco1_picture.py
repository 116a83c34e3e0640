import argparse
import json

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("shapes", help="written by eco1_picture_shapes.py")
parser.add_argument("output")
parser.add_argument("--size", type=int, default=1200, help="pixels along the longer side")
args = parser.parse_args()

with open(args.shapes) as handle:
    shapes = json.load(handle)

# LAYERS
# Placement in pale colours under the ECO's wiring, one colour a metal layer, used spares in red.
styles = [
    ("cell", "#e4e4e4", "#c8c8c8", 0),
    ("block", "#f2f2f2", "#a0a0a0", 1),
    ("registers", "#b9d3ee", "#7ba4d0", 0),
    ("admit buffer", "#c5e6c0", "#86bf7e", 0),
    ("spare", "#ffe2b3", "#e0a040", 0),
    ("used spare", "#e02020", "#900000", 0),
    ("M1", "#7f7f7f", "#7f7f7f", 0),
    ("M2", "#1f5fd0", "#1f5fd0", 0),
    ("M3", "#d01f9f", "#d01f9f", 0),
    ("M4", "#0f9f5f", "#0f9f5f", 0),
    ("M5", "#e07000", "#e07000", 0),
    ("M6", "#7030c0", "#7030c0", 0),
    ("M7", "#00a0c0", "#00a0c0", 0),
    ("via", "#000000", "#000000", 0),
    ("marker", "#e02020", "#e02020", 1),
    ("outline", "#000000", "#404040", 1),
    ("label", "#000000", "#000000", 0),
]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
index = {}
for number, (name, _, _, _) in enumerate(styles, start=1):
    index[name] = layout.layer(db.LayerInfo(number, 0, name))


def box(coordinates):
    return db.DBox(*coordinates)


for kind, *coordinates in shapes["cells"]:
    top.shapes(index[kind]).insert(box(coordinates))
for layer, _, *coordinates in shapes["wires"]:
    if layer not in index:
        raise SystemExit(f"ECO PICTURE FAIL: wiring on {layer}")
    top.shapes(index[layer]).insert(box(coordinates))
for coordinates in shapes["vias"]:
    top.shapes(index["via"]).insert(box(coordinates))

# LABELS
# Each used spare gets a red ring. Its group is framed, and the group's used spares are named by role in a column
# to the right of the window, since the spares of a group stand within a micron of each other.
labels = top.shapes(index["label"])
frames = top.shapes(index["outline"])
font = db.TextGenerator.default_generator()
window = shapes["window"]
text_size = max(window[2] - window[0], window[3] - window[1]) / 90
line = text_size * 1.4


def write(text, x, y):
    """Text as polygons of the stock font (0.8 um high), scaled to the picture."""
    region = font.text(text, layout.dbu, text_size / 0.8)
    labels.insert(region.moved(db.Vector(round(x / layout.dbu), round(y / layout.dbu))))


for name, (role, *coordinates) in shapes["used"].items():
    top.shapes(index["marker"]).insert(db.DBox(*coordinates).enlarged(text_size * 0.4, text_size * 0.4))
column = window[2] + text_size
cursor = window[3]
for group, coordinates in sorted(shapes["groups"].items(), key=lambda item: -item[1][3]):
    frame = db.DBox(*coordinates).enlarged(text_size * 0.2, text_size * 0.2)
    frames.insert(frame)
    roles = sorted(role for name, (role, *_) in shapes["used"].items() if name.split("_")[1] == group)
    y = min(frame.top, cursor) - line
    frames.insert(db.DBox(frame.right, frame.center().y, column - text_size * 0.3, frame.center().y))
    frames.insert(db.DBox(column - text_size * 0.3, min(frame.center().y, y), column - text_size * 0.3,
                          max(frame.center().y, y + text_size)))
    write(f"spare group {group}", column, y)
    for role in roles:
        y -= line
        write(f"  {role}", column, y)
    cursor = y - line * 0.5
label_width = text_size * 0.75 * (2 + max(len(role) for role, *_ in shapes["used"].values()))

# The legend goes in a strip below the window.
legend = [("M1", "M1"), ("M2", "M2"), ("M3", "M3"), ("M4", "M4"), ("M5", "M5"), ("M6", "M6"), ("M7", "M7"),
          ("registers", "registers block"), ("admit buffer", "admit buffer"), ("spare", "unused spare"),
          ("used spare", "used spare")]
x = window[0] + text_size
y = window[1] - text_size * 2.2
for layer, text in legend:
    width = text_size * (2.2 + 0.75 * len(text))
    if x + width > column + label_width:
        x = window[0] + text_size
        y -= line
    top.shapes(index[layer]).insert(db.DBox(x, y, x + text_size, y + text_size))
    write(text, x + text_size * 1.4, y)
    x += width
bottom = y - text_size

# DRAWING
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
widths = {"marker": 2, "M1": 2, "M2": 2, "M3": 2, "M4": 2, "M5": 2, "M6": 2, "M7": 2}
for name, fill, frame, dither in styles:
    node = lay.LayerPropertiesNode()
    node.source = f"{index[name] + 0}@1"
    node.source_layer_index = index[name]
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = dither
    node.width = widths.get(name, 1)
    view.insert_layer(view.end_layers(), node)
view.max_hier()
target = db.DBox(window[0], bottom, column + label_width, window[3])
scale = args.size / max(target.width(), target.height())
width = round(target.width() * scale)
height = round(target.height() * scale)
view.save_image_with_options(args.output, width, height, 0, 0, 0, target, False)
print(f"eco picture: {args.output}, {width} x {height} pixels")
