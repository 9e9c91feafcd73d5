#!/usr/bin/env python3
"""Writes the spare cell inventory of each level from its DEF.

usage: spare_inventory.py OUTPUT LEVEL=DEF... [--used LEVEL=RECORD]...

The cell sizes come from the LEF files in LEF_FILES, or from the platform's
cell and SRAM LEFs. An ECO's record of the spares it used splits the level's
spares into used and free ones, and its reach is then that of the free ones.
"""
import argparse
import sys
import textwrap
from collections import Counter
from pathlib import Path

import check_floorplan as floorplan
from clock_arrival_table import simple_table


def stop(message):
    print(f"spare_inventory: {message}")
    sys.exit(1)


def level_figures(level, path, table, sizes, used_path=None):
    if not Path(path).is_file():
        stop(f"{path} is missing")
    settings = floorplan.read_settings(level)
    design = floorplan.read_def(path)
    renamed, used = {}, set()
    if used_path:
        renamed, used, problems = floorplan.match_used(floorplan.read_used(used_path), table, design)
        if problems:
            stop(f"{used_path}: {problems[0]}")
    found = floorplan.spare_layout(settings, design, sizes, renamed)
    problems = floorplan.failures + found["problems"]
    if problems:
        stop(f"{path}: {problems[0]}")
    if not found["groups"]:
        stop(f"{path} holds no spare group")
    counts = Counter(kind for members in found["groups"].values() for _, kind, _, _ in members)
    unknown = set(counts) - {name for name, _, _ in table}
    if unknown:
        stop(f"{path} holds spares of {sorted(unknown)}, which are not in the group table")
    centres = found["centres"]
    found["used"] = used
    if used_path:
        centres, _ = floorplan.free_spares(design, sizes, found["groups"], used)
        if len(centres) < 2:
            stop(f"{used_path} leaves free cells in {len(centres)} groups of {level}, so it has no second reach")
    beyond, worst = floorplan.spare_reach(found["logic"], centres, float(settings["spare_reach"]))
    second, _ = floorplan.spare_second_reach(found["logic"], centres)
    clocked = 0
    for net, connections in design["nets"].items():
        if net.startswith("clknet_leaf_"):
            clocked += sum(1 for owner, pin in connections
                           if pin == "CLK" and owner.startswith("spare_g") and owner not in used)
    found["second_reach"] = second
    found["registers_on_leaves"] = clocked
    found["regions"] = floorplan.spare_shares(settings, design, sizes, found)
    if found["regions"] is None:
        stop(f"{path} holds no {settings['partition_master']}, so its regions are unknown")
    return settings, found, counts, beyond, worst


def kind_table(table, sizes, found, counts):
    rows = []
    for name, cell, _ in table:
        area = counts[name] * sizes[cell][0] * sizes[cell][1]
        rows.append([name, cell, counts[name], f"{area:.2f}", f"{100.0 * area / found['cell_area']:.3f}"])
    rows.append(["total", "", sum(counts.values()), f"{found['spare_area']:.2f}",
                 f"{100.0 * found['spare_area'] / found['cell_area']:.3f}"])
    header = ["name", "cell", "count", "area (um2)", "share (%)"]
    if found["used"]:
        used = Counter(kind for members in found["groups"].values() for name, kind, _, _ in members
                       if name in found["used"])
        for row in rows[:-1]:
            row[3:3] = [used[row[0]], row[2] - used[row[0]]]
        rows[-1][3:3] = [sum(used.values()), rows[-1][2] - sum(used.values())]
        header[3:3] = ["used", "free"]
    return simple_table(header, rows)


def use_table(found):
    rows = []
    for group, members in sorted(found["groups"].items()):
        names = []
        for name, kind, index, _ in sorted(members, key=lambda member: member[1:3]):
            if name in found["used"]:
                spare = f"{kind}_{index}"
                names.append(f"{spare} as ``{name}``" if name != f"spare_g{group:02d}_{spare}" else spare)
        if names:
            rows.append([f"spare_g{group:02d}", len(names), len(members) - len(names), ", ".join(names)])
    return simple_table(["group", "used", "free", "used cells"], rows)


def region_table(found):
    rows = []
    for name, region in found["regions"].items():
        rows.append([name, region["groups"], f"{region['spare_area']:.1f}", f"{region['spare_share']:.1f}",
                     region["logic"], f"{region['logic_share']:.1f}", f"{region['logic_share'] / 2:.1f}"])
    rows.append(["total", len(found["groups"]), f"{found['spare_area']:.1f}", "100.0", len(found["logic"]),
                 "100.0", ""])
    return simple_table(["region", "groups", "spare area (um2)", "spare share (%)", "logic cells",
                         "logic share (%)", "least spare share (%)"], rows)


