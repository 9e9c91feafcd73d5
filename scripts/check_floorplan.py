#!/usr/bin/env python3
"""Holds a placed level and its flow settings to the floorplan, scan and spare targets.

usage: check_floorplan.py LEVEL DEF [--spares [--used RECORD]]

With --spares only the spare groups are checked, as on a routed level. The
record of an ECO lists the spares that it used, which are then left out of
the reach, so the reach is that of the free spares.
"""

import os
import re
import sys
from collections import defaultdict

# targets of the plan for each level
TARGETS = {
    "bank_partition": {"top_layer": "M5", "top_supply_layer": "M5", "max_utilization": 70.0},
    "frontier_builder": {"top_layer": "M7", "top_supply_layer": "M9", "max_utilization": 70.0,
                         "partition_layers": ["M1", "M2", "M3", "M4", "M5"]},
}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
RAISED = ("R90", "R270", "W", "E", "FW", "FE", "MXR90", "MYR90")

# spare cells by name: spare_g<group>_<name in the group table>_<index>
SPARE_NAME = re.compile(r"^spare_g(\d\d)_(\w+)_(\d+)$")
SPARE_TABLE = "flow/spare_group.txt"
# A group's cells must lie within 10 um of its centre. The group then serves
# an ECO as one spot, and the reach of any of its cells differs from that of
# the centre by at most 10 um, well under the partition's 25 um.
SPARE_SPREAD = 10.0
# side of the bins that the logic cells are sorted into for the reach
SPARE_BIN = 5.0
# columns of an ECO's record of the spares it used
USED_COLUMNS = ("group", "kind", "spare", "name", "cell")

failures = []


def fail(message):
    failures.append(message)


def read_settings(level):
    settings = {}
    with open(f"flow/{level}/settings.tcl") as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match and not match.group(2).startswith("{") and not match.group(2).startswith("$"):
                settings[match.group(1)] = match.group(2)
            elif match and match.group(2).startswith("{") and match.group(2).endswith("}"):
                settings[match.group(1)] = match.group(2)[1:-1]
    return settings


def lef_paths():
    """The build's LEF files, or the platform's cell and SRAM LEFs."""
    if os.environ.get("LEF_FILES"):
        return os.environ["LEF_FILES"].split()
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    return [os.path.join(platform, "lef", name) for name in os.listdir(os.path.join(platform, "lef"))
            if name.startswith("asap7sc7p5t_28_") or name.startswith("fakeram_256x64")]


def read_lef(paths):
    """Sizes of macros and cells, the direction of each pin, and the layers of
    each macro's pins and obstructions."""
    sizes, directions = {}, {}
    shapes = defaultdict(lambda: {"pins": defaultdict(list), "obstructions": defaultdict(list)})
    for path in paths:
        macro = pin = layer = None
        section = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin, section = words[1], None, None
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin, section = words[1], "pins"
                elif words[0] == "OBS" and macro:
                    section = "obstructions"
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1]
                elif words[0] == "LAYER" and macro and section:
                    layer = words[1]
                elif words[0] == "RECT" and macro and section:
                    rect = tuple(float(value) for value in words[1:5])
                    key = pin if section == "pins" else layer
                    shapes[macro][section][key].append((layer, rect))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = section = None
    return sizes, directions, shapes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "nets": {}, "clock_nets": set(), "special_layers": set(),
              "wire_layers": set(), "vias": defaultdict(list), "supply_shapes": defaultdict(list)}
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [float(value) / design["units"] for value in die.groups()]

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            raise SystemExit(f"check_floorplan: {path} has no {name} section")
        return [entry.strip() for entry in match.group(1).split(";") if entry.strip().startswith("-")]

    entries = section("COMPONENTS")
    declared = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
    if len(entries) != declared:
        fail(f"{path} declares {declared} components, and {len(entries)} were read")
    for entry in entries:
        words = entry.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not place:
            fail(f"component {words[1]} is not placed")
            continue
        x, y = (float(value) / design["units"] for value in place.group(2, 3))
        design["components"][words[1]] = (words[2], x, y, place.group(4))
    for entry in section("PINS"):
        words = entry.split()
        net = re.search(r"\+ NET (\S+)", entry).group(1)
        use = re.search(r"\+ USE (\S+)", entry)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        shape = re.search(r"\+ LAYER (\S+)(?: [A-Z]+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not place:
            fail(f"pin {words[1]} is not placed")
            continue
        design["pins"][words[1]] = {
            "net": net,
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else None,
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(1)) / design["units"],
            "y": float(place.group(2)) / design["units"],
            "shape": pin_shape(shape, place) if shape else None,
        }
    for entry in section("NETS"):
        name = entry.split()[1]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
        if "+ USE CLOCK" in entry:
            design["clock_nets"].add(name)
        design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d)", entry))
    via_layers = {}
    match = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if match:
        for entry in match.group(1).split(";"):
            found = re.search(r"- (\S+) .*?\+ LAYERS (\S+) \S+ (\S+)", entry)
            if found:
                via_layers[found.group(1)] = (found.group(2), found.group(3))
    match = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if match:
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW|SHAPE \S+) (M\d)", match.group(1)))
        design["special_layers"].update(re.findall(r"\+ (?:ROUTED|FIXED) (M\d)", match.group(1)))
        for entry in match.group(1).split(";"):
            net = re.match(r"\s*- (\S+)", entry)
            if not net:
                continue
            for layer, rect in special_shapes(entry):
                design["supply_shapes"][layer].append(rect)
            for x, y, via in re.findall(r"\( (-?\d+) (-?\d+) \) (\S+)", entry):
                if via in via_layers:
                    design["vias"][(net.group(1), via_layers[via])].append(
                        (float(x) / design["units"], float(y) / design["units"]))
    return design


