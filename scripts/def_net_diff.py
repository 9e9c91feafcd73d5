#!/usr/bin/env python3
"""Lists the nets whose connections or wires differ between two DEFs of one design.

usage: def_net_diff.py BASE ECO REPORT
"""

import re
import sys

LAYER = re.compile(r"\b(M\d)\b")


def read_nets(path):
    nets = {}
    inside = False
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                inside = False
                continue
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                lines = [text]
            elif name is not None:
                lines.append(text)
            if name is not None and text.endswith(";"):
                nets[name] = lines
                name = None
    if not nets:
        raise SystemExit(f"def_net_diff: {path} has no NETS section")
    return nets


def split(lines):
    """The net's connections and its wiring, as two strings."""
    text = " ".join(lines)
    head, _, wiring = text.partition("+ ROUTED")
    pins = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
    return pins, wiring


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    base = read_nets(sys.argv[1])
    eco = read_nets(sys.argv[2])

    rows = []
    for name in sorted(set(base) | set(eco)):
        if name not in eco:
            rows.append((name, "removed", sorted(set(LAYER.findall(" ".join(base[name]))))))
            continue
        if name not in base:
            rows.append((name, "new", sorted(set(LAYER.findall(" ".join(eco[name]))))))
            continue
        if base[name] == eco[name]:
            continue
        base_pins, base_wiring = split(base[name])
        eco_pins, eco_wiring = split(eco[name])
        kind = "pins changed" if base_pins != eco_pins else "wires only"
        layers = sorted(set(LAYER.findall(base_wiring)) ^ set(LAYER.findall(eco_wiring))) or \
            sorted(set(LAYER.findall(base_wiring + eco_wiring)))
        rows.append((name, kind, layers))

    counts = {}
    for _, kind, _ in rows:
        counts[kind] = counts.get(kind, 0) + 1
    with open(sys.argv[3], "w") as report:
        report.write("net\tchange\tlayers\n")
        for name, kind, layers in rows:
            report.write(f"{name}\t{kind}\t{' '.join(layers)}\n")
    summary = ", ".join(f"{counts[kind]} {kind}" for kind in ("new", "pins changed", "wires only", "removed")
                        if kind in counts)
    print(f"def_net_diff: {len(rows)} of {len(eco)} nets differ ({summary or 'none'}); list in {sys.argv[3]}")


if __name__ == "__main__":
    main()
