#!/usr/bin/env python3
"""Compares two GDS files of one top cell layer by layer, cell by cell.

usage: gds_layer_diff.py BASE ECO --table REPORT [--top CELL] [--allow LAYER...]

The shapes of every cell that both files hold are compared as geometry, with
properties ignored, so a shape of a cell that is placed many times counts
once. The allowed layers are the layers that may change (for example M1-M4
V0-V3), and a change on any other layer then fails the comparison, whose last
line is GDS LAYERS PASS or GDS LAYERS FAIL.
"""
import argparse
import os
import re
import sys
import textwrap
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

from clock_arrival_table import simple_table

PURPOSES = {"drawing": "", "pin": ".PIN", "label": ".LABEL", "net": ".NET", "blockage": ".BLOCKAGE"}
SIDES = ("base", "ECO")


def stop(message):
    print(f"gds_layer_diff: {message}")
    print("GDS LAYERS FAIL")
    sys.exit(1)


def layer_names(platform):
    """Names of the kit's layers by GDS layer and datatype, from its layer
    properties, and from the LEF/DEF layer map of its technology for the
    layers that the properties do not name."""
    folder = Path(platform) / "KLayout"
    properties = sorted(folder.glob("*.lyp"))
    if not properties:
        stop(f"no layer properties (.lyp) of the kit under {folder}, so the layers cannot be named")
    names = {}
    try:
        root = ElementTree.parse(properties[0]).getroot()
    except (OSError, ElementTree.ParseError) as error:
        stop(f"{properties[0]} cannot be read: {error}")
    for element in root.iter("properties"):
        source = re.match(r"(\d+)/(\d+)", element.findtext("source") or "")
        words = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", element.findtext("name") or "").split()
        if not source or not words:
            continue
        if len(words) > 1 and words[-1].lower() in PURPOSES:
            name = " ".join(words[:-1]) + PURPOSES[words[-1].lower()]
        else:
            name = " ".join(words)
        names[(int(source.group(1)), int(source.group(2)))] = name
    for technology in sorted(folder.glob("*.lyt")):
        text = technology.read_text()
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
            names.setdefault((int(layer), int(datatype)), name)
    return names


def kind_of(name):
    base = name.split(".")[0]
    if re.fullmatch(r"M\d+", base):
        return "metal"
    if re.fullmatch(r"V\d+", base):
        return "via"
    return "other"


def allowed_layers(text):
    """The base names of the layers that a list such as M1-M4,V0-V3 names."""
    allowed = set()
    for token in re.split(r"[,\s]+", text.strip()):
        span = re.fullmatch(r"([A-Za-z]+)(\d+)-(?:\1)?(\d+)", token)
        if span:
            first, last = int(span.group(2)), int(span.group(3))
            if first > last:
                raise argparse.ArgumentTypeError(f"{token} runs backwards")
            allowed.update(f"{span.group(1)}{number}" for number in range(first, last + 1))
        elif re.fullmatch(r"\w+", token):
            allowed.add(token)
        else:
            raise argparse.ArgumentTypeError(f"{token} names no layer or span of layers")
    return allowed


