#!/usr/bin/env python3
"""Holds a level's last flow reports to no negative slack, no slew or
capacitance violation and no router violation, unless signoff/pending lists
the miss under the key named here.

usage: flow_gate.py LEVEL STAGE [--hold] [--electrical] [--drc ROUTE_LOG] REPORT...
"""
import argparse
import re
import sys


def pending_keys(path="signoff/pending"):
    keys = set()
    try:
        lines = open(path).read().splitlines()
    except FileNotFoundError:
        return keys
    for line in lines:
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("level")
    parser.add_argument("stage")
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--hold", action="store_true", help="judge hold as well as setup")
    parser.add_argument("--electrical", action="store_true", help="judge max slew and capacitance")
    parser.add_argument("--drc", help="log of the detailed route")
    options = parser.parse_args()
    listed = pending_keys()
    failures = []

    # a key is missed when any report misses it, and judged once at the end
    misses = {}

    def judge(key, missed, what):
        misses.setdefault(key, [])
        if missed:
            misses[key].append(what)

    checks = [("max", "setup")] + ([("min", "hold")] if options.hold else [])
    for report in options.reports:
        text = open(report).read()
        for path_type, name in checks:
            match = re.search(rf"^wns {path_type} (-?[\d.]+)", text, re.M)
            if match is None:
                sys.exit(f"flow_gate: no {name} WNS line in {report}")
            wns = float(match.group(1))
            print(f"{options.level} {options.stage} {report}: {name} WNS {wns} ps")
            judge(f"{options.level}_{options.stage}_{name}", wns < 0, f"{name} WNS {wns} ps in {report}")
        if options.electrical:
            if not re.search(r"^Design area ", text, re.M):
                sys.exit(f"flow_gate: no design area line after the electrical checks in {report}")
            electrical = re.findall(r"^(\S+)[ \t].*\(VIOLATED\)[ \t]*$", text, re.M)
            print(f"{options.level} {options.stage} {report}: {len(electrical)} slew or capacitance violations")
            judge(f"{options.level}_{options.stage}_electrical", len(electrical) > 0,
                  f"{len(electrical)} slew or capacitance violations in {report}, the first on {electrical[:1]}")

    if options.drc:
        counts = re.findall(r"Number of violations = (\d+)", open(options.drc).read())
        if not counts:
            sys.exit(f"flow_gate: no violation count in {options.drc}")
        count = int(counts[-1])
        print(f"{options.level} {options.stage}: {count} router violations")
        judge(f"{options.level}_{options.stage}_drc", count > 0, f"{count} router violations")

    for key, missed in misses.items():
        if missed and key not in listed:
            failures.extend(f"{what}, and signoff/pending has no row {key}" for what in missed)
        if not missed and key in listed:
            failures.append(f"{key} is met, so its row must leave signoff/pending")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"flow_gate {options.level} {options.stage}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
