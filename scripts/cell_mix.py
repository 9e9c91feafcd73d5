#!/usr/bin/env python3
"""Holds a level's layout to the hold-buffer and SLVT targets.

usage: cell_mix.py DEF --lef LEF... --log LOG... [--hold-target PCT]

Hold buffers are the instances that the timing repair names hold<N>. The
repair logs' own count is printed beside them for comparison only, since the
repair names a few more buffers hold<N> than its summary lines count (1,265
in the database after the tree against 1,231 logged, in the flow of release
1.1), and the hold buffer recovery at global route takes some out again.
"""
import argparse
import re
import sys

HOLD_AREA_LIMIT_PCT = 7.0
SLVT_LIMIT_PCT = 32.0
PHYSICAL_ONLY = re.compile(r"(TAPCELL|FILLER|DECAP)")
HOLD_NAME = re.compile(r"hold\d+")


def fail(message):
    print(f"cell_mix: {message}")
    print("CELL MIX FAIL")
    sys.exit(1)


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                masters[name] = {"class": None, "area": None}
            elif name and words[:1] == ["CLASS"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                masters[name]["area"] = float(words[1]) * float(words[3])
            elif name and words[:2] == ["END", name]:
                name = None
    return masters


def read_components(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section is None:
        fail(f"{path} has no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)[^;]*;", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} components and lists {len(components)}")
    return [(name.replace("\\", ""), master) for name, master in components]


def logged_hold_buffers(paths):
    total = 0
    for path in paths:
        for count in re.findall(r"Inserted (\d+) hold buffers", open(path).read()):
            total += int(count)
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--log", nargs="+", required=True)
    parser.add_argument("--hold-target", type=float, help="a release's hold buffer share, under the limit")
    arguments = parser.parse_args()

    try:
        masters = read_lef(arguments.lef)
        components = read_components(arguments.def_file)
        logged = logged_hold_buffers(arguments.log)
    except OSError as error:
        fail(str(error))

    cells = slvt = holds = 0
    cell_area = hold_area = 0.0
    for name, master in components:
        if master not in masters or masters[master]["area"] is None:
            fail(f"{name} is a {master}, which no LEF file describes")
        kind = masters[master]["class"]
        if kind.startswith("BLOCK") or kind in ("CORE WELLTAP", "CORE SPACER") or PHYSICAL_ONLY.match(master):
            continue
        area = masters[master]["area"]
        cells += 1
        cell_area += area
        if master.endswith("_SL"):
            slvt += 1
        if HOLD_NAME.fullmatch(name):
            holds += 1
            hold_area += area
    if not cells:
        fail(f"{arguments.def_file} holds no standard cells")

    hold_pct = 100 * hold_area / cell_area
    slvt_pct = 100 * slvt / cells
    print(f"{'cells':<14} {cells:>8} {cell_area:>10.1f} um2")
    print(f"{'hold buffers':<14} {holds:>8} {hold_area:>10.1f} um2 {hold_pct:6.2f}% of cell area, limit under {HOLD_AREA_LIMIT_PCT}%")
    print(f"{'SLVT cells':<14} {slvt:>8} {'':>14} {slvt_pct:6.2f}% of cells, limit {SLVT_LIMIT_PCT}%")
    print(f"repair logs report {logged} hold buffers in {len(arguments.log)} logs")

    failures = []
    if hold_pct >= HOLD_AREA_LIMIT_PCT:
        failures.append(f"hold buffers take {hold_pct:.2f}% of cell area")
    elif arguments.hold_target is not None and hold_pct >= arguments.hold_target:
        failures.append(f"hold buffers take {hold_pct:.2f}% of cell area, over the target of under {arguments.hold_target}%")
    if slvt_pct > SLVT_LIMIT_PCT:
        failures.append(f"SLVT cells are {slvt_pct:.2f}% of cells")
    for failure in failures:
        print(f"cell_mix: {failure}")
    print("CELL MIX FAIL" if failures else "CELL MIX PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
