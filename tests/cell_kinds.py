#!/usr/bin/env python3
"""Logic cells of a synthesized das_band by unit and kind, from the mapped netlist.

The register names below are those of release 1.0 (commit d60b139).

Every flip-flop is a register. A gate takes the kind of the registers (or ports, or
SRAM pins) that its output reaches before the next flip-flop, by the rules below.
Gates that read a listed select or enable, through buffers and inverters, and the
gate that closes the hold loop of a register with a load enable, count as multiplexers.
Buffers and ties are left out, as tests/count_cells.py leaves them out.
"""

import argparse
import collections
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from compare_liberty import parse  # noqa: E402

INSTANCE = re.compile(r"^\s+(\S+)\s+\\?(\S+)\s+\($")
PIN = re.compile(r"^\s+\.(\w+)\((.*)\)\s*,?\s*$")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;")

# Kind of the gates that feed each register group (unit, base name) or endpoint.
# A gate reaching several kinds goes by the first kind of this order.
ORDER = ["mult_general", "mult_const", "table", "add", "mux", "other"]

DEST = {
    "u_cic": [
        (r"sum_(even|odd)", "add"),
        (r"(delay\d|pair_[ab]|dec_[iq])", "add"),
    ],
    "u_comp_fir": [
        (r"pre", "add"),
        (r"partial", "mult_const"),
        (r"fir_[iq]", "add"),
        (r"line", "mux"),
        (r"operand", "add"),
        (r"old_sum", "mult_general"),
        (r"result", "mult_const"),
        (r"mask", "mux"),
    ],
    "u_cordic": [
        (r"stage_reg", "add"),
        (r"phase", "add"),
    ],
    "u_nco_mix": [
        (r"accum", "add"),
        (r"index[01]", "add"),
        (r"(cos|msin)[01]", "table"),
        (r"[iq][01]$", "mult_general"),
    ],
    "u_phase": [
        (r"clear_count", "add"),
        (r"ref_next_bin", "add"),
        (r"sram", "mux"),
    ],
    "u_realign": [
        (r"(wait_count|bins_left|last_bin|bin)$", "add"),
        (r"tag", "add"),
    ],
    "u_out": [
        (r"result_lane", "add"),
    ],
}

# Nets (register groups, by unit and base name with the bit) whose readers are selects
SELECTS = {
    "u_cic": [r"stage_tag\[\d\]\[17\]", r"stage_tag\[4\]\[14\]", r"restart_wait", r"tag_[ab]\[14\]",
              r"u_nco_mix\.tag_out\[17\]"],
    "u_comp_fir": [r"line_loaded", r"u_cic\.dec_tag\[14\]", r"phase\[1\]", r"line_tag\[14\]"],
    "u_cordic": [],
    "u_nco_mix": [r"u_realign\.tag\[16\]"],
    "u_phase": [r"diff_bin\[(9|10)\]", r"clearing", r"ref_wait"],
    "u_out": [r"u_phase\.diff_bin\[(9|10)\]", r"enable_result"],
}


def cell_classes(liberty):
    classes = {}
    areas = {}
    for cell in parse(liberty).find("cell"):
        name = cell.args[0]
        areas[name] = float(cell.attributes.get("area", ["0"])[0] if isinstance(cell.attributes.get("area"), list)
                            else cell.attributes.get("area", "0"))
        pins = cell.find("pin")
        inputs = [pin.args[0] for pin in pins if pin.attributes.get("direction") == "input"]
        outputs = [pin for pin in pins if pin.attributes.get("direction") == "output"]
        functions = [pin.attributes.get("function", "").strip("() ") for pin in outputs]
        if cell.find("ff") or cell.find("latch"):
            kind = "register"
        elif "clock_gating_integrated_cell" in cell.attributes or cell.find("statetable"):
            kind = "clock_gate"
        elif len(inputs) == 1 and functions == inputs:
            kind = "buffer"
        elif not inputs and functions and all(value in ("0", "1") for value in functions):
            kind = "tie"
        elif len(inputs) == 1:
            kind = "inverter"
        else:
            kind = "gate"
        classes[name] = (kind, inputs, [pin.args[0] for pin in outputs])
    return classes, areas


def nets_of(text):
    text = text.strip()
    if text.startswith("{"):
        text = text.strip("{} ")
        parts = [part.strip() for part in text.split(",")]
    else:
        parts = [text]
    return [part.lstrip("\\").strip() for part in parts if part and "'" not in part]