def summary_column(settings, found, beyond, worst):
    distance, farthest, _ = worst
    return [len(found["groups"]), settings["spare_groups"], f"{found['cell_area']:.1f}", f"{found['spare_area']:.1f}",
            f"{100.0 * found['spare_area'] / found['cell_area']:.2f}", settings["spare_share"], f"{distance:.1f}",
            settings["spare_reach"], beyond, f"``{farthest}``", f"{found['second_reach']:.1f}",
            found["registers_on_leaves"]]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("output", type=Path)
    parser.add_argument("levels", nargs="+", metavar="LEVEL=DEF")
    parser.add_argument("--used", action="append", default=[], metavar="LEVEL=RECORD")
    args = parser.parse_args()

    records = {}
    for argument in args.used:
        level, _, path = argument.partition("=")
        if not path:
            stop(f"{argument} is not LEVEL=RECORD")
        records[level] = path
    named = {argument.partition("=")[0] for argument in args.levels}
    if set(records) - named:
        stop(f"the records of used spares name {sorted(set(records) - named)}, which are no level given")

    table = floorplan.read_spare_table()
    sizes, _, _ = floorplan.read_lef(floorplan.lef_paths())
    levels = []
    for argument in args.levels:
        level, _, path = argument.partition("=")
        if not path:
            stop(f"{argument} is not LEVEL=DEF")
        levels.append((level, path, *level_figures(level, path, table, sizes, records.get(level))))

    labels = ["spare groups", "groups set", "standard-cell area (um2)", "spare area (um2)", "spare share (%)",
              "least share (%)", "worst reach (um)", "reach limit (um)", "logic cells beyond reach",
              "farthest logic cell", "worst second reach (um)", "registers on clock leaves"]
    columns = [summary_column(settings, found, beyond, worst) for _, _, settings, found, _, beyond, worst in levels]
    if records:
        labels += ["spares used", "spares free"]
        for column, (level, _, _, found, counts, _, _) in zip(columns, levels):
            used = len(found["used"])
            column += [used, sum(counts.values()) - used] if level in records else ["", ""]
    summary = [[label, *values] for label, *values in zip(labels, *columns)]
    intro = [
        f"The levels {' and '.join(f'``{level}``' for level, *_ in levels)} each hold groups of spare cells for a "
        "metal-only ECO. Every group holds the cells of the group table, placed together, with its inputs "
        "tied low by its own tie cells and its outputs open. A spare register's clock pin is on a leaf "
        "of the clk tree where a design register of that leaf lies near, and tied in its group elsewhere.",
        "The standard-cell area counts every standard cell but fill, decap and taps, so the spares and "
        "the tie cells are in it and the SRAMs and partitions are not. The reach is the Manhattan "
        "distance from the centre of a logic cell to the centre of the nearest group, which is the "
        "centroid of the group's cells, and the second reach the distance to the second nearest group. "
        "Logic cells are all standard cells but spares, tie cells, fill, decap and taps.",
    ]
    if records:
        named = " and ".join(f"``{level}``" for level in records)
        intro.append(f"The records of an ECO name the spares it used in {named}. Those spares are counted as "
                     "used, and the reach figures of such a level are those of the free spares, each group's "
                     "centre taken over its free cells and a group with none left out.")
    sources = ", ".join([path for _, path, *_ in levels] + list(records.values()))
    lines = [
        ".. generated by scripts/spare_inventory.py (make spare-inventory) from",
        *textwrap.wrap(f"{sources}, flow/spare_group.txt and the levels' settings; not edited by hand", 76,
                       initial_indent="   ", subsequent_indent="   "),
        "",
        "Spare cells",
        "===========",
        "",
    ]
    for paragraph in intro:
        lines += [textwrap.fill(paragraph, 79), ""]
    lines += simple_table(["figure"] + [level for level, *_ in levels], summary)
    lines.append("")
    for level, _, settings, found, counts, _, _ in levels:
        lines += [level, "-" * len(level), ""]
        lines += [textwrap.fill(f"The {len(found['groups'])} groups of ``{level}`` by kind, with each kind's "
                                f"share of the level's {found['cell_area']:.1f} um2 of standard cells.", 79), ""]
        lines += kind_table(table, sizes, found, counts)
        lines.append("")
        if found["used"]:
            lines += [textwrap.fill(f"The groups of ``{level}`` that gave cells to the ECO. A register that "
                                    "the ECO renamed is listed with its new name.", 79), ""]
            lines += use_table(found)
            lines.append("")
        if len(found["regions"]) > 1:
            lines += [textwrap.fill(f"The groups of ``{level}`` by region, each counted where its centre "
                                    "lies, against the logic cells of the region. The regions come from "
                                    "the boxes of the placed partitions. Every region's spare share must "
                                    "be at least half its logic share.", 79), ""]
            lines += region_table(found)
            lines.append("")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines))
    print(f"spares of {', '.join(level for level, *_ in levels)} written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
