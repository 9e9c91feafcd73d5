#!/usr/bin/env python3
"""Prints the plusargs of one bench run of design.json, by its index."""
import json
import sys

runs = json.load(open("design.json"))["bench"]["plusargs"]
index = int(sys.argv[1])
if not 0 <= index < len(runs):
    sys.exit(f"bench_plusargs: no run {index} among {len(runs)}")
print(runs[index])