def read_layout(path, top):
    if not Path(path).is_file():
        stop(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        stop(f"{path} cannot be read: {error}")
    cell = layout.cell(top)
    if cell is None:
        stop(f"{path} holds no cell {top}")
    return layout, cell


def cells_below(layout, top):
    return {layout.cell(index).name: layout.cell(index) for index in [top.cell_index(), *top.called_cells()]}


def compare(tops):
    """Shapes in one file only by cell, layer and side, and placements in one
    file only by cell, placed cell and side."""
    diff = db.LayoutDiff()
    shapes, placements = Counter(), Counter()
    current, errors = {}, []

    # The layout library turns an exception in a callback into a warning and
    # goes on, so the error is kept here and stops the comparison after. The
    # library passes a callback as many arguments as it takes.
    def guarded(function):
        def call(first, second):
            try:
                function(first, second)
            except Exception as error:
                errors.append(f"{type(error).__name__}: {error}")
        return call

    def begin_cell(cell_a, cell_b):
        current["cell"] = cell_a.name

    def begin_layer(info, index_a):
        current["layer"] = (info.layer, info.datatype)

    def shape(side):
        def count(_, properties):
            shapes[(current["cell"], current["layer"], side)] += 1
        return count

    def placement(side, top):
        def count(array, properties):
            placements[(current["cell"], top.layout().cell(array.cell_index).name, side)] += array.size()
        return count

    diff.on_begin_cell = guarded(begin_cell)
    diff.on_begin_layer = guarded(begin_layer)
    for kind in ("polygon", "box", "path", "text", "edge", "edge_pair"):
        setattr(diff, f"on_{kind}_in_a_only", guarded(shape("base")))
        setattr(diff, f"on_{kind}_in_b_only", guarded(shape("ECO")))
    diff.on_instance_in_a_only = guarded(placement("base", tops[0]))
    diff.on_instance_in_b_only = guarded(placement("ECO", tops[1]))

    # The shapes of each difference are reported only in verbose mode. Boxes
    # and paths are compared as polygons, so a shape that is written another
    # way but covers the same area is no change.
    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.BoxesAsPolygons
             | db.LayoutDiff.PathsAsPolygons | db.LayoutDiff.FlattenArrayInsts
             | db.LayoutDiff.DontSummarizeMissingLayers | db.LayoutDiff.NoLayerNames)
    diff.compare(tops[0], tops[1], flags, 0)
    if errors:
        stop(f"a callback of the comparison failed, {errors[0]}")
    return shapes, placements


def shape_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        counts[(info.layer, info.datatype)] = cell.shapes(index).size()
    return counts


