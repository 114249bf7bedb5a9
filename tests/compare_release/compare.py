#!/usr/bin/env python3
"""Compares two files of das_band outputs from compare_probe.sv, clock by clock and port by port."""

import argparse
import sys

SHOWN = 5


def read(path):
    with open(path) as stream:
        header = stream.readline().split()
        if not header:
            raise SystemExit(f"{path} is empty")
        return header, stream.readlines()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("release", help="outputs of release 1.0's RTL")
    parser.add_argument("candidate", help="outputs of the RTL or netlist under test")
    parser.add_argument("--ignore", action="append", default=[], metavar="PORT",
                        help="a port left out of the comparison (repeatable)")
    args = parser.parse_args()

    names, release = read(args.release)
    other_names, candidate = read(args.candidate)
    if other_names != names:
        raise SystemExit("the two files name different ports")
    if not release or not candidate:
        raise SystemExit("no clock in one of the files")
    unknown = [name for name in args.ignore if name not in names[2:]]
    if unknown:
        raise SystemExit(f"no port {', '.join(unknown)} in the files")
    kept = [index for index, name in enumerate(names) if name not in args.ignore]
    release = [" ".join(line.split()[i] for i in kept) for line in release]
    candidate = [" ".join(line.split()[i] for i in kept) for line in candidate]
    names = [names[i] for i in kept]

    clocks = set()
    first = []
    for old, new in zip(release, candidate):
        if old == new:
            continue
        old_fields = old.split()
        new_fields = new.split()
        clocks.add(old_fields[0])
        if len(first) < SHOWN:
            changes = [f"{name} {a} -> {b}" for name, a, b in zip(names[2:], old_fields[2:], new_fields[2:]) if a != b]
            first.append(f"clock {old_fields[0]} copy {old_fields[1]}: {', '.join(changes)}")

    total = len(release) // 4
    left_out = f" but {', '.join(args.ignore)}" if args.ignore else ""
    if not clocks and len(release) == len(candidate):
        print(f"{total} clocks, every output of the four copies equal{left_out}")
        return 0
    summary = f"outputs differ in {len(clocks)} of {min(len(release), len(candidate)) // 4} clocks"
    if len(release) != len(candidate):
        summary += f", and the run takes {len(candidate) // 4} clocks against the release's {total}"
    print(summary)
    if first:
        print("first differences (release -> under test):")
        for line in first:
            print(f"  {line}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