def pin_shape(shape, place):
    """The pin's rectangle in database units, turned by its orientation."""
    x, y = int(place.group(1)), int(place.group(2))
    left, bottom, right, top = (int(value) for value in shape.group(2, 3, 4, 5))
    turn = {"N": lambda u, v: (u, v), "S": lambda u, v: (-u, -v), "W": lambda u, v: (-v, u),
            "E": lambda u, v: (v, -u), "FN": lambda u, v: (-u, v), "FS": lambda u, v: (u, -v),
            "FW": lambda u, v: (-v, -u), "FE": lambda u, v: (v, u)}[place.group(3)]
    corners = [turn(left, bottom), turn(right, top)]
    return (shape.group(1), (x + min(u for u, _ in corners), y + min(v for _, v in corners),
                             x + max(u for u, _ in corners), y + max(v for _, v in corners)))


def def_points(text):
    """Points of a DEF path or polygon, with * taken from the point before."""
    points, x, y = [], None, None
    for u, v in re.findall(r"\( (\S+) (\S+)(?: -?\d+)? \)", text):
        x = x if u == "*" else int(u)
        y = y if v == "*" else int(v)
        points.append((x, y))
    return points


def special_shapes(entry):
    """Rectangles of a special net's paths, RECTs and polygons in database
    units; path ends are flush, a polygon counts as its bounding box, and vias
    are left out."""
    shapes = []
    for _, layer, text in re.findall(r"\+ (RECT|POLYGON) (\S+) ((?:\( \S+ \S+ \) ?)+)", entry):
        points = def_points(text)
        shapes.append((layer, (min(x for x, _ in points), min(y for _, y in points),
                               max(x for x, _ in points), max(y for _, y in points))))
    for statement in re.split(r"\bNEW\b|\+ (?:ROUTED|FIXED|COVER)\b", entry)[1:]:
        statement = re.sub(r"\+ (?:SHAPE \S+|MASK \d+)", "", statement).split("+")[0]
        path = re.match(r"\s*(\S+) (\d+)", statement)
        if not path or int(path.group(2)) == 0:
            continue
        layer, half = path.group(1), int(path.group(2)) // 2
        points = def_points(statement)
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if x1 == x2:
                shapes.append((layer, (x1 - half, min(y1, y2), x1 + half, max(y1, y2))))
            else:
                shapes.append((layer, (min(x1, x2), y1 - half, max(x1, x2), y1 + half)))
    return shapes


def box(design, sizes, name):
    master, x, y, orient = design["components"][name]
    width, height = sizes[master]
    if orient in RAISED:
        width, height = height, width
    return (x, y, x + width, y + height)


def check_layers(targets, settings, design):
    top = LAYERS.index(targets["top_layer"])
    supply = LAYERS.index(targets["top_supply_layer"])
    if settings.get("top_routing_layer") != targets["top_layer"]:
        fail(f"settings route up to {settings.get('top_routing_layer')}, the plan allows {targets['top_layer']}")
    for name in ("signal_layers", "clock_layers"):
        upper = settings.get(name, "").split("-")[-1]
        if upper not in LAYERS or LAYERS.index(upper) > top:
            fail(f"{name} {settings.get(name)} reach above {targets['top_layer']}")
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] and LAYERS.index(pin["layer"]) > supply:
                fail(f"supply pin {name} is on {pin['layer']}")
        elif pin["layer"] and LAYERS.index(pin["layer"]) > top:
            fail(f"pin {name} is on {pin['layer']}")
    for layer in design["wire_layers"]:
        if LAYERS.index(layer) > top:
            fail(f"signal wires on {layer}, above {targets['top_layer']}")
    for layer in design["special_layers"]:
        if LAYERS.index(layer) > supply:
            fail(f"supply wires on {layer}, above {targets['top_supply_layer']}")


def cells_inside(design, sizes, boxes, margin, skip):
    """Cells that reach within margin of any of the boxes."""
    found = []
    for name, (master, x, y, orient) in design["components"].items():
        if master in skip or master not in sizes:
            continue
        width, height = sizes[master]
        for left, bottom, right, upper in boxes:
            if (x < right + margin - 0.001 and x + width > left - margin + 0.001
                    and y < upper + margin - 0.001 and y + height > bottom - margin + 0.001):
                found.append(name)
                break
    return found


def check_srams(settings, design, sizes):
    """SRAMs upright or flipped, never turned, mirrored in pairs, halos kept."""
    sram_master = settings["sram_master"]
    halo = float(settings["sram_halo"])
    srams = [name for name, (master, *_) in design["components"].items() if master == sram_master]
    orients = defaultdict(list)
    for name in srams:
        orients[design["components"][name][3]].append(name)
        if design["components"][name][3] in RAISED:
            fail(f"SRAM {name} is turned ({design['components'][name][3]})")
    if len(orients["N"]) + len(orients["FS"]) != len(orients["FN"]) + len(orients["S"]):
        fail(f"SRAMs are not mirrored in pairs: {dict((key, len(value)) for key, value in orients.items())}")
    pair_gap = float(settings["sram_pair_gap"]) + 0.1
    for name in orients["N"] + orients["FS"]:
        left, bottom, right, upper = box(design, sizes, name)
        partner = [other for other in orients["FN"] + orients["S"]
                   if abs(box(design, sizes, other)[0] - right) <= pair_gap and abs(box(design, sizes, other)[1] - bottom) < 0.01]
        if not partner:
            fail(f"SRAM {name} has no mirrored SRAM back to back on its east side")
    intruders = cells_inside(design, sizes, [box(design, sizes, name) for name in srams], halo, {sram_master})
    for name in intruders[:5]:
        fail(f"cell {name} lies inside an SRAM halo of {halo} um")
    print(f"SRAMs: {len(srams)}, orientations {sorted((key, len(value)) for key, value in orients.items())}")


def check_partition_pins(settings, design):
    """Every signal pin on the north edge, ingress west, egress east, clock in the middle."""
    die_left, die_bottom, die_right, die_top = design["die"]
    die_width = die_right - die_left
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if abs(pin["y"] - die_top) > 0.5:
            fail(f"pin {name} is not on the north edge (y {pin['y']:.2f})")
        share = (pin["x"] - die_left) / die_width
        if name.startswith("ing_") and share >= 0.5:
            fail(f"ingress pin {name} is on the west half")
        if name.startswith("egr_") and share <= 0.5:
            fail(f"egress pin {name} is on the west half")
        if name == settings.get("pin_clock") and abs(share - 0.5) > 0.02:
            fail(f"clock pin {name} is {share:.2f} of the way along the edge")


