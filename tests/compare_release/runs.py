#!/usr/bin/env python3
"""Prints the bench runs that the comparisons with release 2.0 take: both design files' lists, then the
runs that neither list holds."""

import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
EXTRA = ["min_stagger", "period8624", "live_refused", "refused_band3"]

runs = []
for design in ("das_band", "das_top"):
    path = ROOT / "designs" / f"{design}.json"
    for entry in json.loads(path.read_text())["bench"]["plusargs"]:
        words = entry.split()
        if len(words) != 1 or not words[0].startswith("+test="):
            sys.exit(f"{path}: bench run '{entry}' is not a plain +test=NAME")
        runs.append(words[0][len("+test="):])
for name in runs + EXTRA:
    if not (ROOT / "tests" / "cases" / name / "case.hex").is_file():
        sys.exit(f"no case for the bench run {name}")
print(" ".join(dict.fromkeys(runs + EXTRA)))
