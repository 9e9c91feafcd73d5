import math
import re
import sys
from collections import defaultdict

import pya

SPARE = re.compile(r"^\s*- spare_g(\d\d)_\w+ (\S+) [^;]*?\+ (?:PLACED|FIXED|FIRM|COVER) "
                   r"\( (-?\d+) (-?\d+) \) (\S+)", re.M)
TURNED = ("W", "E", "FW", "FE")


def stop(message):
    # KLayout ends a script that raises SystemExit with a message with status
    # 0, so the message is printed and the exit status given as a number.
    print(message, file=sys.stderr)
    sys.exit(1)


def spare_centres(path, layout):
    """The DEF's design name and the centre of each spare group in um, the
    centroid of its cells, with cell sizes taken from the layout."""
    with open(path) as handle:
        text = handle.read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not design or not units:
        stop(f"{path} gives no DESIGN or UNITS line")
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        stop(f"{path} has no COMPONENTS section")
    spares = SPARE.findall(components.group(1))
    if len(spares) != len(re.findall(r"^\s*- spare_g", components.group(1), re.M)):
        stop(f"{path} holds spare cells that are not placed")
    points = defaultdict(list)
    for group, master, x, y, orient in spares:
        cell = layout.cell(master)
        if cell is None:
            stop(f"spare cell {master} of {path} is not in the layout")
        width, height = cell.dbbox().width(), cell.dbbox().height()
        if orient in TURNED:
            width, height = height, width
        scale = float(units.group(1))
        points[int(group)].append((int(x) / scale + width / 2, int(y) / scale + height / 2))
    if not points:
        stop(f"{path} holds no spare group")
    centres = {group: (sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))
               for group, cells in points.items()}
    return design.group(1), centres


def mark_spares(layout, path, layer, radius):
    """A dot of the radius in um at each spare group's centre, drawn in the
    cell of the DEF's design, so that every placement of it shows the dots."""
    name, centres = spare_centres(path, layout)
    cell = layout.cell(name)
    if cell is None:
        stop(f"the layout holds no cell {name} for the spares of {path}")
    index = layout.layer(pya.LayerInfo(layer, 0, "spares"))
    for x, y in centres.values():
        corners = [pya.DPoint(x + radius * math.cos(step * math.pi / 12), y + radius * math.sin(step * math.pi / 12))
                   for step in range(24)]
        cell.shapes(index).insert(pya.DPolygon(corners))
    return name, len(centres)