def check_pin_clearance(targets, settings, design):
    """No signal pin overlaps a supply shape of its layer or comes within the
    clearance of one."""
    if "pin_strap_clearance" not in settings:
        fail("the settings give no pin_strap_clearance")
        return
    clearance = round(float(settings["pin_strap_clearance"]) * design["units"])
    if not design["supply_shapes"].get(targets["top_supply_layer"]):
        fail(f"no supply straps on {targets['top_supply_layer']}, so the pins' clearance is unchecked")
        return
    checked = 0
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shape"]:
            fail(f"pin {name} has no shape to check against the straps")
            continue
        layer, (left, bottom, right, top) = pin["shape"]
        checked += 1
        for strap_left, strap_bottom, strap_right, strap_top in design["supply_shapes"].get(layer, []):
            if (right + clearance > strap_left and left - clearance < strap_right
                    and top + clearance > strap_bottom and bottom - clearance < strap_top):
                fail(f"pin {name} at x {(left + right) / 2 / design['units']:.3f} is within "
                     f"{settings['pin_strap_clearance']} um of a supply strap on {layer} "
                     f"(x {strap_left / design['units']:.3f} to {strap_right / design['units']:.3f})")
                break
    print(f"pin clearance: {checked} signal pins against "
          f"{sum(len(shapes) for shapes in design['supply_shapes'].values())} supply shapes")


def check_partition_views(targets, settings, sizes, shapes):
    """The abstract closes every layer that the partition uses over its whole
    outline, and holds nothing above them."""
    master = settings["partition_master"]
    if master not in shapes or master not in sizes:
        fail(f"no LEF of {master} was read")
        return
    width, height = sizes[master]
    layers = targets["partition_layers"]
    highest = LAYERS.index(layers[-1])
    obstructions = shapes[master]["obstructions"]
    for layer in layers:
        rects = [rect for _, rect in obstructions.get(layer, [])]
        if not any(rect[0] <= 0.0 and rect[1] <= 0.0 and rect[2] >= width and rect[3] >= height for rect in rects):
            fail(f"the {master} abstract does not close {layer} over its outline")
    for layer in obstructions:
        if layer in LAYERS and LAYERS.index(layer) > highest:
            fail(f"the {master} abstract obstructs {layer}, above {layers[-1]}")
    for pin, rects in shapes[master]["pins"].items():
        for layer, _ in rects:
            if layer in LAYERS and LAYERS.index(layer) > highest:
                fail(f"pin {pin} of {master} is on {layer}, above {layers[-1]}")
    return master


def check_partitions(settings, design, sizes, master):
    """Partitions in two rows of columns, R0 in the south row and MX in the
    north row, so each pin edge faces the spine; columns at most the gap
    apart; halos kept; returns the columns as x spans."""
    halo = float(settings["partition_halo"])
    gap = float(settings["partition_gap"])
    partitions = {name: design["components"][name] for name, (kind, *_) in design["components"].items() if kind == master}
    if not partitions:
        fail(f"no instance of {master} is placed")
        return [], {}
    columns = defaultdict(list)
    for name, (_, x, y, orient) in partitions.items():
        if orient not in ("N", "FS"):
            fail(f"partition {name} is placed {orient}, where only R0 (N) and MX (FS) keep its pins level")
        columns[round(x, 3)].append(name)
    spans = []
    for x in sorted(columns):
        names = columns[x]
        orients = sorted(design["components"][name][3] for name in names)
        if orients != ["FS", "N"]:
            fail(f"the column at x {x:.3f} holds {names} as {orients}, not one R0 below one MX")
            continue
        south = next(name for name in names if design["components"][name][3] == "N")
        north = next(name for name in names if design["components"][name][3] == "FS")
        if box(design, sizes, south)[3] > box(design, sizes, north)[1]:
            fail(f"R0 partition {south} is not below MX partition {north}, so the pin edges do not face each other")
        spans.append((x, x + sizes[master][0]))
    for (left, right), (next_left, _) in zip(spans, spans[1:]):
        if next_left - right > gap + 0.001:
            fail(f"columns at x {left:.3f} and {next_left:.3f} are {next_left - right:.3f} um apart, over {gap}")
        if next_left < right:
            fail(f"columns at x {left:.3f} and {next_left:.3f} overlap")
    intruders = cells_inside(design, sizes, [box(design, sizes, name) for name in partitions], halo, {master})
    for name in intruders[:5]:
        fail(f"cell {name} lies inside a partition halo of {halo} um")
    print(f"partitions: {len(partitions)} in {len(spans)} columns, "
          f"gaps {[round(next_left - right, 3) for (_, right), (next_left, _) in zip(spans, spans[1:])]} um")
    return spans, partitions


def check_partition_supply(design, sizes, partitions):
    """Each partition's supply straps meet the top's grid by M5 to M6 vias."""
    for name in partitions:
        left, bottom, right, upper = box(design, sizes, name)
        for net in ("VDD", "VSS"):
            vias = [(x, y) for x, y in design["vias"].get((net, ("M5", "M6")), [])
                    if left <= x <= right and bottom <= y <= upper]
            if not vias:
                fail(f"no {net} via joins the M5 straps of partition {name} to M6")


def lane_of(name, id_bits):
    match = re.match(r"^(\w+)\[(\d+)\]$", name)
    if not match:
        return None
    bit = int(match.group(2))
    return bit // id_bits if match.group(1).endswith("_id") else bit