def cell_layers(layout, cell):
    """The layers of a cell and of all cells below it."""
    return {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()
            if not cell.bbox(index).empty()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base", type=Path)
    parser.add_argument("eco", type=Path)
    parser.add_argument("--table", type=Path, required=True, metavar="REPORT")
    parser.add_argument("--top", default="frontier_builder")
    parser.add_argument("--allow", type=allowed_layers, nargs="+", metavar="LAYER")
    args = parser.parse_args()
    if args.allow is not None:
        args.allow = set().union(*args.allow)

    names = layer_names(os.environ.get("PLATFORM_DIR") or "/opt/orfs/flow/platforms/asap7")
    started = time.time()
    layouts, tops = zip(*(read_layout(path, args.top) for path in (args.base, args.eco)))
    if abs(layouts[0].dbu - layouts[1].dbu) > 1e-12:
        stop(f"the database units differ ({layouts[0].dbu} and {layouts[1].dbu} um)")
    read = time.time() - started
    shapes, placements = compare(tops)
    compared = time.time() - started - read

    def name_of(key):
        return names.get(key, f"{key[0]}/{key[1]}")

    # shapes of the cells common to both files
    below = [cells_below(layout, top) for layout, top in zip(layouts, tops)]
    totals = {(layout.get_info(index).layer, layout.get_info(index).datatype): Counter()
              for layout in layouts for index in layout.layer_indexes()}
    changed_cells = []
    for cell_name in sorted(set(below[0]) & set(below[1])):
        counts = [shape_counts(layout, cells[cell_name]) for layout, cells in zip(layouts, below)]
        for key in sorted(set(counts[0]) | set(counts[1])):
            base_only, eco_only = shapes[(cell_name, key, "base")], shapes[(cell_name, key, "ECO")]
            unchanged = counts[0].get(key, 0) - base_only
            if unchanged != counts[1].get(key, 0) - eco_only:
                stop(f"the shapes of {cell_name} on {name_of(key)} do not add up: {counts[0].get(key, 0)} in the "
                     f"base with {base_only} of them alone, {counts[1].get(key, 0)} in the ECO with {eco_only} alone")
            totals[key].update({"base": base_only, "ECO": eco_only, "unchanged": unchanged})
            if base_only or eco_only:
                changed_cells.append([cell_name, name_of(key), base_only, eco_only])

    # cells that only one file holds count whole on their side
    only_rows = []
    for side, layout, cells, other in zip(SIDES, layouts, below, reversed(below)):
        for cell_name in sorted(set(cells) - set(other)):
            counts = shape_counts(layout, cells[cell_name])
            for key, count in counts.items():
                totals[key][side] += count
            only_rows.append([cell_name, side, sum(counts.values()),
                              " ".join(name_of(key) for key, count in sorted(counts.items()) if count)])

    # placements, by the layers of the placed cell
    layers_of = {}
    placement_rows = []
    for (parent, child, side), count in sorted(placements.items()):
        layout = layouts[SIDES.index(side)]
        if child not in layers_of:
            layers_of[child] = {name_of(key) for key in cell_layers(layout, layout.cell(child))}
        placement_rows.append([parent, child, side, count, " ".join(sorted(layers_of[child]))])

    # layers outside metal and via, and outside the allowed ones
    changed = {key for key, count in totals.items() if count["base"] or count["ECO"]}
    front = sorted(name_of(key) for key in changed if kind_of(name_of(key)) == "other")
    moved = sorted({child for _, child, _, _, _ in placement_rows
                    if any(kind_of(layer) == "other" for layer in layers_of[child])})
    refused = []
    if args.allow is not None:
        refused = sorted({name_of(key) for key in changed if name_of(key).split(".")[0] not in args.allow})
        refused += sorted({child for _, child, _, _, _ in placement_rows
                           if any(layer.split(".")[0] not in args.allow for layer in layers_of[child])})

    layer_rows = []
    for key in sorted(totals):
        count = totals[key]
        layer_rows.append([name_of(key), f"{key[0]}/{key[1]}", kind_of(name_of(key)), count["base"], count["ECO"],
                           count["unchanged"]])
    shape_changes = sum(count["base"] + count["ECO"] for count in totals.values())
    placement_changes = sum(row[3] for row in placement_rows)
    if refused:
        verdict = f"FAIL, changes outside {' '.join(sorted(args.allow))}: {' '.join(refused)}"
    elif args.allow is not None:
        verdict = (f"PASS, {shape_changes} shapes and {placement_changes} placements differ, all on "
                   f"{' '.join(sorted(args.allow))}")
    elif shape_changes or placement_changes or only_rows:
        verdict = f"DIFFERENT, {shape_changes} shapes and {placement_changes} placements differ"
    else:
        verdict = "SAME, every shape and placement is unchanged"
    outside = [f"shapes on {' '.join(front)}"] if front else []
    outside += [f"placements of {' '.join(moved)}"] if moved else []
    warning = f"changes outside the metal and via layers: {', and '.join(outside)}" if outside else ""

    # report
    title = f"GDS layers of {args.top}, base against ECO"
    lines = textwrap.wrap(f".. generated by scripts/gds_layer_diff.py from {args.base} (base) and {args.eco} (ECO)",
                          76, subsequent_indent="   ")
    lines += ["", title, "=" * len(title), ""]
    if warning:
        lines += [".. warning::", "", *textwrap.wrap(f"{warning[0].upper()}{warning[1:]}.", 76, initial_indent="   ",
                                                     subsequent_indent="   "), ""]
    lines += [textwrap.fill(f"Verdict: {verdict}.", 79), ""]
    lines += [textwrap.fill("Every cell under the top cell in both files is compared shape by shape as geometry, "
                            "without properties. A shape of a cell counts once however often the cell is placed, "
                            "so a change in the partition counts once for all its copies. The shapes of a cell "
                            "that only one file holds count on that side, and a placement that differs is listed "
                            "with the layers of the placed cell.", 79), ""]
    lines += ["Layers", "------", ""]
    lines += simple_table(["layer", "GDS", "kind", "base only", "ECO only", "unchanged"], layer_rows)
    sections = [("Changed cells", ["cell", "layer", "base only", "ECO only"], changed_cells),
                ("Cells of one file", ["cell", "file", "shapes", "layers"], only_rows),
                ("Changed placements", ["cell", "placed cell", "file", "placements", "layers of the placed cell"],
                 placement_rows)]
    for heading, header, rows in sections:
        lines += ["", heading, "-" * len(heading), ""]
        lines += simple_table(header, rows) if rows else ["None."]
    args.table.parent.mkdir(parents=True, exist_ok=True)
    args.table.write_text("\n".join(lines) + "\n")

    print(f"read in {read:.1f} s, compared in {compared:.1f} s, report in {args.table}")
    if warning:
        print(f"WARNING {warning}")
    print(f"gds_layer_diff {args.top}: {verdict}")
    if args.allow is None:
        print("GDS LAYERS DIFFERENT" if verdict.startswith("DIFFERENT") else "GDS LAYERS SAME")
    else:
        print("GDS LAYERS FAIL" if refused else "GDS LAYERS PASS")
    return 1 if refused else 0


if __name__ == "__main__":
    sys.exit(main())
