#!/usr/bin/env python3
"""Power of the partition's copy 0 and of the top's own logic by unit and group, on two windows of the workload
run, with and without delays in simulation, beside sign-off's per-instance figures, and the share of
clocks on which each register bank changes.

Groups, from each cell's class in the power session (cells.tsv):
  clock tree           internal and switching power of clock gates and of the cells whose output carries a
                       clock (the tree's buffers and inverters), whose switching is that of the clock nets
  register clock pins  flip-flops' internal power in the second report of each window, which has every
                       data pin (D, Q, SCD, SCE and the reset) at no activity, so only the clock pin is left
  register data        the rest of the flip-flops' internal and switching power
  combinational        internal and switching power of every other cell
  SRAMs                internal and switching power of the memories
  leakage              leakage of every cell
  copies' outputs      at the top, the switching of the nets that the copies' timing views drive (buses
                       from the copies and the clock passed from copy to copy), which the power session
                       gives to the views and sign-off leaves out
Sign-off gives one figure per cell, so its register clock pins and data stay together.
"""

import argparse
import json
import os
import re
import sys

# Units of the partition and of the top; the product's levels come from the command line
UNITS = {
    "partition": ("u_cordic", "u_cic", "u_nco_mix", "u_comp_fir", "u_phase", "u_realign", "u_out", "u_ring",
                  "u_in"),
    "top": ("u_front", "u_loop", "u_merge", "u_stream", "u_ring"),
}
ROLES = {}
NAMES = {}
GROUPS = ("clock tree", "register clock pins", "register data", "combinational", "SRAMs", "leakage",
          "copies' outputs")
COLUMNS = (("zero", "whole"), ("delays", "whole"), ("zero", "steady"), ("delays", "steady"))
HEADINGS = ("whole, no delays", "whole, delays", "steady, no delays", "steady, delays", "sign-off, whole")
CANDIDATE_BITS = 8
CANDIDATE_SHARE = 0.5
TOLERANCE_MW = 0.01


class BreakdownError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def unit_of(level, name):
    first = name.split(".", 1)[0]
    return first if "." in name and first in UNITS[ROLES[level]] else "other"


def read_lines(path, header):
    with open(path) as stream:
        if stream.readline().rstrip("\n").split("\t") != header:
            raise BreakdownError(f"{path} does not start with {' '.join(header)}")
        rows = []
        for line in stream:
            words = line.rstrip("\n").split("\t")
            if len(words) != len(header):
                raise BreakdownError(f"unparsed line in {path}: {line.rstrip()}")
            rows.append(words)
    return rows


def read_cells(path):
    cells = {}
    for name, cell, kind in read_lines(path, ["instance", "cell", "class"]):
        if kind not in ("clock", "register", "spare", "combinational", "sram", "partition"):
            raise BreakdownError(f"unknown class {kind} in {path}")
        cells[plain(name)] = kind
    return cells


def read_report(path):
    with open(path) as stream:
        entries = json.load(stream)
    power = {}
    for entry in entries:
        power[plain(entry["name"])] = tuple(1e3 * float(entry[key]) for key in ("internal", "switching", "leakage"))
    return power


def session(folder, run, level, window, cells):
    """Groups and units of one power session's window, in mW."""
    base = os.path.join(folder, f"{run}.{level}.{window}")
    with open(base + ".json") as stream:
        total = 1e3 * json.load(stream)["Total"]["total"]
    with open(base + ".json.pins") as stream:
        annotated, unannotated = (int(word) for word in stream.read().split())
    if annotated == 0 or unannotated != 0:
        raise BreakdownError(f"{base}: {annotated} pins from the dump, {unannotated} without")
    power = read_report(base + ".json.instances")
    clock_pins = read_report(base + ".clock_pins.json")
    if set(power) != set(cells):
        raise BreakdownError(f"{base}: the report's cells are not those of the session")
    registers = {name for name, kind in cells.items() if kind == "register"}
    if set(clock_pins) != registers:
        raise BreakdownError(f"{base}: the clock pin report's cells are not the flip-flops")

    table = {}
    for name, (internal, switching, leakage) in power.items():
        kind = cells[name]
        row = table.setdefault(unit_of(level, name), dict.fromkeys(GROUPS, 0.0))
        row["leakage"] += leakage
        if kind == "clock":
            row["clock tree"] += internal + switching
        elif kind == "register":
            clock = clock_pins[name][0]
            if internal + switching - clock < -1e-6:
                raise BreakdownError(f"{base}: {name} draws less than its clock pin alone")
            row["register clock pins"] += clock
            row["register data"] += internal + switching - clock
        elif kind == "spare":
            if internal + switching > 1e-5:
                raise BreakdownError(f"{base}: unused spare {name} draws more than its leakage")
        elif kind == "sram":
            row["SRAMs"] += internal + switching
        elif kind == "combinational":
            row["combinational"] += internal + switching
        else:
            row["copies' outputs"] += internal + switching
    added = sum(sum(row.values()) for row in table.values())
    if abs(added - total) > TOLERANCE_MW:
        raise BreakdownError(f"{base}: cells add up to {added:.3f} mW, the report to {total:.3f} mW")
    return table, {name: clock_pins[name][0] for name in registers}


