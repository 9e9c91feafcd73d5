import os
import sys

import pya


def stop(message):
    # KLayout ends a script that raises SystemExit with a message with status
    # 0, so the message is printed and the exit status given as a number.
    print(message, file=sys.stderr)
    sys.exit(1)


# metal layers by GDS number, M1 to M5 by default; the supply straps above M5
# would hide the partitions' contents
layers = [int(layer) for layer in os.environ.get("LAYERS", "19 20 30 40 50").split()]
colors = [0x808080, 0x4a78ff, 0x2fc04a, 0xffb020, 0xff4060, 0xc060ff, 0x40e0e0]

view = pya.LayoutView()
view.load_layout(os.environ["INPUT"], True)
view.load_layer_props(os.environ["LAYER_PROPERTIES"])
view.max_hier()

shown = 0
for properties in view.each_layer():
    visible = properties.source_layer in layers and properties.source_datatype == 0
    properties.visible = visible
    if visible:
        color = colors[layers.index(properties.source_layer) % len(colors)]
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 5
    shown += visible
if not shown:
    stop(f"none of the layers {layers} is in {os.environ['LAYER_PROPERTIES']}")

layout = view.cellview(0).layout()
top = layout.top_cell()
box = top.dbbox()
if box.empty():
    stop(f"{os.environ['INPUT']} has an empty top cell")

width = int(os.environ.get("WIDTH", "1600"))
height = max(1, round(width * box.height() / box.width()))

# spare groups, a dot at each group's centre in the cell of each DEF's design,
# magenta for the first DEF and white for the next
spares = os.environ.get("SPARES", "").split()
if spares:
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    from spare_marks import mark_spares
    radius = float(os.environ.get("SPARE_DOT", "7")) * box.width() / width
    for index, path in enumerate(spares):
        name, count = mark_spares(layout, path, 1000 + index, radius)
        print(f"marked {count} spare groups of {name}")
    view.add_missing_layers()
    for properties in view.each_layer():
        if properties.source_layer >= 1000:
            properties.visible = True
            first = properties.source_layer == 1000
            properties.fill_color = 0xff00ff if first else 0xffffff
            properties.frame_color = 0xffffff if first else 0x000000
            properties.dither_pattern = 0
            properties.width = 2

view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_box(box)
view.save_image(os.environ["OUTPUT"], width, height)
print(f"wrote {os.environ['OUTPUT']}, {width} x {height}, {shown} layers")
