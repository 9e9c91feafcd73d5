#!/usr/bin/env python3
"""Judges the sweep monitor's logs of the bench runs.

usage: sweep_walk_judge.py [--expected-fail RUN:TEXT] LOG...

Each log must end its bench with BENCH PASS, or with a BENCH FAIL whose text
holds the expected text of its run, and carry the monitor's verdict. Every
sweep that the monitor saw must have lasted the walk.
"""
import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--expected-fail", action="append", default=[],
                        help="RUN:TEXT, a run whose bench may stop on this failure")
    options = parser.parse_args()
    expected = {}
    for item in options.expected_fail:
        run, _, text = item.partition(":")
        if not text:
            sys.exit(f"sweep_walk_judge: no text in --expected-fail {item}")
        expected[run] = text

    failures = []
    total = 0
    cut = []
    for name in options.logs:
        path = pathlib.Path(name)
        if not path.is_file():
            failures.append(f"{name}: no log")
            continue
        run = path.stem
        text = path.read_text(errors="replace")
        verdict = re.search(r"^SWEEP WALK (PASS|FAIL): (.*)$", text, re.M)
        if verdict is None:
            failures.append(f"{run}: no verdict of the monitor")
            continue
        if verdict.group(1) == "PASS":
            count = re.match(r"(\d+) sweeps", verdict.group(2))
            if count is None:
                failures.append(f"{run}: unread verdict '{verdict.group(2)}'")
                continue
            sweeps = int(count.group(1))
        elif verdict.group(2).startswith("no completed sweep was seen"):
            sweeps = 0
        else:
            failures.append(f"{run}: {verdict.group(2)}")
            continue
        total += sweeps

        bench_fail = re.search(r"^BENCH FAIL (.*)$", text, re.M)
        if bench_fail:
            if run in expected and expected[run] in bench_fail.group(1):
                cut.append(f"{run} (bench stopped after {sweeps} sweeps: {bench_fail.group(1)[:80]})")
            else:
                failures.append(f"{run}: BENCH FAIL {bench_fail.group(1)}")
        elif not re.search(r"^BENCH PASS$", text, re.M):
            failures.append(f"{run}: the bench neither passed nor failed")
        print(f"{run}: {sweeps} sweeps, each at least the walk")

    for run in expected:
        if not any(pathlib.Path(name).stem == run for name in options.logs):
            failures.append(f"{run}: the run with an expected failure has no log")
    if total == 0:
        failures.append("no sweep was seen in any run")
    for item in cut:
        print(f"cut short: {item}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{total} sweeps over {len(options.logs)} runs")
    print("SWEEP WALK " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