def signoff(path, level, cells):
    """Sign-off's per-instance figures of the same layout, whole run without delays, in mW."""
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    table = {}
    physical = 0
    for words in read_lines(path, header):
        name = plain(words[0])
        try:
            internal, switching, leakage, total = (1e3 * float(word) for word in words[2:])
        except ValueError:
            raise BreakdownError(f"unparsed line in {path}: {' '.join(words)}") from None
        if abs(internal + switching + leakage - total) > 1e-5 * abs(total) + 1e-12:
            raise BreakdownError(f"{path}: {name} does not add up")
        if name not in cells:
            if total != 0.0:
                raise BreakdownError(f"{path}: {name} draws power but is not in the netlist")
            physical += 1
            continue
        kind = cells[name]
        row = table.setdefault(unit_of(level, name), dict.fromkeys(GROUPS, 0.0))
        row["leakage"] += leakage
        key = {"clock": "clock tree", "register": "register data", "spare": "register data", "sram": "SRAMs",
               "combinational": "combinational", "partition": "copies' outputs"}[kind]
        row[key] += internal + switching
    if not table:
        raise BreakdownError(f"{path} has no cell of the netlist")
    return table, physical


def column_groups(table):
    sums = dict.fromkeys(GROUPS, 0.0)
    for row in table.values():
        for group in GROUPS:
            sums[group] += row[group]
    return sums


def format_table(headings, rows):
    widths = [max(len(str(row[index])) for row in [headings] + rows) for index in range(len(headings))]
    lines = []
    for count, row in enumerate([headings] + rows):
        cells = [str(row[0]).ljust(widths[0])] + [str(cell).rjust(widths[index])
                                                   for index, cell in enumerate(row[1:], 1)]
        lines.append("  ".join(cells).rstrip())
        if count == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines)


def mw(value):
    return "-" if value is None else f"{value:.3f}"


def power_text(level, columns, official, physical, windows):
    """The level's tables: groups by column, units by column, and each column's units by group."""
    units = list(UNITS[ROLES[level]]) + ["other"]
    shown = [group for group in GROUPS if ROLES[level] == "top" or group != "copies' outputs"]
    lines = [f"Power of {NAMES[level]} in mW, typical corner, workload run",
             f"whole run: {windows['whole']}",
             f"steady window: {windows['steady']}",
             "sign-off: its power check's per-instance figures of the same layout, whole run without delays;"
             " it reports a flip-flop as one figure, so register clock pins and data are one row there",
             f"sign-off lists {physical} cells that the netlist lacks, all at 0 mW",
             ""]

    groups = [column_groups(table) for table in columns]
    official_groups = column_groups(official)
    rows = []
    for group in shown:
        official_value = None if group.startswith("register") else official_groups[group]
        rows.append([group] + [mw(sums[group]) for sums in groups] + [mw(official_value)])
    rows.append(["registers, clock pins and data"]
                + [mw(sums["register clock pins"] + sums["register data"]) for sums in groups]
                + [mw(official_groups["register data"])])
    rows.append(["total"] + [mw(sum(sums.values())) for sums in groups] + [mw(sum(official_groups.values()))])
    lines += ["By group", "", format_table(["group"] + list(HEADINGS), rows), ""]

    rows = []
    for unit in units:
        values = [sum(table.get(unit, {}).values()) for table in columns + [official]]
        rows.append([unit] + [mw(value) for value in values])
    lines += ["By unit, all groups", "", format_table(["unit"] + list(HEADINGS), rows), ""]

    for heading, table in zip(HEADINGS, columns + [official]):
        rows = []
        for unit in units + ["total"]:
            if unit == "total":
                row = column_groups(table)
            else:
                row = table.get(unit, dict.fromkeys(GROUPS, 0.0))
            values = [row[group] for group in shown]
            if table is official:
                values = [row["clock tree"], None, row["register data"]] + values[3:]
            rows.append([unit] + [mw(value) for value in values] + [mw(sum(row.values()))])
        names = list(shown)
        if table is official:
            names[1:3] = ["register clock pins", "registers, clock pins and data"]
        lines += [f"By unit and group, {heading}", "", format_table(["unit"] + names + ["total"], rows), ""]
    return "\n".join(lines)


