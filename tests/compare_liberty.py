#!/usr/bin/env python3
"""Compare two copies of a standard-cell Liberty corner by corner."""

import argparse
import collections
import pathlib
import re
import statistics
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+')
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
          "rise_constraint", "fall_constraint")
CAPACITANCES = ("capacitance", "rise_capacitance", "fall_capacitance")
RANGES = ("rise_capacitance_range", "fall_capacitance_range")
LIMITS = ("max_capacitance", "max_transition", "min_capacitance", "max_fanout")


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse(path):
    items = tokens(pathlib.Path(path).read_text())
    position = 0

    def group_body(group):
        nonlocal position
        while items[position] != "}":
            name = items[position]
            position += 1
            if items[position] == ":":
                value = []
                position += 1
                while items[position] != ";":
                    value.append(items[position].strip('"'))
                    position += 1
                position += 1
                group.attributes[name] = " ".join(value)
                continue
            if items[position] != "(":
                raise SystemExit(f"{path}: cannot read '{name} {items[position]}'")
            position += 1
            args = []
            while items[position] != ")":
                if items[position] != ",":
                    args.append(items[position].strip('"'))
                position += 1
            position += 1
            if items[position] == "{":
                position += 1
                child = Group(name, args)
                group_body(child)
                position += 1
                group.children.append(child)
            else:
                if items[position] == ";":
                    position += 1
                group.attributes.setdefault(name, args)
        return group

    if items[0] != "library":
        raise SystemExit(f"{path}: no library group")
    position = 5
    return group_body(Group("library", [items[2]]))


def numbers(args):
    return [float(value) for arg in args for value in arg.replace(",", " ").split()]


def arcs(pin):
    found = collections.defaultdict(list)
    for timing in pin.find("timing"):
        key = tuple(timing.attributes.get(name, "") for name in
                    ("related_pin", "timing_type", "timing_sense", "when"))
        found[key].append(timing)
    return found


def compare(kit_path, platform_path):
    kit = parse(kit_path)
    platform = parse(platform_path)
    kit_cells = {cell.args[0]: cell for cell in kit.find("cell")}
    platform_cells = {cell.args[0]: cell for cell in platform.find("cell")}
    common = sorted(set(kit_cells) & set(platform_cells))
    result = {
        "kit": kit, "platform": platform,
        "kit_only": sorted(set(kit_cells) - set(platform_cells)),
        "platform_only": sorted(set(platform_cells) - set(kit_cells)),
        "common": common,
        "area": [], "function": [], "capacitance": [], "range": [], "limit": [], "table": collections.defaultdict(list),
        "table_shape": 0, "arcs_missing": 0,
    }
    for name in common:
        kit_cell, platform_cell = kit_cells[name], platform_cells[name]
        if kit_cell.attributes.get("area") != platform_cell.attributes.get("area"):
            result["area"].append(name)
        kit_pins = {pin.args[0]: pin for pin in kit_cell.find("pin")}
        platform_pins = {pin.args[0]: pin for pin in platform_cell.find("pin")}
        for pin_name in sorted(set(kit_pins) & set(platform_pins)):
            kit_pin, platform_pin = kit_pins[pin_name], platform_pins[pin_name]
            for attribute in CAPACITANCES:
                if attribute in kit_pin.attributes and attribute in platform_pin.attributes:
                    old = float(kit_pin.attributes[attribute])
                    new = float(platform_pin.attributes[attribute])
                    result["capacitance"].append((f"{name}/{pin_name} {attribute}", old, new))
            if kit_pin.attributes.get("function") != platform_pin.attributes.get("function"):
                result["function"].append(f"{name}/{pin_name}")
            for attribute in RANGES:
                if attribute in kit_pin.attributes and attribute in platform_pin.attributes:
                    result["range"].append((f"{name}/{pin_name} {attribute}",
                                            numbers(kit_pin.attributes[attribute]),
                                            numbers(platform_pin.attributes[attribute])))
            for attribute in LIMITS:
                old = kit_pin.attributes.get(attribute)
                new = platform_pin.attributes.get(attribute)
                if old != new:
                    result["limit"].append((f"{name}/{pin_name} {attribute}", old, new))
            kit_arcs, platform_arcs = arcs(kit_pin), arcs(platform_pin)
            for key in set(kit_arcs) | set(platform_arcs):
                if len(kit_arcs.get(key, [])) != len(platform_arcs.get(key, [])):
                    result["arcs_missing"] += 1
                    continue
                for kit_timing, platform_timing in zip(kit_arcs[key], platform_arcs[key]):
                    for table in TABLES:
                        kit_table = kit_timing.find(table)
                        platform_table = platform_timing.find(table)
                        if not kit_table or not platform_table:
                            continue
                        old = numbers(kit_table[0].attributes["values"])
                        new = numbers(platform_table[0].attributes["values"])
                        same_index = all(kit_table[0].attributes.get(index) == platform_table[0].attributes.get(index)
                                         for index in ("index_1", "index_2"))
                        if len(old) != len(new) or not same_index:
                            result["table_shape"] += 1
                            continue
                        label = f"{name} {key[0]}->{pin_name} {table}"
                        result["table"][table].append((label, old, new))
    return result


