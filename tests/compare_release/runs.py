#!/usr/bin/env python3
"""Prints the bench runs of one product that the comparisons take: both of its design files' lists, then the
runs that neither list holds. The product is das_top (release 2.0, the default) or das_top_4k. With --extra
it prints only the runs that neither list holds."""

import argparse
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# design files, case folder and the runs that neither design file lists
PRODUCTS = {
    "das_top": (("das_band", "das_top"), "cases", ["min_stagger", "period8624", "live_refused", "refused_band3",
                                                   "power_up"]),
    "das_top_4k": (("das_band_4k", "das_top_4k"), "cases_4k", ["min_stagger", "refused_band3", "bins2048", "power_up"]),
}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("product", nargs="?", default="das_top", choices=sorted(PRODUCTS))
parser.add_argument("--extra", action="store_true", help="only the runs that neither design file lists")
args = parser.parse_args()
designs, folder, extra = PRODUCTS[args.product]

runs = []
for design in designs:
    path = ROOT / "designs" / f"{design}.json"
    for entry in json.loads(path.read_text())["bench"]["plusargs"]:
        words = entry.split()
        if len(words) != 1 or not words[0].startswith("+test="):
            sys.exit(f"{path}: bench run '{entry}' is not a plain +test=NAME")
        runs.append(words[0][len("+test="):])
for name in runs + extra:
    if not (ROOT / "tests" / folder / name / "case.hex").is_file():
        sys.exit(f"no case for the bench run {name} in tests/{folder}")
if args.extra:
    print(" ".join(name for name in dict.fromkeys(extra) if name not in runs))
else:
    print(" ".join(dict.fromkeys(runs + extra)))