def read_netlist(path):
    instances = []
    ports = {}
    current = None
    for line in pathlib.Path(path).read_text().splitlines():
        port = PORT.match(line)
        if port and current is None:
            direction, high, low, name = port.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(int(low), int(high) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            current = {"master": match.group(1), "name": match.group(2), "pins": {}}
            instances.append(current)
            continue
        if current is not None:
            pin = PIN.match(line)
            if pin:
                current["pins"][pin.group(1)] = nets_of(pin.group(2))
            elif line.strip() == ");":
                current = None
    return instances, ports


def unit_of(name):
    return name.split(".")[0] if "." in name else "(das_band)"


def base_of(name):
    local = name.split(".", 1)[1] if "." in name else name
    local = local.split("$")[0]
    return local


def group_of(name):
    return re.sub(r"\[\d+\]", "", base_of(name))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--json")
    args = parser.parse_args()

    classes, areas = cell_classes(args.liberty)
    instances, ports = read_netlist(args.netlist)

    driver = {}
    readers = collections.defaultdict(list)
    for index, inst in enumerate(instances):
        kind, inputs, outputs = classes.get(inst["master"], ("macro", [], []))
        inst["kind"] = kind
        for pin, nets in inst["pins"].items():
            if kind == "macro":
                # SRAM outputs start paths, SRAM inputs end them
                if pin.endswith("DOUT") or pin.startswith("A_DOUT"):
                    for net in nets:
                        driver[net] = index
                else:
                    for net in nets:
                        readers[net].append((index, pin))
            elif pin in outputs:
                for net in nets:
                    driver[net] = index
            else:
                for net in nets:
                    readers[net].append((index, pin))

    # Register Q nets and their names
    q_name = {}
    for inst in instances:
        if inst["kind"] == "register":
            for pin, nets in inst["pins"].items():
                if pin.startswith("Q"):
                    for net in nets:
                        q_name[net] = inst["name"]

    def destination(index, pin):
        inst = instances[index]
        if inst["kind"] == "register":
            if pin in ("RESET_B", "SET_B", "CLK"):
                return None
            return ("reg", unit_of(inst["name"]), group_of(inst["name"]))
        if inst["kind"] == "macro":
            return ("sram", unit_of(inst["name"]), "sram")
        if inst["kind"] == "clock_gate":
            return ("gate", unit_of(inst["name"]), "clock_gate")
        return "through"

    # Forward reach of every gate output to its endpoints
    reach_cache = {}

    def reach(index):
        if index in reach_cache:
            return reach_cache[index]
        reach_cache[index] = frozenset()
        found = set()
        _, _, outputs = classes[instances[index]["master"]]
        for pin in outputs:
            for net in instances[index]["pins"].get(pin, []):
                if ports.get(net) == "output":
                    found.add(("port", "(das_band)", re.sub(r"\[\d+\]", "", net)))
                for reader, reader_pin in readers.get(net, []):
                    end = destination(reader, reader_pin)
                    if end is None:
                        continue
                    if end == "through":
                        found |= reach(reader)
                    else:
                        found.add(end)
        reach_cache[index] = frozenset(found)
        return reach_cache[index]

    sys.setrecursionlimit(100000)

    # Nets that carry a select, through buffers and inverters
    select_nets = set()
    for unit, patterns in SELECTS.items():
        for net, name in q_name.items():
            full = name.split("$")[0]
            local = base_of(name)
            for pattern in patterns:
                if "." in pattern:
                    if re.fullmatch(pattern, full):
                        select_nets.add((unit, net))
                elif unit_of(name) == unit and re.fullmatch(pattern, local):
                    select_nets.add((unit, net))
    select_by_unit = collections.defaultdict(set)
    for unit, net in select_nets:
        frontier = [net]
        while frontier:
            current = frontier.pop()
            if current in select_by_unit[unit]:
                continue
            select_by_unit[unit].add(current)
            for reader, _ in readers.get(current, []):
                if instances[reader]["kind"] in ("buffer", "inverter"):
                    for out in classes[instances[reader]["master"]][2]:
                        frontier.extend(instances[reader]["pins"].get(out, []))

    # Load-enable loops: from the D pin of a register with an enable, back through
    # inverters and buffers to the first gate that reads the register's own output
    load_enable = set()
    for index, inst in enumerate(instances):
        if inst["kind"] != "register" or "DFFE" not in inst["name"]:
            continue
        own_q = {net for pin, nets in inst["pins"].items() if pin.startswith("Q") for net in nets}
        path = []
        net = inst["pins"]["D"][0]
        while net in driver:
            source = driver[net]
            source_inst = instances[source]
            if source_inst["kind"] in ("register", "macro"):
                break
            path.append(source)
            inputs = [n for pin in classes[source_inst["master"]][1] for n in source_inst["pins"].get(pin, [])]
            if source_inst["kind"] in ("buffer", "inverter") and inputs and inputs[0] not in own_q:
                net = inputs[0]
                continue
            seen = set(inputs)
            for n in inputs:
                if n in driver and instances[driver[n]]["kind"] in ("inverter", "buffer"):
                    seen |= set(instances[driver[n]]["pins"].get(classes[instances[driver[n]]["master"]][1][0], []))
            if seen & own_q:
                load_enable.update(path)
            break

    table = collections.defaultdict(lambda: collections.Counter())
    by_group = collections.defaultdict(lambda: collections.Counter())
    area = collections.defaultdict(lambda: collections.Counter())
    detail = collections.defaultdict(lambda: collections.Counter())
    for index, inst in enumerate(instances):
        kind = inst["kind"]
        if kind in ("buffer", "tie", "macro"):
            continue
        unit = unit_of(inst["name"])
        cell_area = areas.get(inst["master"], 0.0)
        if kind == "register":
            label = "register"
            detail[unit]["reg " + group_of(inst["name"])] += 1
        elif kind == "clock_gate":
            label = "other"
            detail[unit]["clock gate"] += 1
        else:
            ends = reach(index)
            inputs = [net for pin in classes[inst["master"]][1] for net in inst["pins"].get(pin, [])]
            label = None
            if index in load_enable:
                label = "mux"
                detail[unit]["load enable"] += 1
            elif "mux2" in inst["master"]:
                label = "mux"
            elif any(net in select_by_unit.get(unit, ()) for net in inputs) and kind == "gate":
                label = "mux"
                detail[unit]["select"] += 1
            if label is None:
                kinds = set()
                for end in ends:
                    end_kind = "other"
                    if end[0] == "reg" and end[1] == unit:
                        for pattern, rule_kind in DEST.get(unit, []):
                            if re.fullmatch(pattern, end[2]):
                                end_kind = rule_kind
                                break
                    elif end[0] == "sram" and end[1] == unit:
                        end_kind = dict(DEST.get(unit, [])).get("sram", "other")
                    elif end[0] == "reg" and end[1] != unit:
                        # Logic of one unit that reaches another unit's registers
                        for pattern, rule_kind in DEST.get(unit, []):
                            if re.fullmatch(pattern, end[2]):
                                end_kind = rule_kind
                                break
                        if unit == "u_phase" and end[1] == "u_out":
                            end_kind = "add"
                    kinds.add(end_kind)
                label = next((k for k in ORDER if k in kinds), "other")
                detail[unit]["gate to " + ",".join(sorted({e[2] for e in ends})[:3])] += 1
        table[unit][label] += 1
        area[unit][label] += cell_area
        if kind == "register":
            by_group[unit][(label, group_of(inst["name"]))] += 1
        elif kind == "clock_gate":
            by_group[unit][(label, "clock gate")] += 1
        else:
            by_group[unit][(label, ",".join(sorted({e[2] for e in reach(index)})))] += 1

    columns = ["add", "mult_const", "mult_general", "register", "mux", "table", "other"]
    order = ["u_cic", "u_cordic", "u_comp_fir", "u_nco_mix", "u_ring", "u_realign", "u_phase", "u_out", "u_in"]
    rest = [unit for unit in table if unit not in order]
    print(f"{'unit':<14}" + "".join(f"{c:>14}" for c in columns) + f"{'logic':>8}")
    totals = collections.Counter()
    total_area = collections.Counter()
    for unit in order + ["glue"]:
        if unit == "glue":
            counts = sum((table[u] for u in rest), collections.Counter())
            areas_unit = sum((area[u] for u in rest), collections.Counter())
        else:
            counts = table[unit]
            areas_unit = area[unit]
        totals += counts
        total_area += areas_unit
        print(f"{unit:<14}" + "".join(f"{counts[c]:>6} {areas_unit[c]:>7.0f}" for c in columns)
              + f"{sum(counts.values()):>8}")
    print(f"{'total':<14}" + "".join(f"{totals[c]:>6} {total_area[c]:>7.0f}" for c in columns)
          + f"{sum(totals.values()):>8}")
    if args.json:
        pathlib.Path(args.json).write_text(json.dumps({
            "cells": {u: dict(c) for u, c in table.items()},
            "area": {u: dict(c) for u, c in area.items()},
            "detail": {u: dict(c.most_common()) for u, c in detail.items()},
            "groups": {u: [[k[0], k[1], v] for k, v in c.most_common()] for u, c in by_group.items()},
        }, indent=1))
    return 0


if __name__ == "__main__":
    sys.exit(main())
