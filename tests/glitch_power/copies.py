#!/usr/bin/env python3
"""Totals of each measured copy and of the top's own logic, with their SRAM group, and the block's."""

import argparse
import json
import os
import sys

RUNS = (("zero", "whole"), ("delays", "whole"), ("zero", "steady"), ("delays", "steady"))


class CopiesError(Exception):
    pass


def figures(folder, session):
    """Total and SRAM group in mW of one session, in the order of RUNS."""
    memories = set()
    with open(os.path.join(folder, f"zero.{session}.cells.tsv")) as stream:
        for line in stream:
            words = line.rstrip("\n").split("\t")
            if len(words) == 3 and words[2] == "sram":
                memories.add(words[0].replace("\\", ""))
    if not memories:
        raise CopiesError(f"no memory in zero.{session}.cells.tsv")
    totals, srams = [], []
    for run, window in RUNS:
        path = os.path.join(folder, f"{run}.{session}.{window}.json")
        with open(path) as stream:
            totals.append(1e3 * json.load(stream)["Total"]["total"])
        with open(path + ".instances") as stream:
            cells = [cell for cell in json.load(stream) if cell["name"].replace("\\", "") in memories]
        if len(cells) != len(memories):
            raise CopiesError(f"{path}.instances holds {len(cells)} of the {len(memories)} memories")
        srams.append(1e3 * sum(float(cell["total"]) for cell in cells))
    return totals, srams


def line(values):
    return (f"whole run {values[0]:.3f} mW without delays, {values[1]:.3f} with; "
            f"steady window {values[2]:.3f} without, {values[3]:.3f} with")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--band-level", default="das_band", help="the product's partition (das_band)")
    parser.add_argument("--top-level", default="das_top", help="the product's top (das_top)")
    parser.add_argument("folder", help="the glitch power run's output folder")
    parser.add_argument("copies", nargs="+", type=int, help="the copies measured (0 to 3)")
    args = parser.parse_args()

    try:
        measured = {}
        for copy in sorted(set(args.copies)):
            session = args.band_level if copy == 0 else f"{args.band_level}_u{copy}"
            measured[copy] = figures(args.folder, session)
        top = figures(args.folder, args.top_level)
    except (OSError, KeyError, ValueError, CopiesError) as error:
        print(f"glitch-power: FAIL, {error}")
        return 1

    for copy, (totals, srams) in measured.items():
        print(f"glitch-power: {args.band_level} copy {copy}: {line(totals)}")
        print(f"glitch-power: {args.band_level} copy {copy} SRAM group: {line(srams)}")
    print(f"glitch-power: {args.top_level} own logic: {line(top[0])}")
    print(f"glitch-power: {args.top_level} own logic SRAM group: {line(top[1])}")

    # The block only when every copy was measured
    if sorted(measured) == [0, 1, 2, 3]:
        block = [sum(measured[copy][0][index] for copy in measured) + top[0][index] for index in range(4)]
        srams = [sum(measured[copy][1][index] for copy in measured) + top[1][index] for index in range(4)]
        worst = max(measured, key=lambda copy: measured[copy][0][3])
        print(f"glitch-power: block: {line(block)}")
        print(f"glitch-power: block SRAM group: {line(srams)}")
        print(f"glitch-power: worst copy on the steady window with delays: copy {worst}, "
              f"{measured[worst][0][3]:.3f} mW")
    else:
        print("glitch-power: no block figure, since GLITCH_COPIES did not give copies 1 to 3")
    return 0


if __name__ == "__main__":
    sys.exit(main())
