#!/usr/bin/env python3
"""Cells of a synthesized netlist by unit: all standard cells, and logic cells as sign-off counts them."""

import argparse
import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from compare_liberty import parse  # noqa: E402

INSTANCE = re.compile(r"^\s+(\S+)\s+\\?(\S+)\s+\($")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}


def cell_kinds(liberty):
    """Buffers pass one input unchanged, ties have no input and a constant output."""
    kinds = {}
    for cell in parse(liberty).find("cell"):
        pins = cell.find("pin")
        inputs = [pin.args[0] for pin in pins if pin.attributes.get("direction") == "input"]
        functions = [pin.attributes.get("function", "").strip("() ")
                     for pin in pins if pin.attributes.get("direction") == "output"]
        if len(inputs) == 1 and functions == inputs:
            kinds[cell.args[0]] = "buffer"
        elif not inputs and functions and all(value in ("0", "1") for value in functions):
            kinds[cell.args[0]] = "tie"
        else:
            kinds[cell.args[0]] = "logic"
    return kinds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty that synthesis read")
    args = parser.parse_args()

    kinds = cell_kinds(args.liberty)
    cells = collections.Counter()
    logic = collections.Counter()
    top = None
    for line in pathlib.Path(args.netlist).read_text().splitlines():
        if line.startswith("module "):
            top = line.split()[1].split("(")[0]
        match = INSTANCE.match(line)
        if not match or match.group(1) in KEYWORDS or match.group(1) not in kinds:
            continue
        name = match.group(2)
        unit = name.split(".")[0] if "." in name else f"({top})"
        cells[unit] += 1
        if kinds[match.group(1)] == "logic":
            logic[unit] += 1

    print(f"{'unit':<16} {'cells':>8} {'logic':>8}")
    for unit in sorted(cells, key=lambda unit: -cells[unit]):
        print(f"{unit:<16} {cells[unit]:>8} {logic[unit]:>8}")
    print(f"{'total':<16} {sum(cells.values()):>8} {sum(logic.values()):>8}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
