#!/usr/bin/env python3
"""Holds a level's last flow reports to no negative slack, no slew or
capacitance violation and no router violation, unless the row of
signoff/pending under the key named here waives that figure at that corner
with a value no worse.

usage: flow_gate.py LEVEL STAGE [--hold] [--electrical] [--drc ROUTE_LOG] CORNER=REPORT...
"""
import argparse
import os
import re
import sys

from pending import describe, own_rows, worse


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("level")
    parser.add_argument("stage")
    parser.add_argument("reports", nargs="+", metavar="CORNER=REPORT")
    parser.add_argument("--hold", action="store_true", help="judge hold as well as setup")
    parser.add_argument("--electrical", action="store_true", help="judge max slew and capacitance")
    parser.add_argument("--drc", help="log of the detailed route")
    options = parser.parse_args()
    rows = own_rows("signoff/pending") if os.path.exists("signoff/pending") else {}
    failures = []

    # a key is missed when any report misses it, and judged once at the end
    misses = {}

    def judge(figure, corner, value, missed, what):
        key = f"{options.level}_{options.stage}_{figure}"
        misses.setdefault(key, [])
        if missed:
            misses[key].append((figure, corner, value, what))

    checks = [("max", "setup")] + ([("min", "hold")] if options.hold else [])
    for argument in options.reports:
        corner, _, report = argument.rpartition("=")
        if not corner or not report:
            sys.exit(f"flow_gate: give each report as CORNER=REPORT, not {argument}")
        text = open(report).read()
        for path_type, name in checks:
            match = re.search(rf"^wns {path_type} (-?[\d.]+)", text, re.M)
            if match is None:
                sys.exit(f"flow_gate: no {name} WNS line in {report}")
            wns = float(match.group(1))
            print(f"{options.level} {options.stage} {report}: {name} WNS {wns} ps at {corner}")
            judge(name, corner, wns, wns < 0, f"{name} WNS {wns} ps at {corner} in {report}")
        if options.electrical:
            if not re.search(r"^Design area ", text, re.M):
                sys.exit(f"flow_gate: no design area line after the electrical checks in {report}")
            electrical = re.findall(r"^(\S+)[ \t].*\(VIOLATED\)[ \t]*$", text, re.M)
            print(f"{options.level} {options.stage} {report}: {len(electrical)} slew or capacitance violations at {corner}")
            judge("electrical", corner, len(electrical), len(electrical) > 0,
                  f"{len(electrical)} slew or capacitance violations at {corner} in {report}, the first on {electrical[:1]}")

    if options.drc:
        counts = re.findall(r"Number of violations = (\d+)", open(options.drc).read())
        if not counts:
            sys.exit(f"flow_gate: no violation count in {options.drc}")
        count = int(counts[-1])
        print(f"{options.level} {options.stage}: {count} router violations")
        judge("drc", None, count, count > 0, f"{count} router violations")

    for key, missed in misses.items():
        if key not in rows:
            failures.extend(f"{what}, and signoff/pending has no row {key}" for *_, what in missed)
            continue
        if not missed:
            failures.append(f"{key} is met, so its row must leave signoff/pending")
            continue
        bounds = rows[key][0]
        figure = key.rsplit("_", 1)[1]
        for other, corner in bounds:
            if other != figure:
                failures.append(f"the row {key} waives {other}, which the key does not judge")
        for figure, corner, value, what in missed:
            bound = bounds.get((figure, corner))
            if bound is None:
                failures.append(f"{what}, which the row {key} does not waive")
            elif worse(figure, value, bound):
                failures.append(f"{what}, worse than the row {key}, which waives {describe(figure, corner, bound)}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"flow_gate {options.level} {options.stage}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
