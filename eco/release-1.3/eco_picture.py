"""Draws what an ECO changed in a top cell's metal, over the ECO's layout.

Environment: BASE and INPUT (the GDS before and after the ECO), OUTPUT (PNG),
LAYER_PROPERTIES (the kit's .lyp), optional LAYERS (GDS numbers of the metal
layers compared, default "20 30 40 50 60 70"), WIDTH (pixels, default 1600)
and MARGIN (um round the changes, default 5).

The ECO's layout shows dimmed on the compared layers. Metal and via cells that
only the ECO's top cell holds are drawn in green, and those that only the
base's holds in red; the view is the box round every change. The script
stops with an error when a file or the top cell cannot be read or when
nothing differs.
"""
import os
import sys

import pya


def stop(message):
    # KLayout ends a script that raises SystemExit with a message with status
    # 0, so the message is printed and the exit status given as a number.
    print(message, file=sys.stderr)
    sys.exit(1)


layers = [int(layer) for layer in os.environ.get("LAYERS", "20 30 40 50 60 70").split()]
dim = [0x1c2236, 0x1a2c1e, 0x362c18, 0x36181f, 0x2c1c36, 0x183030]
ADDED, REMOVED = 1100, 1101

base = pya.Layout()
try:
    base.read(os.environ["BASE"])
except RuntimeError as error:
    stop(f"cannot read {os.environ['BASE']}: {error}")

view = pya.LayoutView()
view.load_layout(os.environ["INPUT"], True)
view.load_layer_props(os.environ["LAYER_PROPERTIES"])
view.max_hier()
layout = view.cellview(0).layout()
top = layout.top_cell()
base_top = base.cell(top.name)
if base_top is None:
    stop(f"{os.environ['BASE']} has no cell {top.name}")

added = pya.Region()
removed = pya.Region()
for number in layers:
    mine = layout.find_layer(number, 0)
    theirs = base.find_layer(number, 0)
    after = pya.Region(top.shapes(mine)) if mine is not None else pya.Region()
    before = pya.Region(base_top.shapes(theirs)) if theirs is not None else pya.Region()
    added += after - before
    removed += before - after


def via_boxes(lay, cell):
    found = {}
    for inst in cell.each_inst():
        name = lay.cell(inst.cell_index).name
        if name.upper().startswith("VIA"):
            found[(name, str(inst.cplx_trans))] = inst.bbox()
    return found


after_vias = via_boxes(layout, top)
before_vias = via_boxes(base, base_top)
if abs(layout.dbu - base.dbu) > 1e-12:
    stop("the two files have different database units")
for key, box in after_vias.items():
    if key not in before_vias:
        added.insert(box)
for key, box in before_vias.items():
    if key not in after_vias:
        removed.insert(box)
if added.is_empty() and removed.is_empty():
    stop("the two top cells do not differ on the compared layers")

top.shapes(layout.layer(ADDED, 0)).insert(added)
top.shapes(layout.layer(REMOVED, 0)).insert(removed)
view.add_missing_layers()
for properties in view.each_layer():
    number = properties.source_layer
    if number in (ADDED, REMOVED):
        properties.visible = True
        properties.fill_color = 0x30ff60 if number == ADDED else 0xff3030
        properties.frame_color = properties.fill_color
        properties.dither_pattern = 0
    elif number in layers and properties.source_datatype == 0:
        properties.visible = True
        properties.fill_color = dim[layers.index(number) % len(dim)]
        properties.frame_color = properties.fill_color
        properties.dither_pattern = 5
    else:
        properties.visible = False

margin = float(os.environ.get("MARGIN", "5"))
box = (added + removed).bbox().to_dtype(layout.dbu).enlarged(margin, margin)
width = int(os.environ.get("WIDTH", "1600"))
height = max(1, round(width * box.height() / box.width()))
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_box(box)
view.save_image(os.environ["OUTPUT"], width, height)
print(f"wrote {os.environ['OUTPUT']}, {width} x {height}: {added.count()} shapes added and "
      f"{removed.count()} taken off, within {box.width():.1f} x {box.height():.1f} um")
