#!/usr/bin/env python3
"""Compares two files of das_top and das_band outputs from compare_probe.sv, clock by clock and port by port."""

import argparse
import re
import sys

SHOWN = 3
VALUE = re.compile(r"[0-9a-fA-FxXzZ]+")


class Outputs:
    """A probe file: the column names of each line kind, then one group of lines a clock."""

    def __init__(self, path):
        self.path = path
        self.names = {}
        self.clocks = []
        with open(path) as stream:
            lines = stream.read().splitlines()
        if not lines:
            raise SystemExit(f"{path} is empty")
        group = []
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if fields and fields[0] == "ports":
                if group or self.clocks:
                    self.fail(number, "port line after the first clock")
                self.declare(number, fields)
                continue
            kind, clock, label, values = self.parse(number, line, fields)
            if clock == len(self.clocks) + 1 and group:
                self.clocks.append(group)
                group = []
            if clock != len(self.clocks):
                self.fail(number, f"clock {clock} out of order")
            group.append((label, kind, values))
        if group:
            self.clocks.append(group)
        if not self.clocks:
            raise SystemExit(f"{path} holds no clock")
        labels = [label for label, _, _ in self.clocks[0]]
        for clock, group in enumerate(self.clocks):
            if [label for label, _, _ in group] != labels:
                raise SystemExit(f"{path}: clock {clock} has the lines {[label for label, _, _ in group]}, "
                                 f"clock 0 has {labels}")

    def fail(self, number, reason):
        raise SystemExit(f"{self.path} line {number}: {reason}")

    def declare(self, number, fields):
        if len(fields) < 4 or fields[2] != "clock" or fields[1] in self.names or len(set(fields)) != len(fields):
            self.fail(number, "unparsed port line")
        self.names[fields[1]] = fields[2:]

    def parse(self, number, line, fields):
        """A line's kind, clock, label (top, or copy N) and port values; anything else fails."""
        if not fields or fields[0] not in self.names:
            self.fail(number, f"unparsed line '{line[:60]}'")
        kind = fields[0]
        names = self.names[kind]
        if len(fields) != len(names) + 1 or not fields[1].isdigit():
            self.fail(number, f"unparsed line '{line[:60]}'")
        keys = 2 if names[1] == "copy" else 1
        if keys == 2 and not fields[2].isdigit():
            self.fail(number, f"unparsed line '{line[:60]}'")
        values = fields[1 + keys:]
        if not all(VALUE.fullmatch(value) for value in values):
            self.fail(number, f"unparsed line '{line[:60]}'")
        label = f"copy {fields[2]}" if keys == 2 else kind
        return kind, int(fields[1]), label, dict(zip(names[keys:], values))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("release", help="outputs of the release's RTL")
    parser.add_argument("candidate", help="outputs of the RTL or netlist under test")
    parser.add_argument("--ignore", action="append", default=[], metavar="PORT",
                        help="a port left out of the comparison, in every line kind that has it (repeatable)")
    args = parser.parse_args()

    release = Outputs(args.release)
    candidate = Outputs(args.candidate)
    if candidate.names != release.names:
        raise SystemExit("the two files name different ports")
    if [label for label, _, _ in candidate.clocks[0]] != [label for label, _, _ in release.clocks[0]]:
        raise SystemExit("the two files hold different lines in a clock")
    ports = {name for names in release.names.values() for name in names}
    unknown = [name for name in args.ignore if name not in ports]
    if unknown:
        raise SystemExit(f"no port {', '.join(unknown)} in the files")

    # Differences, with the first few of the copies and of the top shown apart
    differing = 0
    changed_ports = []
    first = {"copies": [], "top": []}
    for clock, (old_group, new_group) in enumerate(zip(release.clocks, candidate.clocks)):
        changed = False
        for (label, kind, old), (_, _, new) in zip(old_group, new_group):
            kept = [name for name in old if name not in args.ignore and old[name] != new[name]]
            if not kept:
                continue
            changed = True
            for name in kept:
                if name not in changed_ports:
                    changed_ports.append(name)
            shown = first["copies" if kind == "band" else "top"]
            if len(shown) < SHOWN:
                changes = ", ".join(f"{name} {old[name]} -> {new[name]}" for name in kept)
                shown.append(f"clock {clock} {label}: {changes}")
        differing += changed

    total = len(release.clocks)
    length = len(candidate.clocks)
    left_out = f" but {', '.join(args.ignore)}" if args.ignore else ""
    if not differing and length == total:
        print(f"{total} clocks, every output of das_top and of the four copies equal{left_out}")
        return 0
    summary = f"outputs differ in {differing} of {min(total, length)} clocks"
    if length != total:
        summary += f", and the run takes {length} clocks against the release's {total}"
    print(summary)
    if changed_ports:
        print(f"ports that differ: {', '.join(changed_ports)}")
    if first["copies"] or first["top"]:
        print("first differences (release -> under test):")
        for line in first["copies"] + first["top"]:
            print(f"  {line}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
