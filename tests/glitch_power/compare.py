#!/usr/bin/env python3
"""Power of the partition's copy 0 and of the top's own logic with and without delays in simulation."""

import argparse
import json
import sys

GROUPS = ("Sequential", "Combinational", "Clock", "Macro")


def read(path):
    with open(path) as stream:
        groups = json.load(stream)
    with open(path + ".pins") as stream:
        annotated, unannotated = (int(word) for word in stream.read().split())
    return groups, annotated, unannotated


def units(path):
    """Total power in mW per unit of the partition, by the instance path that starts each cell's name."""
    with open(path) as stream:
        cells = json.load(stream)
    totals = {}
    for cell in cells:
        name = cell["name"]
        unit = name.split(".", 1)[0] if name.startswith("u_") and "." in name else "other"
        totals[unit] = totals.get(unit, 0.0) + 1e3 * cell["total"]
    return totals


def level(name, zero_path, delays_path):
    """Prints one level's figures; returns the power without and with delays in mW, or None."""
    runs = {}
    for run, path in (("without delays", zero_path), ("with delays", delays_path)):
        try:
            runs[run] = read(path)
        except (OSError, ValueError, KeyError) as error:
            print(f"glitch-power: FAIL, {name}, {path}: {error}")
            return None

    failed = False
    for run, (groups, annotated, unannotated) in runs.items():
        if annotated == 0 or unannotated != 0:
            print(f"glitch-power: FAIL, {name} {run}: {annotated} pins with activity from the dump, "
                  f"{unannotated} without")
            failed = True
        total = groups["Total"]
        print(f"glitch-power: {name} {run}: total {1e3 * total['total']:.3f} mW (internal "
              f"{1e3 * total['internal']:.3f}, switching {1e3 * total['switching']:.3f}), {annotated} pins "
              f"from the dump")
    if failed:
        return None

    zero = runs["without delays"][0]
    delays = runs["with delays"][0]
    for group in GROUPS:
        before, after = 1e3 * zero[group]["total"], 1e3 * delays[group]["total"]
        print(f"glitch-power: {name} {group.lower()}: {before:.3f} -> {after:.3f} mW")
    before, after = 1e3 * zero["Total"]["total"], 1e3 * delays["Total"]["total"]
    print(f"glitch-power: {name}: delays add {after - before:.3f} mW, {100 * (after / before - 1):+.1f}% of the "
          f"power without them")
    return before, after


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--band-level", default="das_band", help="the product's partition (das_band)")
    parser.add_argument("--top-level", default="das_top", help="the product's top (das_top)")
    parser.add_argument("band_zero", help="partition power report (json) from the dump without delays")
    parser.add_argument("band_delays", help="partition power report (json) from the dump with delays")
    parser.add_argument("top_zero", help="top power report (json) from the dump without delays")
    parser.add_argument("top_delays", help="top power report (json) from the dump with delays")
    args = parser.parse_args()
    partition = args.band_level

    band = level(f"{partition} copy 0", args.band_zero, args.band_delays)
    top = level(f"{args.top_level} own", args.top_zero, args.top_delays)
    if band is None or top is None:
        return 1

    # Units of the partition by the power that delays add, cells outside a unit (the flow's buffers and
    # the partition's own glue) as other
    try:
        before, after = units(args.band_zero + ".instances"), units(args.band_delays + ".instances")
    except (OSError, ValueError, KeyError) as error:
        print(f"glitch-power: FAIL, {partition} cells: {error}")
        return 1
    if abs(sum(before.values()) - band[0]) > 0.01 or abs(sum(after.values()) - band[1]) > 0.01:
        print(f"glitch-power: FAIL, {partition} cells do not add up to the partition's total")
        return 1
    for unit in sorted(after, key=lambda unit: before.get(unit, 0.0) - after[unit]):
        print(f"glitch-power: {partition} copy 0 {unit}: {before.get(unit, 0.0):.3f} -> {after[unit]:.3f} mW")

    # Every copy is counted as copy 0
    added = 4 * (band[1] - band[0]) + (top[1] - top[0])
    print(f"glitch-power: block, four copies as copy 0: delays add {added:.3f} mW "
          f"({4 * band[0] + top[0]:.3f} -> {4 * band[1] + top[1]:.3f} mW)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