def read_changes(path):
    banks = []
    header = ["bank", "bits", "clock", "clocks", "changed", "pin_edges"]
    for name, bits, clock, clocks, changed, pin_edges in read_lines(path, header):
        try:
            banks.append((name, int(bits), clock, int(clocks), int(changed), int(pin_edges)))
        except ValueError:
            raise BreakdownError(f"unparsed line in {path}: {name}") from None
        if int(clocks) == 0:
            raise BreakdownError(f"{path}: no edge of {clock} in the steady window")
    return banks


def bank_of(instance):
    return re.sub(r"\[\d+\]$", "", instance.split("$", 1)[0])


def changes_text(level, banks, clock_pins):
    """Share of the steady window's clocks on which each register bank changes, by unit and by bank."""
    pins = {}
    for name, power in clock_pins.items():
        pins[bank_of(name)] = pins.get(bank_of(name), 0.0) + power
    units = list(UNITS[ROLES[level]]) + ["other"]
    summary = {unit: [0, 0, 0.0, 0, 0, 0.0, 0.0] for unit in units}
    candidates = []
    for name, bits, clock, clocks, changed, pin_edges in banks:
        share = changed / clocks
        row = summary[unit_of(level, name)]
        row[0] += 1
        row[1] += bits
        row[2] += bits * share
        row[6] += pins.get(name, 0.0)
        if bits >= CANDIDATE_BITS and share < CANDIDATE_SHARE:
            row[3] += 1
            row[4] += bits
            row[5] += pins.get(name, 0.0)
            candidates.append((pins.get(name, 0.0), name, bits, clock, clocks, changed, share, pin_edges / clocks))
    if sum(row[1] for row in summary.values()) != len(clock_pins):
        raise BreakdownError(f"{level}: the banks do not hold every flip-flop")

    lines = [f"Register banks of {NAMES[level]}: share of the steady window's clocks on which a bank's outputs change",
             "",
             "A bank is a register's flip-flops under one name without the bit index. The share counts the",
             "clocks of the bank's own clock on which at least one of its outputs changes, in the run without",
             "delays. It is a change share, so it is a lower bound of the share of clocks on which the bank",
             "loads: a load of the value already held changes nothing. Clock pin power is that of the steady",
             "window with delays, in mW. Clock pin edges are the rising edges at the bank's clock pins as a",
             "share of its clock's, below 100% where a clock gate already stands in front of the bank.",
             ""]
    rows = []
    for unit in units:
        banks_count, bits, weighted, few_banks, few_bits, few_power, power = summary[unit]
        if banks_count == 0:
            continue
        rows.append([unit, banks_count, bits, f"{100 * weighted / bits:.1f}%", few_banks, few_bits, f"{power:.3f}",
                     f"{few_power:.3f}"])
    lines += [format_table(["unit", "banks", "bits", "mean share by bits", "banks under 50%, 8 bits up", "their bits",
                            "clock pins", "their clock pins"], rows), ""]
    lines += [f"Banks of {CANDIDATE_BITS} bits or more that change on fewer than {100 * CANDIDATE_SHARE:.0f}% of"
              " their clocks, by clock pin power", ""]
    rows = [[name, bits, clock, f"{changed}/{clocks}", f"{100 * share:.2f}%", f"{100 * edges:.1f}%", f"{power:.4f}"]
            for power, name, bits, clock, clocks, changed, share, edges in sorted(candidates, reverse=True)]
    lines += [format_table(["bank", "bits", "clock", "changed clocks", "share", "clock pin edges", "clock pins"], rows),
              ""]
    totals = [sum(row[index] for row in summary.values()) for index in range(7)]
    return "\n".join(lines), totals