def check_top_pins(settings, design, spans):
    """Ports by edge, lanes in order from south to north, partition scan
    ports below their column, nothing on the north edge."""
    die_left, die_bottom, die_right, die_top = design["die"]
    id_bits = int(settings["lane_id_bits"])
    west_buses = settings["west_lanes"].split()
    east_buses = settings["east_lanes"].split()

    def edge_of(pin):
        distances = {"west": pin["x"] - die_left, "east": die_right - pin["x"],
                     "south": pin["y"] - die_bottom, "north": die_top - pin["y"]}
        return min(distances, key=distances.get)

    def expected(name):
        base = name.split("[")[0]
        if name in (settings["pin_clock"], settings["pin_clock_reset"]) or base in west_buses:
            return "west"
        if base in east_buses:
            return "east"
        if base.startswith(("ring_", "scan_")):
            return "south"
        return None

    lanes = {"west": defaultdict(list), "east": defaultdict(list)}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side, wanted = edge_of(pin), expected(name)
        if wanted is None:
            fail(f"pin {name} has no edge in the plan")
        elif side != wanted:
            fail(f"pin {name} is on the {side} edge, the plan puts it on the {wanted} edge")
        elif side in lanes and name.split("[")[0] in west_buses + east_buses:
            lanes[side][lane_of(name, id_bits)].append(pin["y"])
    for side, found in lanes.items():
        order = sorted(found)
        for lane, following in zip(order, order[1:]):
            if max(found[lane]) > min(found[following]):
                fail(f"{side} lane {lane} reaches above lane {following}")
        print(f"{side} edge: {len(order)} lanes from south to north")
    return edge_of


def source_of(design, drivers, net_of, net):
    """The driver of a net, looked for behind buffers and inverters."""
    for _ in range(50):
        owner, pin = drivers.get(net, (None, None))
        if owner in (None, "PIN") or not design["components"][owner][0].startswith(("BUF", "INV")):
            return owner, pin
        net = net_of.get((owner, "A"))
    return None, None


