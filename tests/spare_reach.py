#!/usr/bin/env python3
"""Reach of the spare clusters of a level's final DEF.

Every logic cell must lie within LIMIT um (Manhattan, centre to centre) of a full
spare cluster, the distance to a cluster being the largest distance to any of its
cells. A logic cell is a standard cell of LEF class CORE, not a fill, tie or antenna
diode cell and not a spare (spare_*); macros, hardened copies and spacers are aside. A
cluster is the cells of one spare_cNN_ prefix, ties aside, and it is full when it holds
the whole mix of kinds and every one is still unused: each of its nets is a tie net or
a net of its own pin alone (a spare flip-flop thus has its clock on a tie net).
"""

import argparse
import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_floorplan import read_def  # noqa: E402

SPARE = re.compile(r"^spare_c(\d+)_(\w+)$")
TIE_PINS = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
LIMIT_UM = 150.0


def read_lefs(paths):
    """Size and class (with its subclass) of every LEF macro"""
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS":
                classes[macro] = " ".join(words[1:])
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, classes


def is_tie(master):
    return master in TIE_PINS


def is_logic(name, master, classes):
    """Any standard cell that carries function or drives a net, buffers included"""
    if classes.get(master) != "CORE":
        return False
    if master.startswith(("sg13g2_fill_", "sg13g2_tie")) or master == "sg13g2_antennanp":
        return False
    return not name.startswith("spare_")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True, help="a level's final DEF, with its spares")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--level", help="name in the report (default: the DEF's design)")
    parser.add_argument("--limit", type=float, default=LIMIT_UM, help=f"largest distance allowed, um ({LIMIT_UM:g})")
    parser.add_argument("--drop-cluster", action="append", type=int, default=[], metavar="NN",
                        help="take cluster spare_cNN as gone (to see the check fail)")
    args = parser.parse_args()

    sizes, classes = read_lefs(args.lef)
    text_head = pathlib.Path(args.def_file).open().read(4096)
    design = re.search(r"^DESIGN (\S+)", text_head, re.M)
    level = args.level or (design.group(1) if design else args.def_file)
    units, die, components, pins, nets, rows = read_def(args.def_file)

    # A master that no LEF gives (a hardened copy without its abstract) is aside; a spare's must be there
    unknown = collections.Counter(c[0] for c in components.values() if c[0] not in sizes)
    if any(SPARE.match(name) for name, c in components.items() if c[0] in unknown):
        print(f"spare-reach {level}: FAIL, spare masters without a LEF size: {sorted(unknown)[:4]}")
        return 1
    if unknown:
        print(f"spare-reach {level}: aside without a LEF: "
              + ", ".join(f"{count} {master}" for master, count in sorted(unknown.items())))

    def centre(name):
        master, x, y, orient = components[name]
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width / 2, y + height / 2

    # Nets of each instance, and the nets that a tie drives
    tie_nets = set()
    nets_of = collections.defaultdict(set)
    for net, members in nets.items():
        for inst, pin in members:
            if inst == "PIN":
                continue
            nets_of[inst].add(net)
            if TIE_PINS.get(components.get(inst, ("",))[0]) == pin:
                tie_nets.add(net)

    def unused(name):
        return all(net in tie_nets or all(inst == name for inst, _ in nets[net]) for net in nets_of[name])

    # Clusters
    clusters = collections.defaultdict(dict)
    for name, (master, x, y, orient) in components.items():
        match = SPARE.match(name)
        if match and not is_tie(master):
            clusters[int(match.group(1))][match.group(2)] = name
    mix = sorted({kind for cells in clusters.values() for kind in cells})
    dropped = sorted(set(args.drop_cluster) & set(clusters))
    for number in dropped:
        del clusters[number]
    full, partial, unused_count, used = {}, [], collections.Counter(), []
    for number, cells in sorted(clusters.items()):
        free = {kind: name for kind, name in cells.items() if unused(name)}
        for kind, name in free.items():
            unused_count[(re.sub(r"\d+$", "", kind), components[name][0])] += 1
        used.extend(name for kind, name in cells.items() if kind not in free)
        if len(free) == len(mix):
            full[number] = [centre(name) for name in free.values()]
        else:
            partial.append(number)
    print(f"spare-reach {level}: {len(clusters)} clusters of {len(mix)} kinds of cell (ties aside), {len(full)} full"
          + (f", {len(partial)} partial ({', '.join(f'c{n:02d}' for n in partial)})" if partial else "")
          + (f"; {', '.join(f'c{n:02d}' for n in dropped)} dropped" if dropped else ""))
    print(f"spare-reach {level}: unused spares by kind: "
          + ", ".join(f"{kind} {count} ({master})" for (kind, master), count in sorted(unused_count.items()))
          + f"; {sum(unused_count.values())} in all, {len(used)} used")

    # The largest Manhattan distance from a point to a cluster's cells is, over the four
    # diagonal directions (a, b), a x + b y less the least a sx + b sy of the cells.
    reach = {number: [min(a * sx + b * sy for sx, sy in points) for a in (1, -1) for b in (1, -1)]
             for number, points in full.items()}
    directions = [(a, b) for a in (1, -1) for b in (1, -1)]
    logic = [name for name, c in components.items() if c[1] is not None and is_logic(name, c[0], classes)]
    if not logic:
        print(f"spare-reach {level}: FAIL, no logic cell found")
        return 1
    if not full:
        print(f"spare-reach {level}: FAIL, no full cluster for {len(logic)} logic cells")
        return 1
    worst = (-1.0, None, None)
    for name in logic:
        x, y = centre(name)
        nearest = min((max(a * x + b * y - low for (a, b), low in zip(directions, lows)), number)
                      for number, lows in reach.items())
        if nearest[0] > worst[0]:
            worst = (nearest[0], name, nearest[1])
    distance, name, number = worst
    x, y = centre(name)
    verdict = distance <= args.limit
    print(f"spare-reach {level}: {len(logic)} logic cells; largest distance to the nearest full cluster "
          f"{distance:.1f} um, from {name} ({components[name][0]}) at ({x:.2f}, {y:.2f}) to spare_c{number:02d}, "
          f"limit {args.limit:g} um")
    print(f"spare-reach {level}: {'PASS' if verdict else 'FAIL'}")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
