#!/usr/bin/env python3
"""Holds the routed top to setup met by the flow's own timing before its ECO.

usage: eco_touch_up.py ECO_REPORT

The ECO's report opens with the setup slack at SS before and after the
threshold-voltage swaps and gives the number of cells swapped. The check
passes only when setup was met before the swaps, so that the ECO is a
touch-up and not what closes timing.
"""
import re
import sys


def fail(message):
    print(f"eco_touch_up: {message}")
    print("ECO TOUCH-UP FAIL")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail(__doc__.split("\n\n")[1])
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        fail(str(error))
    setup = re.search(r"^setup at SS (-?[\d.]+) ps before, (-?[\d.]+) ps after$", text, re.M)
    swapped = re.search(r"^cells swapped: (\d+)$", text, re.M)
    if setup is None or swapped is None:
        fail(f"{sys.argv[1]} gives no setup line or no count of swapped cells")
    before, after = float(setup.group(1)), float(setup.group(2))
    print(f"setup at SS {before:.1f} ps before the ECO and {after:.1f} ps after, {swapped.group(1)} cells swapped")
    if before < 0:
        fail(f"setup is {before:.1f} ps before the ECO, which closes it")
    print("ECO TOUCH-UP PASS")


if __name__ == "__main__":
    main()