def connectivity(design, directions):
    """Driver and readers of each net, the port on it, and the net of each
    component pin."""
    drivers, readers, on_pin, net_of = {}, defaultdict(list), {}, {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            net_of[(owner, pin)] = net
            if owner == "PIN":
                on_pin[net] = pin
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
                continue
            component = design["components"][owner][0]
            direction = directions.get((component, pin), "INPUT")
            if direction == "OUTPUT":
                drivers[net] = (owner, pin)
            else:
                readers[net].append((owner, pin))
    return drivers, readers, on_pin, net_of


def clock_of(design, drivers, net_of, flop):
    """The port that clocks a flop, traced back through buffers, inverters
    and clock gates."""
    net = net_of.get((flop, "CLK"))
    for _ in range(50):
        owner, pin = drivers.get(net, (None, None))
        if owner is None:
            return None
        if owner == "PIN":
            return pin
        component = design["components"][owner][0]
        upstream = "CLK" if component.startswith("ICG") else "A"
        net = net_of.get((owner, upstream))
    return None


def check_scan(settings, design, directions, master, spans):
    """Own chains traced from each scan_in pin; at the top, ports that lead to
    a partition pass straight to the same chain of one partition, and lie
    below its column."""
    drivers, readers, on_pin, net_of = connectivity(design, directions)

    def behind_buffers(net):
        """Readers of a net, and of the buffers and inverters that repair put on it."""
        found, nets = [], [net]
        while nets:
            current = nets.pop()
            for owner, pin in readers[current]:
                found.append((owner, pin))
                if pin == "A" and design["components"][owner][0].startswith(("BUF", "INV")):
                    nets.append(net_of.get((owner, "Y")))
        return found

    flops = {name for name, (component, *_) in design["components"].items()
             if component.startswith("SDFH") and not SPARE_NAME.match(name)}
    plain = [name for name, (component, *_) in design["components"].items() if component.startswith("DFFHQN")]
    if plain:
        fail(f"{len(plain)} flops were not swapped for scan flops, such as {plain[0]}")
    limit = int(int(settings["scan_chain_limit"]) * (1.0 - float(settings["scan_spare"])))
    not_last = settings["scan_not_last"].replace("*", ".*")
    chained = set()
    chain = passed = 0
    while f"scan_in[{chain}]" in design["pins"]:
        net = design["pins"][f"scan_in[{chain}]"]["net"]
        blocks = [(owner, pin) for owner, pin in behind_buffers(net)
                  if master and design["components"][owner][0] == master]
        if blocks:
            owner, pin = blocks[0]
            source = source_of(design, drivers, net_of, design["pins"].get(f"scan_out[{chain}]", {}).get("net"))
            if len(blocks) != 1 or source != (owner, pin.replace("scan_in", "scan_out")):
                fail(f"scan_in[{chain}] and scan_out[{chain}] do not pass through one chain of one partition")
            left = design["components"][owner][1]
            column = [span for span in spans if abs(span[0] - left) < 0.001]
            for port in (f"scan_in[{chain}]", f"scan_out[{chain}]"):
                x = design["pins"].get(port, {}).get("x", -1.0)
                if not column or not column[0][0] - 0.001 <= x <= column[0][1] + 0.001:
                    fail(f"scan port {port} of {owner} is not below its column (x {x:.2f})")
            passed += 1
            chain += 1
            continue
        members = []
        while True:
            following = [owner for owner, pin in behind_buffers(net) if pin == "SI"]
            if len(following) != 1:
                break
            members.append(following[0])
            net = net_of.get((following[0], "QN"))
        ends_at = {on_pin.get(net_of.get((owner, "Y"))) for owner, pin in behind_buffers(net) if pin == "A"}
        ends_at.add(on_pin.get(net))
        if f"scan_out[{chain}]" not in ends_at:
            fail(f"chain {chain} does not reach scan_out[{chain}]")
        clocks = {clock_of(design, drivers, net_of, member) for member in members}
        print(f"chain {chain}: {len(members)} flops on {sorted(str(clock) for clock in clocks)}")
        if not members:
            fail(f"chain {chain} is empty")
        if len(members) > limit:
            fail(f"chain {chain} holds {len(members)} flops, over {limit}")
        if len(clocks) != 1 or None in clocks:
            fail(f"chain {chain} mixes clock domains {sorted(str(clock) for clock in clocks)}")
        if members and re.fullmatch(not_last, members[-1]):
            fail(f"chain {chain} ends on synchronizer stage {members[-1]}")
        if chained & set(members):
            fail(f"chain {chain} shares flops with another chain")
        chained.update(members)
        chain += 1
    if passed:
        print(f"{passed} scan ports pass straight to the partitions' chains")
    if flops - chained:
        fail(f"{len(flops - chained)} scan flops are in no chain, such as {sorted(flops - chained)[0]}")


def read_spare_table(path=SPARE_TABLE):
    """Name, cell and count of each row of the spare group table."""
    table = []
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 3 or not words[2].isdigit():
                raise SystemExit(f"check_floorplan: {path} has a row that is not a name, cell and count: "
                                 f"{line.strip()}")
            table.append((words[0], words[1], int(words[2])))
    if not table:
        raise SystemExit(f"check_floorplan: {path} lists no spare cells")
    return table


def centre(design, sizes, name):
    left, bottom, right, top = box(design, sizes, name)
    return (left + right) / 2, (bottom + top) / 2


def read_used(path):
    """Rows of an ECO's record of the spares it used, each as its line number,
    its text and its columns."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise SystemExit(f"check_floorplan: the record of used spares cannot be read: {error}")
    header = lines[0].split("\t") if lines else []
    missing = [column for column in USED_COLUMNS if column not in header]
    if missing:
        raise SystemExit(f"check_floorplan: {path} has no column {' or '.join(missing)} in its header line")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        values = [value.strip() for value in line.split("\t")]
        if len(values) != len(header) or not all(values):
            raise SystemExit(f"check_floorplan: line {number} of {path} does not fill the {len(header)} columns "
                             f"of the header: {line}")
        rows.append((number, line, dict(zip(header, values))))
    if not rows:
        raise SystemExit(f"check_floorplan: {path} lists no used spare")
    return rows


def match_used(rows, table, design):
    """The renamed spares of the record by their names in the DEF, the names
    of all used spares, and the rows that name no spare of the table in the
    DEF."""
    cells = {name: (cell, count) for name, cell, count in table}
    renamed, used, problems = {}, set(), []
    spares_seen = set()

    # The DEF escapes the brackets of bus bits in instance names, and the
    # record may not, so either form is found.
    unescaped = {re.sub(r"\\(.)", r"\1", name): name for name in design["components"] if "\\" in name}
    for number, line, row in rows:
        spare = SPARE_NAME.match(row["spare"])
        name = row["name"] if row["name"] in design["components"] else unescaped.get(row["name"], row["name"])
        component = design["components"].get(name)
        if not spare:
            reason = "names no spare_g<NN>_<name>_<index>"
        elif row["group"] != f"spare_g{spare.group(1)}" or row["kind"] != spare.group(2):
            reason = f"gives group {row['group']} and kind {row['kind']} against the name {row['spare']}"
        elif spare.group(2) not in cells or int(spare.group(3)) >= cells[spare.group(2)][1]:
            reason = f"names {row['spare']}, which is no cell of the group table"
        elif row["cell"] != cells[spare.group(2)][0]:
            reason = f"gives {row['cell']}, where the group table gives {cells[spare.group(2)][0]}"
        elif component is None:
            reason = f"names {row['name']}, which is no component of the DEF"
        elif component[0] != row["cell"]:
            reason = f"names {row['name']}, which is {component[0]} in the DEF"
        elif row["name"] != row["spare"] and row["spare"] in design["components"]:
            reason = f"renames {row['spare']}, which is still in the DEF under that name"
        elif row["spare"] in spares_seen or name in used:
            reason = f"names {row['spare']} or {row['name']} a second time"
        else:
            spares_seen.add(row["spare"])
            used.add(name)
            if name != row["spare"]:
                renamed[name] = row["spare"]
            continue
        problems.append(f"used spare on line {number} ({' '.join(line.split())}) {reason}")
    return renamed, used, problems


def spare_layout(settings, design, sizes, renamed=None):
    """Spare groups by number, each group's centre, the logic cells' centres,
    and the standard-cell area of all cells but fill, decap and taps. A
    component that is no known cell, SRAM or partition is a problem. A spare
    that an ECO renamed is found under its name in the DEF."""
    renamed = renamed or {}
    found = {"groups": defaultdict(list), "centres": {}, "logic": [], "cell_area": 0.0, "spare_area": 0.0,
             "problems": []}
    blocks = {settings.get("sram_master"), settings.get("partition_master")} - {None}
    for name, (master, *_) in design["components"].items():
        if master in blocks:
            continue
        if "_ASAP7_75t_" not in master or master not in sizes:
            found["problems"].append(f"component {name} is of {master}, which is no standard cell of the LEF, "
                                     "no SRAM and no partition")
            continue
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        width, height = sizes[master]
        found["cell_area"] += width * height
        spare = SPARE_NAME.match(renamed.get(name, name))
        if spare:
            found["groups"][int(spare.group(1))].append((name, spare.group(2), int(spare.group(3)), master))
            found["spare_area"] += width * height
        elif name.startswith("spare_"):
            found["problems"].append(f"component {name} does not read as spare_g<NN>_<name>_<index>")
        elif not master.startswith(("TIELO", "TIEHI")):
            found["logic"].append((name, *centre(design, sizes, name)))
    for group, cells in found["groups"].items():
        points = [centre(design, sizes, name) for name, *_ in cells]
        found["centres"][group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    return found


def spare_reach(logic, centres, reach):
    """The number of logic cells beyond reach of every group's centre, and the
    farthest cell from its nearest centre as distance, cell and group.

    The cells are binned, and a bin is measured cell by cell only where its
    corners can be beyond the reach or beyond the farthest cell found so far,
    so most of the level's cells are never measured one by one."""
    bins = defaultdict(list)
    for cell in logic:
        bins[(int(cell[1] // SPARE_BIN), int(cell[2] // SPARE_BIN))].append(cell)
    bounds = []
    for cells in bins.values():
        left, right = min(x for _, x, _ in cells), max(x for _, x, _ in cells)
        bottom, top = min(y for _, _, y in cells), max(y for _, _, y in cells)
        upper = min(max(x - left, right - x) + max(y - bottom, top - y) for x, y in centres.values())
        bounds.append((upper, (left, bottom, right, top), cells))
    bounds.sort(key=lambda bound: bound[0], reverse=True)

    beyond, worst = 0, (0.0, None, None)
    for upper, (left, bottom, right, top), cells in bounds:
        if upper <= reach and upper <= worst[0]:
            break
        near = [(group, x, y) for group, (x, y) in centres.items()
                if max(left - x, 0.0, x - right) + max(bottom - y, 0.0, y - top) <= upper]
        for name, x, y in cells:
            distance, group = min((abs(x - near_x) + abs(y - near_y), group) for group, near_x, near_y in near)
            beyond += distance > reach
            if distance > worst[0]:
                worst = (distance, name, group)
    return beyond, worst


def spare_second_reach(logic, centres):
    """The farthest distance from a logic cell to its second nearest group
    centre, and that cell."""
    points = list(centres.values())
    worst = (0.0, None)
    for name, x, y in logic:
        first = second = float("inf")
        for centre_x, centre_y in points:
            distance = abs(x - centre_x) + abs(y - centre_y)
            if distance < first:
                first, second = distance, first
            elif distance < second:
                second = distance
        if second > worst[0]:
            worst = (second, name)
    return worst


def spare_regions(settings, design, sizes):
    """The regions that the spares are shared over, in order, and a function
    that names the region of a point. The top's regions come from the boxes
    of its placed partitions, and a level without partitions is one region."""
    master = settings.get("partition_master")
    if not master:
        return ["whole level"], lambda x, y: "whole level"
    if master not in sizes:
        raise SystemExit(f"check_floorplan: the LEF files give no size of {master}, so the spares' regions "
                         "cannot be found")
    boxes = [box(design, sizes, name) for name, (kind, *_) in design["components"].items() if kind == master]
    if not boxes:
        return [], None
    west = min(left for left, _, _, _ in boxes)
    east = max(right for _, _, right, _ in boxes)
    south = min(bottom for _, bottom, _, _ in boxes)
    south_top = max(top for _, bottom, _, top in boxes if bottom == south)
    north = min((bottom for _, bottom, _, _ in boxes if bottom > south), default=south_top)

    def region_of(x, y):
        if x < west:
            return "west band"
        if x > east:
            return "east band"
        if y < south:
            return "south strip"
        if south_top <= y <= north:
            return "spine"
        return "channels"
    return ["west band", "spine", "east band", "channels", "south strip"], region_of


def spare_shares(settings, design, sizes, found):
    """Groups, spare area and logic cells of each region, or None where the
    level's regions cannot be found. A group counts in the region of its
    centre."""
    names, region_of = spare_regions(settings, design, sizes)
    if region_of is None:
        return None
    regions = {name: {"groups": 0, "spare_area": 0.0, "logic": 0} for name in names}
    for group, members in found["groups"].items():
        region = regions[region_of(*found["centres"][group])]
        region["groups"] += 1
        region["spare_area"] += sum(sizes[master][0] * sizes[master][1] for *_, master in members)
    for _, x, y in found["logic"]:
        regions[region_of(x, y)]["logic"] += 1
    spare_area = sum(region["spare_area"] for region in regions.values())
    logic = sum(region["logic"] for region in regions.values())
    for region in regions.values():
        region["spare_share"] = 100.0 * region["spare_area"] / spare_area if spare_area else 0.0
        region["logic_share"] = 100.0 * region["logic"] / logic if logic else 0.0
    return regions


def check_reach(logic, centres, reach, holding="", of=""):
    """Every logic cell within reach of a group's centre and within twice the
    reach of its second group. The groups may be those that hold free cells,
    or a free cell of one kind, which holding and of then name."""
    if not centres or not logic:
        fail(f"{len(centres)} spare groups{holding} and {len(logic)} logic cells leave no reach to measure")
    else:
        beyond, (distance, farthest, group) = spare_reach(logic, centres, reach)
        print(f"spare reach{of}: {len(logic)} logic cells, the farthest {farthest} at {distance:.1f} um "
              f"from the centre of group {group:02d}, limit {reach} um")
        if beyond:
            fail(f"{beyond} logic cells are beyond {reach} um of every spare group{holding}, the farthest "
                 f"{farthest} at {distance:.1f} um from group {group:02d}")

    # the next group, which the plan's larger changes draw on
    if len(centres) > 1 and logic:
        second, farthest = spare_second_reach(logic, centres)
        print(f"spare second reach{of}: the farthest {farthest} at {second:.1f} um from its second group, "
              f"limit {2 * reach} um")
        if second > 2 * reach:
            fail(f"{farthest} lies {second:.1f} um from its second spare group{holding}, beyond {2 * reach} um")


def free_spares(design, sizes, groups, used):
    """Centres of the groups over their free cells, for all groups with a
    free cell and for the groups with a free cell of each kind."""
    points, kinds = defaultdict(list), defaultdict(set)
    for group, members in groups.items():
        for name, kind, _, _ in members:
            if name not in used:
                points[group].append(centre(design, sizes, name))
                kinds[kind].add(group)
    centres = {group: (sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))
               for group, cells in points.items()}
    return centres, kinds


def aligned(rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(*rows)]
    numbers = [all(isinstance(cell, int) for cell in column[1:]) for column in zip(*rows)]
    return ["  ".join(f"{cell:>{width}}" if number else f"{cell:<{width}}"
                      for cell, width, number in zip(row, widths, numbers)).rstrip() for row in rows]


def print_use(table, groups, used):
    """Used and free spares by kind and in total, and in each group that
    gave any."""
    placed, taken = defaultdict(int), defaultdict(int)
    for members in groups.values():
        for name, kind, _, _ in members:
            placed[kind] += 1
            taken[kind] += name in used
    rows = [("kind", "cell", "placed", "used", "free")]
    for kind, cell, _ in table:
        rows.append((kind, cell, placed[kind], taken[kind], placed[kind] - taken[kind]))
    total, total_used = sum(placed.values()), sum(taken.values())
    rows.append(("total", "", total, total_used, total - total_used))
    print(f"spares used by the ECO: {total_used} of {total}, by kind")
    for line in aligned(rows):
        print(f"  {line}")
    rows = [("group", "used", "free", "used cells")]
    for group, members in sorted(groups.items()):
        names = [f"{kind}_{index}" for name, kind, index, _ in sorted(members, key=lambda member: member[1:3])
                 if name in used]
        if names:
            rows.append((f"spare_g{group:02d}", len(names), len(members) - len(names), " ".join(names)))
    print(f"spares used by the ECO, by group ({len(rows) - 1} groups)")
    for line in aligned(rows):
        print(f"  {line}")


def check_spares(settings, table, design, sizes, directions, used_rows=None):
    """Spare groups complete and numbered in order, their share of the
    standard-cell area, every logic cell within reach of a group's centre,
    each region's spare area against its logic, each group compact, inputs tied within the group, outputs open and
    registers clocked. With an ECO's record of used spares, the reach is
    measured to the free spares, and the used ones are not held to the tie
    and clock conventions."""
    missing = [name for name in ("spare_groups", "spare_reach", "spare_share") if name not in settings]
    if missing:
        fail(f"the settings give no {' or '.join(missing)}, so the spares are unchecked")
        return
    wanted = int(settings["spare_groups"])
    reach = float(settings["spare_reach"])
    share = float(settings["spare_share"])
    renamed, used = {}, set()
    if used_rows is not None:
        renamed, used, problems = match_used(used_rows, table, design)
        for problem in problems:
            fail(problem)
    found = spare_layout(settings, design, sizes, renamed)
    for problem in found["problems"]:
        fail(problem)
    groups, centres = found["groups"], found["centres"]

    # groups and their cells
    if sorted(groups) != list(range(wanted)):
        missing = " ".join(f"{group:02d}" for group in range(wanted) if group not in groups) or "none"
        extra = " ".join(f"{group:02d}" for group in sorted(groups) if group >= wanted) or "none"
        fail(f"{len(groups)} spare groups are placed, where the settings ask for {wanted}, numbered 00 to "
             f"{wanted - 1:02d} (missing {missing}, beyond {extra})")
    cells = {name: cell for name, cell, _ in table}
    for group, members in sorted(groups.items()):
        indices = defaultdict(list)
        for name, kind, index, master in members:
            if kind not in cells:
                fail(f"spare {name} names no row of the group table")
                continue
            if master != cells[kind]:
                fail(f"spare {name} is {master}, where the group table gives {cells[kind]}")
            indices[kind].append(index)
        for kind, _, count in table:
            if sorted(indices[kind]) != list(range(count)):
                fail(f"group {group:02d} holds {kind} {sorted(indices[kind])}, where the group table gives "
                     f"{count}, numbered 0 to {count - 1}")

    # area
    percent = 100.0 * found["spare_area"] / found["cell_area"] if found["cell_area"] else 0.0
    print(f"spares: {len(groups)} groups of {sum(len(members) for members in groups.values())} cells, "
          f"{found['spare_area']:.1f} um2, {percent:.2f}% of {found['cell_area']:.1f} um2 of standard cells "
          "(every standard cell but fill, decap and taps, with the spares and ties; no SRAM or partition)")
    if percent < share:
        fail(f"spares take {percent:.2f}% of the standard-cell area, under the {share:g}% of the settings")

    # reach from every logic cell
    if used_rows is None:
        check_reach(found["logic"], centres, reach)
    else:
        print_use(table, groups, used)
        free_centres, kinds = free_spares(design, sizes, groups, used)

        # A kind that is used up in some groups has a reach of its own. Kinds
        # left in the same groups share their figures, which are measured once.
        holders_of = [(frozenset(free_centres), "free cells", " with free cells", " of the free spares")]
        holders_of += [(frozenset(kinds[kind]), f"a free {kind}", f" with a free {kind}", f" of {kind}")
                       for kind, _, _ in table]
        measured = set()
        for holders, held, holding, of in holders_of:
            if holders in measured:
                continue
            measured.add(holders)
            if len(holders) == 1:
                fail(f"only group {min(holders):02d} holds {held}, so no logic cell has a second group with it")
            check_reach(found["logic"], {group: free_centres[group] for group in holders}, reach, holding, of)

    # Each region must hold at least half its share of the logic in spare
    # area, so that the groups follow the logic and not only the rows.
    regions = spare_shares(settings, design, sizes, found)
    if regions is None:
        fail(f"no {settings['partition_master']} is placed, so the spares' regions are unchecked")
    elif groups and found["logic"]:
        for name, region in regions.items():
            print(f"spare region {name}: {region['groups']} groups, {region['spare_area']:.1f} um2, "
                  f"{region['spare_share']:.1f}% of the spare area, {region['logic']} logic cells, "
                  f"{region['logic_share']:.1f}% of the logic")
            if region["spare_share"] < region["logic_share"] / 2:
                fail(f"the {name} holds {region['groups']} spare groups, {region['spare_share']:.1f}% of the "
                     f"spare area, under half its {region['logic_share']:.1f}% of the logic cells "
                     f"({region['logic']})")

    # compact groups
    widest = (0.0, None)
    for group, members in sorted(groups.items()):
        centre_x, centre_y = centres[group]
        spread, name = max((abs(x - centre_x) + abs(y - centre_y), name)
                           for name, x, y in ((name, *centre(design, sizes, name)) for name, *_ in members))
        widest = max(widest, (spread, group))
        if spread > SPARE_SPREAD:
            fail(f"spare {name} is {spread:.1f} um from the centre of group {group:02d}, over {SPARE_SPREAD} um")
    if groups:
        print(f"spare spread: group {widest[1]:02d} reaches {widest[0]:.1f} um from its centre, "
              f"limit {SPARE_SPREAD} um")

    # tie nets, open outputs and clocks
    drivers, _, _, net_of = connectivity(design, directions)
    wiring = []
    clocks = {settings.get("pin_clock"), settings.get("scan_ring_clock")} - {None}
    # a spare register's clock pin is tied until the tree is built, and then
    # hangs on one of its leaves or stays tied
    tree_built = any(net.startswith("clknet_") for net in design["nets"])
    clock_reach = float(settings.get("spare_clock_reach", 0.0))
    pins_of = defaultdict(list)
    for (master, pin), direction in directions.items():
        pins_of[master].append((pin, direction))
    for group, members in sorted(groups.items()):
        own_tie = re.compile(rf"^spare_g{group:02d}_tie_\d+_net$")
        for name, _, _, master in members:
            if name in used:
                continue
            if not pins_of.get(master):
                wiring.append(f"the LEF gives no pins of {master}, so spare {name} is unchecked")
            for pin, direction in pins_of[master]:
                net = net_of.get((name, pin))
                if direction == "OUTPUT" and master.startswith("TIELO"):
                    if net and not own_tie.match(net):
                        wiring.append(f"tie cell {name} drives {net}, which is no tie net of group {group:02d}")
                elif direction == "OUTPUT":
                    if net and len(design["nets"][net]) > 1:
                        wiring.append(f"output {pin} of spare {name} is connected to {net}")
                elif direction == "INPUT" and pin == "CLK" and not tree_built:
                    if not net or not own_tie.match(net):
                        wiring.append(f"clock pin of spare {name} is on {net or 'no net'} before the clock tree "
                                      f"is built, not on a tie net of group {group:02d}")
                elif direction == "INPUT" and pin == "CLK":
                    if not net:
                        wiring.append(f"clock pin of spare {name} is on no net")
                    elif own_tie.match(net):
                        continue
                    elif not net.startswith("clknet_leaf_") or clock_of(design, drivers, net_of, name) not in clocks:
                        wiring.append(f"clock pin of spare {name} is on {net}, which is no leaf of a clock tree")
                    else:
                        x, y = centre(design, sizes, name)
                        sinks = [centre(design, sizes, owner) for owner, _ in design["nets"][net]
                                 if owner != "PIN" and not owner.startswith("spare_")]
                        nearest = min((abs(x - sink_x) + abs(y - sink_y) for sink_x, sink_y in sinks), default=None)
                        if nearest is None or nearest > clock_reach:
                            wiring.append(f"clock pin of spare {name} is on {net}, whose nearest own register lies "
                                          f"{'nowhere' if nearest is None else f'{nearest:.1f} um off'}, "
                                          f"beyond {clock_reach} um")
                elif direction == "INPUT":
                    owner = drivers.get(net, (None, None))[0] if net else None
                    if not net or not own_tie.match(net):
                        wiring.append(f"input {pin} of spare {name} is on {net or 'no net'}, "
                                      f"not on a tie net of group {group:02d}")
                    elif not (owner and owner.startswith(f"spare_g{group:02d}_")
                              and design["components"][owner][0].startswith("TIELO")):
                        wiring.append(f"tie net {net} of spare {name} is driven by {owner}, "
                                      "not by a tie cell of its group")
    for net, connections in design["nets"].items():
        if not net.startswith("spare_g"):
            continue
        match = re.match(r"^spare_g(\d\d)_tie_\d+_net$", net)
        strangers = [owner for owner, _ in connections
                     if not renamed.get(owner, owner).startswith(f"spare_g{match.group(1)}_")] if match else []
        if strangers:
            wiring.append(f"tie net {net} reaches {strangers[0]}, outside group {match.group(1)}")
    for message in wiring[:10]:
        fail(message)
    if len(wiring) > 10:
        fail(f"{len(wiring) - 10} more spare pins or tie nets are wired against the convention")


def main():
    arguments = [argument for argument in sys.argv[1:] if argument != "--spares"]
    used_path = None
    if "--used" in arguments:
        position = arguments.index("--used")
        if "--spares" not in sys.argv or position + 1 >= len(arguments):
            raise SystemExit(__doc__)
        used_path = arguments.pop(position + 1)
        arguments.pop(position)
    if len(arguments) != 2:
        raise SystemExit(__doc__)
    level, def_path = arguments
    targets = TARGETS[level]
    settings = read_settings(level)
    used_rows = read_used(used_path) if used_path else None
    sizes, directions, shapes = read_lef(lef_paths())
    design = read_def(def_path)

    # the spares alone, on a routed level
    if "--spares" in sys.argv:
        check_spares(settings, read_spare_table(), design, sizes, directions, used_rows)
        for message in failures:
            print(f"FAIL {message}")
        print(f"check_spares {level}: {'FAIL' if failures else 'PASS'}")
        return 1 if failures else 0
    die_left, die_bottom, die_right, die_top = design["die"]

    check_layers(targets, settings, design)

    # utilization of the level's own cells over the core; at the top, the
    # partitions and their halos are taken out of the core
    margin = float(settings["core_margin"])
    core_area = (die_right - die_left - 2 * margin) * (die_top - die_bottom - 2 * margin)
    master = settings.get("partition_master")
    used = blocked = 0.0
    for component, *_ in design["components"].values():
        if component.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[component]
        if component == master:
            halo = float(settings["partition_halo"])
            blocked += (width + 2 * halo) * (height + 2 * halo)
        else:
            used += width * height
    utilization = 100.0 * used / (core_area - blocked)
    print(f"utilization {utilization:.1f}% of a {core_area - blocked:.0f} um2 core")
    if utilization > targets["max_utilization"]:
        fail(f"utilization {utilization:.1f}% is above {targets['max_utilization']}%")

    if master:
        check_partition_views(targets, settings, sizes, shapes)
        spans, partitions = check_partitions(settings, design, sizes, master)
        check_partition_supply(design, sizes, partitions)
        check_top_pins(settings, design, spans)
    else:
        check_srams(settings, design, sizes)
        check_partition_pins(settings, design)
        check_pin_clearance(targets, settings, design)
        spans = []
    check_scan(settings, design, directions, master, spans)
    check_spares(settings, read_spare_table(), design, sizes, directions)

    for message in failures:
        print(f"FAIL {message}")
    print(f"check_floorplan {level}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
