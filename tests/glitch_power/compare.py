#!/usr/bin/env python3
"""Power of das_band copy 0 with and without delays in simulation, from the two power sessions."""

import argparse
import json
import sys


def read(prefix):
    with open(prefix) as stream:
        groups = json.load(stream)
    with open(prefix + ".pins") as stream:
        annotated, unannotated = (int(word) for word in stream.read().split())
    return groups, annotated, unannotated


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("zero", help="power report (json) from the dump without delays")
    parser.add_argument("delays", help="power report (json) from the dump with delays")
    args = parser.parse_args()

    runs = {}
    for name, path in (("without delays", args.zero), ("with delays", args.delays)):
        try:
            runs[name] = read(path)
        except (OSError, ValueError, KeyError) as error:
            print(f"glitch-power: FAIL, {path}: {error}")
            return 1

    status = 0
    for name, (groups, annotated, unannotated) in runs.items():
        if annotated == 0 or unannotated != 0:
            print(f"glitch-power: FAIL, {name}: {annotated} pins with activity from the dump, {unannotated} without")
            status = 1
        total = groups["Total"]
        print(f"glitch-power: {name}: total {1e3 * total['total']:.3f} mW (internal {1e3 * total['internal']:.3f}, "
              f"switching {1e3 * total['switching']:.3f}), {annotated} pins from the dump")
    if status:
        return status

    zero = runs["without delays"][0]
    delays = runs["with delays"][0]
    for group in ("Sequential", "Combinational", "Clock", "Macro"):
        before, after = 1e3 * zero[group]["total"], 1e3 * delays[group]["total"]
        print(f"glitch-power: {group.lower()}: {before:.3f} -> {after:.3f} mW")
    before, after = zero["Total"]["total"], delays["Total"]["total"]
    print(f"glitch-power: delays add {1e3 * (after - before):.3f} mW, {100 * (after / before - 1):+.1f}% of the power without them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
