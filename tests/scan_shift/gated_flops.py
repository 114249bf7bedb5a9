#!/usr/bin/env python3
"""Counts the scan flops of a netlist whose clock comes through a clock gate.
Unused spare flip-flops, which hold no chain place (scan_flops.py), are left out."""

import argparse
import sys

from scan_flops import instances, scan_flops

PASSING = ("sg13g2_buf_", "sg13g2_inv_")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()

    text = open(args.netlist).read()
    driver = {}
    flops = []
    gates = 0
    chained, unused, used = scan_flops(text)
    for name, pins in chained:
        if "CLK" not in pins:
            sys.exit(f"gated-flops: no clock pin on {name}")
        flops.append(pins["CLK"])
    for cell, name, pins in instances(text):
        if cell.startswith("sg13g2_slgcp"):
            gates += 1
            driver[pins["GCLK"]] = ("gate", pins["CLK"])
        elif cell.startswith(PASSING):
            output = pins.get("X", pins.get("Y"))
            driver[output] = ("pass", pins["A"])
    if not flops:
        sys.exit(f"gated-flops: no scan flop in {args.netlist}")

    # Each clock net back to a gate or to a net that no buffer drives
    behind = {}

    def gated(net):
        seen = []
        while net not in behind:
            kind, source = driver.get(net, (None, None))
            if kind is None:
                result = False
                break
            if kind == "gate":
                result = True
                break
            seen.append(net)
            net = source
        else:
            result = behind[net]
        for step in seen:
            behind[step] = result
        return result

    count = sum(gated(net) for net in flops)
    print(f"{count} of {len(flops)} scan flops are clocked through {gates} clock gates")


if __name__ == "__main__":
    main()