def summary(corner, result):
    lines = [f"corner {corner}"]
    for attribute in ("revision", "date", "default_max_transition", "default_max_capacitance",
                      "default_max_fanout", "default_input_pin_cap"):
        old = result["kit"].attributes.get(attribute)
        new = result["platform"].attributes.get(attribute)
        mark = "" if old == new else "   differs"
        lines.append(f"  library {attribute}: kit {old}, platform {new}{mark}")
    lines.append(f"  cells: kit {len(result['common']) + len(result['kit_only'])}, "
                 f"platform {len(result['common']) + len(result['platform_only'])}, "
                 f"in both {len(result['common'])}")
    lines.append(f"  only in the kit: {' '.join(result['kit_only']) or 'none'}")
    lines.append(f"  only in the platform: {' '.join(result['platform_only']) or 'none'}")
    lines.append(f"  cell areas that differ: {len(result['area'])}")
    lines.append(f"  pin functions that differ: {len(result['function'])}")

    caps = result["capacitance"]
    changed = [(label, old, new) for label, old, new in caps if old != new]
    lines.append(f"  pin capacitances: {len(caps)} compared, {len(changed)} differ")
    if changed:
        worst = max(changed, key=lambda item: abs(item[2] - item[1]))
        relative = [abs(new - old) / old for _, old, new in changed if old]
        total_old = sum(old for _, old, _ in caps)
        total_new = sum(new for _, _, new in caps)
        lines.append(f"    largest: {worst[0]} kit {worst[1] * 1000:.2f} fF, platform {worst[2] * 1000:.2f} fF")
        lines.append(f"    relative difference: median {statistics.median(relative) * 100:.1f}%, "
                     f"largest {max(relative) * 100:.1f}%")
        lines.append(f"    sum over all pins: platform / kit = {total_new / total_old:.4f}")

    ranges = result["range"]
    changed = [(label, old, new) for label, old, new in ranges if old != new]
    lines.append(f"  capacitance ranges: {len(ranges)} compared, {len(changed)} differ")
    if ranges:
        for copy, index in (("kit", 1), ("platform", 2)):
            spread = [(entry[index][1] - entry[index][0]) / entry[index][1] for entry in ranges]
            total_max = sum(entry[index][1] for entry in ranges)
            lines.append(f"    {copy}: spread (max - min) / max median {statistics.median(spread) * 100:.1f}%, "
                         f"largest {max(spread) * 100:.1f}%, sum of maxima {total_max * 1000:.1f} fF")
        worst = max(ranges, key=lambda entry: entry[1][1] - entry[2][1])
        lines.append(f"    largest upper bound above the platform's: {worst[0]} kit {worst[1][1] * 1000:.2f} fF, "
                     f"platform {worst[2][1] * 1000:.2f} fF")

    limits = result["limit"]
    lines.append(f"  pin limits that differ: {len(limits)}")
    for label, old, new in limits[:4]:
        lines.append(f"    {label}: kit {old}, platform {new}")

    retimed = sorted({label.split()[0] for entries in result["table"].values()
                      for label, old, new in entries if old != new})
    lines.append(f"  cells with a table that differs: {len(retimed)} ({' '.join(retimed)})")
    lines.append(f"  timing arcs present in one copy only: {result['arcs_missing']}, "
                 f"tables of another shape or index: {result['table_shape']}")
    for table in TABLES:
        entries = result["table"].get(table, [])
        if not entries:
            continue
        differing = [entry for entry in entries if entry[1] != entry[2]]
        deltas = [new - old for _, olds, news in entries for old, new in zip(olds, news)]
        ratios = [sum(news) / sum(olds) for _, olds, news in entries if sum(olds)]
        worst = max(entries, key=lambda entry: max(abs(n - o) for o, n in zip(entry[1], entry[2])))
        worst_delta = max((n - o for o, n in zip(worst[1], worst[2])), key=abs)
        lines.append(f"  {table}: {len(entries)} tables, {len(differing)} differ; "
                     f"entries platform - kit: mean {statistics.mean(deltas) * 1000:+.2f} ps, "
                     f"largest {worst_delta * 1000:+.1f} ps ({worst[0]}); "
                     f"table sum platform / kit median {statistics.median(ratios):.4f}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's standard-cell Liberty")
    parser.add_argument("--platform", required=True, help="folder of the flow platform's copy")
    parser.add_argument("--corner", action="append", required=True,
                        help="corner as the file names end, for example slow_1p08V_125C")
    args = parser.parse_args()
    for corner in args.corner:
        name = f"sg13g2_stdcell_{corner}.lib"
        result = compare(pathlib.Path(args.kit) / name, pathlib.Path(args.platform) / name)
        print("\n".join(summary(corner, result)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