def read_windows(path):
    found = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] not in ("shot", "steady_end_by"):
                found[words[0]] = float(words[1]) if words[0] == "step_ns" else int(words[1])
            elif words and words[0] == "steady_end_by":
                found["steady_end_by"] = " ".join(words[1:])
            elif words and words[0] != "shot":
                raise BreakdownError(f"unparsed line in {path}: {line.rstrip()}")
    for key in ("step_ns", "run_end", "run_clocks", "shots", "steady_begin", "steady_begin_clock", "steady_end",
                "steady_end_clock", "steady_end_by"):
        if key not in found:
            raise BreakdownError(f"{path} has no {key}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("folder", help="the run's output folder")
    parser.add_argument("build", help="the build folder that holds signoff/LEVEL/power/instances.tsv")
    parser.add_argument("--band-level", default="das_band", help="the product's partition (das_band)")
    parser.add_argument("--top-level", default="das_top", help="the product's top (das_top)")
    args = parser.parse_args()
    folder = args.folder
    ROLES[args.band_level] = "partition"
    ROLES[args.top_level] = "top"
    NAMES[args.band_level] = f"{args.band_level} copy 0"
    NAMES[args.top_level] = f"{args.top_level} own logic"

    try:
        zero = read_windows(os.path.join(folder, "zero.windows.txt"))
        delays = read_windows(os.path.join(folder, "delays.windows.txt"))
        # The bench stops on its own count of stream words, which the run with delays may reach a clock
        # apart, so the whole runs may differ in length; the steady window must not.
        keys = ("steady_begin", "steady_end", "steady_begin_clock", "steady_end_clock")
        if any(zero[key] != delays[key] for key in keys):
            raise BreakdownError("the two dumps give different steady windows: "
                                 + ", ".join(f"{key} {zero[key]} and {delays[key]}" for key in keys))
        step = zero["step_ns"]
        begin, end = zero["steady_begin"] * step, zero["steady_end"] * step
        clocks = zero["steady_end_clock"] - zero["steady_begin_clock"]
        windows = {
            "whole": f"0 to {zero['run_end'] * step:.1f} ns, {zero['run_clocks']} clocks"
                     + ("" if zero["run_clocks"] == delays["run_clocks"] else
                        f" (with delays 0 to {delays['run_end'] * step:.1f} ns, {delays['run_clocks']} clocks)"),
            "steady": f"{begin:.1f} to {end:.1f} ns, clocks {zero['steady_begin_clock']} to "
                      f"{zero['steady_end_clock']} ({clocks} clocks, from the start of shot 1 to the "
                      f"{zero['steady_end_by']}; {zero['shots']} shots in the run)",
        }
        print(f"glitch-power: whole run: {windows['whole']}")
        print(f"glitch-power: steady window: {windows['steady']}, the same in both dumps")

        for level in (args.band_level, args.top_level):
            cells = read_cells(os.path.join(folder, f"zero.{level}.cells.tsv"))
            if read_cells(os.path.join(folder, f"delays.{level}.cells.tsv")) != cells:
                raise BreakdownError(f"{level}: the two sessions class the cells differently")
            columns = []
            clock_pins = {}
            for run, window in COLUMNS:
                table, clock_pins[run, window] = session(folder, run, level, window, cells)
                columns.append(table)
            official, physical = signoff(os.path.join(args.build, "signoff", level, "power", "instances.tsv"),
                                         level, cells)
            text = power_text(level, columns, official, physical, windows)
            with open(os.path.join(folder, f"{level}.power.txt"), "w") as stream:
                stream.write(text)

            banks = read_changes(os.path.join(folder, f"{level}.changes.tsv"))
            text, totals = changes_text(level, banks, clock_pins["delays", "steady"])
            with open(os.path.join(folder, f"{level}.registers.txt"), "w") as stream:
                stream.write(text)

            totals_mw = [sum(column_groups(table).values()) for table in columns]
            groups = [column_groups(table) for table in columns]
            official_groups = column_groups(official)
            print(f"glitch-power: {NAMES[level]}: whole run {totals_mw[0]:.3f} mW without delays, "
                  f"{totals_mw[1]:.3f} with; steady window {totals_mw[2]:.3f} without, {totals_mw[3]:.3f} with; "
                  f"sign-off {sum(official_groups.values()):.3f}")
            print(f"glitch-power: {NAMES[level]} registers, whole run without delays: clock pins "
                  f"{groups[0]['register clock pins']:.3f} mW and data {groups[0]['register data']:.3f}, "
                  f"sign-off {official_groups['register data']:.3f} for both")
            print(f"glitch-power: {NAMES[level]}: {totals[3]} banks of {CANDIDATE_BITS} bits or more "
                  f"({totals[4]} of {totals[1]} flip-flops) change on fewer than {100 * CANDIDATE_SHARE:.0f}% "
                  f"of the steady window's clocks, {totals[5]:.3f} of {totals[6]:.3f} mW in clock pins "
                  f"(a change share, a lower bound of the load share)")
        print(f"glitch-power: tables in {folder}/{args.band_level}.power.txt, {args.top_level}.power.txt, "
              f"{args.band_level}.registers.txt and {args.top_level}.registers.txt")
    except (OSError, ValueError, KeyError, BreakdownError) as error:
        print(f"glitch-power: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
