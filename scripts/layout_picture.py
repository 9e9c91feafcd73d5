import os
import re
import sys

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["LEF_FILES"].split()
options.lefdef_config.read_lef_with_def = False

# At the top the supply straps would cover everything, so the picture leaves
# them out and draws the partitions' outlines and the bands between them.
block = os.environ.get("BLOCK")
if block:
    options.lefdef_config.produce_special_routing = False
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.produce_cell_outlines = True
    options.lefdef_config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(os.environ["INPUT"], options, True)
view.max_hier()
width, height = 1400, 1400

if block:
    layout = view.cellview(0).layout()
    top = layout.top_cell()
    scale = layout.dbu
    with open(os.environ["INPUT"]) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    outline_box = layout.cell(block).bbox()
    boxes = {}
    for name, x, y in re.findall(rf"- (\S+) {block} \+ \w+ \( (-?\d+) (-?\d+) \)", text):
        boxes[name] = outline_box.moved(round(float(x) / units / scale), round(float(y) / units / scale))
    die = top.bbox()
    left = min(box.left for box in boxes.values())
    right = max(box.right for box in boxes.values())
    south = max(box.top for box in boxes.values() if box.bottom < die.center().y)
    north = min(box.bottom for box in boxes.values() if box.bottom > die.center().y)
    bands = {
        "west band": pya.Box(die.left, die.bottom, left, die.top),
        "east band": pya.Box(right, die.bottom, die.right, die.top),
        "spine": pya.Box(left, south, right, north),
    }
    marks = layout.layer(pya.LayerInfo(1000, 0, "bands"))
    for label, box in list(bands.items()) + list(boxes.items()):
        top.shapes(marks).insert(box)
        name = pya.Text(label, pya.Trans(box.center().x, box.center().y))
        name.halign = pya.Text.HAlignCenter
        name.valign = pya.Text.VAlignCenter
        top.shapes(marks).insert(name)
    # cells as filled outlines, partitions and bands as labelled frames
    outline = layout.find_layer(pya.LayerInfo("OUTLINE"))
    layout.cell(block).shapes(outline).clear()
    top.shapes(outline).clear()
    view.add_missing_layers()
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current()
        properties.visible = properties.source_layer == 1000 or properties.source_name == "OUTLINE"
        if properties.source_layer == 1000:
            properties.frame_color = 0xFFFFFF
            properties.fill_color = 0xFFFFFF
            properties.dither_pattern = 1
            properties.width = 3
        elif properties.source_name == "OUTLINE":
            properties.frame_color = 0x2E8B57
            properties.fill_color = 0x3CB371
            properties.dither_pattern = 0
            properties.width = 0
        view.set_layer_properties(layers, properties)
        layers.next()
    view.set_config("default-text-size", "8")
    width, height = 2000, 1000

# spare groups of the DEF, a dot at each group's centre
if os.environ.get("SPARES"):
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    from spare_marks import mark_spares
    layout = view.cellview(0).layout()
    extent = layout.top_cell().dbbox()
    radius = 7 * max(extent.width() / width, extent.height() / height)
    name, count = mark_spares(layout, os.environ["INPUT"], 1001, radius)
    print(f"marked {count} spare groups of {name}")
    view.add_missing_layers()
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current()
        if properties.source_layer == 1001:
            properties.visible = True
            properties.fill_color = 0xFFFF00
            properties.frame_color = 0x000000
            properties.dither_pattern = 0
            properties.width = 2
            view.set_layer_properties(layers, properties)
        layers.next()

view.zoom_fit()
view.save_image(os.environ["OUTPUT"], width, height)
