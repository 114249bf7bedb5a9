#!/usr/bin/env python3
"""Counts the scan flops of a netlist that the chains must hold.

Every sg13g2_sdf* cell counts but an unused spare flip-flop of the floorplan's spare
clusters (flow/common/spare.tcl): one named spare_* whose CLK is on a net that a tie
cell drives. A spare that an ECO has put to use, with a real clock, counts like any register.
Prints the count alone, or with --describe a line on the spares.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
SPARE_PREFIX = "spare_"
TIE_PINS = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}


def instances(text):
    """(cell, name, {pin: net}) of every standard cell instance"""
    for cell, name, body in INSTANCE.findall(text):
        yield cell, name.strip(), {pin: net.strip() for pin, net in PIN.findall(body)}


def scan_flops(text):
    """The scan flops that the chains must hold, as (name, pins), the unused spares and the used spares"""
    tie_nets = set()
    flops = []
    for cell, name, pins in instances(text):
        if cell in TIE_PINS and TIE_PINS[cell] in pins:
            tie_nets.add(pins[TIE_PINS[cell]])
        elif cell.startswith("sg13g2_sdf"):
            flops.append((name, pins))
    chained, unused, used = [], [], []
    for name, pins in flops:
        spare = name.lstrip("\\").startswith(SPARE_PREFIX)
        if spare and pins.get("CLK") in tie_nets:
            unused.append(name)
            continue
        chained.append((name, pins))
        if spare:
            used.append(name)
    return chained, unused, used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--describe", action="store_true")
    args = parser.parse_args()
    chained, unused, used = scan_flops(open(args.netlist).read())
    if args.describe:
        print(f"{len(chained)} scan flops to hold on chains, {len(used)} of them used spares; "
              f"{len(unused)} unused spares with a tied clock aside")
    else:
        print(len(chained))


if __name__ == "__main__":
    sys.exit(main())
