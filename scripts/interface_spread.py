#!/usr/bin/env python3
"""Holds the top's port registers of each interface within a budget about
their own mean, at every corner that flat timing was run at.

usage: interface_spread.py LIMIT_PS INTERFACE,... CORNER=LOG [CORNER=LOG ...]

Every interface named must be reported at every corner, from a run on
extracted wires.
"""

import re
import sys

LINE = re.compile(r"^(\S+)\s+ports on (\S+)\s+(\d+) registers\s+min\s+(-?[\d.]+)\s+mean\s+(-?[\d.]+)"
                  r"\s+max\s+(-?[\d.]+)\s+off mean\s+(-?[\d.]+) ps$")


def read_log(path):
    rows = []
    extracted = False
    with open(path) as handle:
        for line in handle:
            if " parasitics extracted" in line:
                extracted = True
            if "ports on" not in line:
                continue
            match = LINE.match(line.strip())
            if not match:
                raise ValueError(f"{path}: unparsed line: {line.strip()}")
            interface, clock, count, low, mean, high, off = match.groups()
            rows.append((interface, clock, int(count), float(low), float(mean), float(high), float(off)))
    if not extracted:
        raise ValueError(f"{path}: flat timing ran without extracted wires")
    return rows


def main(arguments):
    if len(arguments) < 3:
        print(__doc__.strip())
        return 2
    limit = float(arguments[0])
    required = set(arguments[1].split(","))
    failures = []
    for argument in arguments[2:]:
        corner, _, path = argument.partition("=")
        if not path:
            failures.append(f"{argument}: give CORNER=LOG")
            continue
        try:
            rows = read_log(path)
        except (OSError, ValueError) as error:
            failures.append(str(error))
            continue
        if not rows:
            failures.append(f"{corner}: {path} reports no interface")
            continue
        for interface in sorted(required - {row[0] for row in rows}):
            failures.append(f"{corner}: {path} does not report interface {interface}")
        for interface, clock, count, low, mean, high, off in rows:
            # the spread is taken afresh from the extremes, not from the log's own figure
            spread = max(high - mean, mean - low)
            if abs(spread - off) > 0.11:
                failures.append(f"{corner} {interface}: the log's {off:.1f} ps disagrees with min and max")
            verdict = "ok" if spread <= limit else "over"
            print(f"{corner:3} {interface:5} {clock:9} {count:5} registers  mean {mean:7.1f}  "
                  f"min {low - mean:+6.1f}  max {high - mean:+6.1f}  {spread:5.1f} of {limit:.1f} ps  {verdict}")
            if spread > limit:
                failures.append(f"{corner} {interface} on {clock}: {spread:.1f} ps about the mean, over {limit:.1f} ps")
    for failure in failures:
        print(f"interface_spread: {failure}")
    print("INTERFACE SPREAD FAIL" if failures else "INTERFACE SPREAD PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
