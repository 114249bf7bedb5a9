#!/usr/bin/env python3
"""Hold a placed level and the flow's settings to the floorplan and scan targets.

--def takes the placed DEF (place.def) or the final DEF (final.def). Both hold the
spare clusters that the floorplan fixes in the rows (flow/common/spare.tcl). An unused
spare flip-flop, one named spare_* whose CLK is on a net that a tie cell drives, is no
register and need not sit on a chain; a spare that an ECO has put to use (a real clock
on CLK) is held to the chains like any register. The outline is sized from the
synthesized netlist alone, so the spares and their ties stand outside the core
utilization, like the scan flops, the tree and repair, and are shown beside it.
"""

import argparse
import collections
import pathlib
import re
import sys

TARGET_UTILIZATION = 0.56
STRIP_ASPECT = 5.0
ASPECT_TOLERANCE = 0.005
UTILIZATION_BAND = (0.54, 0.58)
HALO_UM = (4.80, 3.78)
MAX_CHANNEL_UM = 30.0
SCAN_CHAINS = 8
RING_CHAIN = 7
# Each level's role (partition or top) and, for a top, the partition that it holds
LEVELS = {"das_band": ("das_band", None), "das_top": ("das_top", "das_band"),
          "das_band_4k": ("das_band", None), "das_top_4k": ("das_top", "das_band_4k")}
TOP_LAYER = {"das_band": "Metal5", "das_top": "TopMetal1"}
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
BUFFER_PINS = {"A": "X"}
SPARE_PREFIX = "spare_"
TIE_PINS = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
CLOCK_GATE_PINS = {"CLK": "GCLK"}


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS":
                classes[macro] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, classes


def statements(text, section):
    body = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not body:
        raise SystemExit(f"FLOORPLAN FAIL: the DEF has no {section} section")
    return [item.strip() for item in body.group(1).split(";") if item.strip().startswith("-")]


ROUTING = re.compile(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD|USE|SOURCE|WEIGHT|PROPERTY|SHIELDNET|VPIN|SUBNET|"
                     r"XTALK|NONDEFAULTRULE|FIXEDBUMP|FREQUENCY|ORIGINAL|PATTERN|ESTCAP)\b")


def read_def(path):
    text = pathlib.Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        name, master = words[1], words[2]
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        if place:
            components[name] = (master, int(place.group(2)) / units, int(place.group(3)) / units, place.group(4))
        else:
            components[name] = (master, None, None, None)
    pins = {}
    for item in statements(text, "PINS"):
        name = item.split()[1]
        if re.search(r"\+ USE (POWER|GROUND)", item) or "+ SPECIAL" in item:
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", item)
        layer = re.search(r"\+ LAYER (\S+)", item)
        pins[name] = (int(place.group(2)) / units if place else None,
                      int(place.group(3)) / units if place else None,
                      layer.group(1) if layer else None)
    nets = {}
    for item in statements(text, "NETS"):
        name = item.split()[1]
        # the connections come before the wiring of a routed net, whose points look alike
        connections = ROUTING.split(item, maxsplit=1)[0]
        nets[name] = re.findall(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)", connections)
    core = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    return units, die, components, pins, nets, core


class Checker:
    def __init__(self):
        self.failures = []
        self.notes = []

    def expect(self, condition, message):
        if condition:
            self.notes.append("ok   " + message)
        else:
            self.failures.append(message)
            self.notes.append("FAIL " + message)


def placed_box(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def cell_area_of(components, sizes, classes, spares=False):
    """Cell area of the standard cells, fill aside; of the spares and their ties alone when spares is true"""
    area = 0.0
    for name, (master, x, y, orient) in components.items():
        if name.startswith(SPARE_PREFIX) != spares:
            continue
        if classes.get(master) == "CORE" and not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            width, height = sizes[master]
            area += width * height
    return area


def check_utilization(check, role, netlist_components, components, sizes, classes, rows, units):
    """Core utilization as the flow defines it: the synthesized netlist that enters the floorplan over the
    free rows, spares aside. The spares and the placed figure, with scan flops, tree, repair and spares,
    are shown beside it."""
    row_area = sum(int(r[2]) * int(r[4]) / units * 3.78 * int(r[3]) for r in rows)
    if role == "das_top":
        row_area = sum(int(r[2]) * int(r[4]) / units * 3.78 for r in rows)
    utilization = cell_area_of(netlist_components, sizes, classes) / row_area if row_area else 0.0
    spares = cell_area_of(components, sizes, classes, spares=True) / row_area if row_area else 0.0
    placed = (cell_area_of(components, sizes, classes) / row_area if row_area else 0.0) + spares
    low, high = UTILIZATION_BAND
    check.expect(low <= utilization <= high,
                 f"core utilization {utilization:.3f} of the rows lies in {low:.2f} to {high:.2f} "
                 f"(target {TARGET_UTILIZATION}; spares {spares:.3f}; placed {placed:.3f})")


def check_outline(check, role, die):
    if role != "das_top":
        return
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    check.expect(abs(aspect / STRIP_ASPECT - 1) <= ASPECT_TOLERANCE,
                 f"die {width:.2f} x {height:.2f} um is {aspect:.3f}:1, within {ASPECT_TOLERANCE:.1%} of {STRIP_ASPECT:.0f}:1")


def check_keepouts(check, components, sizes, classes):
    macros = [placed_box(c, sizes) for c in components.values() if classes.get(c[0]) == "BLOCK" and c[1] is not None]
    halo_x, halo_y = HALO_UM
    intruders = 0
    for master, x, y, orient in components.values():
        if classes.get(master) != "CORE" or x is None:
            continue
        width, height = sizes[master]
        for left, bottom, right, top in macros:
            if x < right + halo_x and x + width > left - halo_x and y < top + halo_y and y + height > bottom - halo_y:
                intruders += 1
                if intruders <= 3:
                    check.notes.append(f"     {master} at ({x:.2f}, {y:.2f}) inside ({left:.2f}, {bottom:.2f}, {right:.2f}, {top:.2f})")
                break
    check.expect(intruders == 0, f"no standard cell inside a macro or its halo ({intruders} found)")


def check_pins(check, role, pins, die):
    west, east = die[0], die[2]
    misplaced = []
    for name, (x, y, layer) in pins.items():
        if x is None:
            misplaced.append(name)
            continue
        base = name.split("[")[0]
        if role == "das_band" and base.endswith("_w"):
            want = west
        else:
            want = east
        if abs(x - want) > 1.0:
            misplaced.append(name)
    check.expect(not misplaced, f"every pin on its edge ({len(misplaced)} misplaced: {misplaced[:4]})")
    if role == "das_band":
        pairs = 0
        unpaired = []
        for name, (x, y, layer) in pins.items():
            base, _, bit = name.partition("[")
            if not base.endswith("_w"):
                continue
            east_base = base[:-2] + "_e"
            partner = east_base + ("[" + bit if bit else "")
            if partner not in pins:
                partner = base[:-2] + ("[" + bit if bit else "")
            if partner in pins and abs(pins[partner][1] - y) < 0.01 and pins[partner][2] == layer:
                pairs += 1
            else:
                unpaired.append(name)
        check.expect(not unpaired, f"every west pin faces its east partner at one height and layer ({pairs} pairs)")


def check_macros(check, role, partition, components, sizes, classes, die):
    mid = (die[1] + die[3]) / 2
    wrong = []
    count = 0
    for name, component in components.items():
        master, x, y, orient = component
        if not master.startswith("RM_IHPSG13_"):
            continue
        count += 1
        left, bottom, right, top = placed_box(component, sizes)
        north = (bottom + top) / 2 > mid
        want = "N" if north else "FS"
        if orient != want:
            wrong.append(f"{name} {orient}")
    expected = 4
    check.expect(count == expected, f"{expected} SRAMs placed ({count} found)")
    check.expect(not wrong, f"north SRAMs R0 with pins south, south SRAMs MX with pins north ({wrong})")
    if role == "das_top":
        bands = sorted((c[1], name) for name, c in components.items() if c[0] == partition)
        check.expect([name for _, name in bands] == [f"u_band{k}" for k in range(4)],
                     f"copies in a row from west to east, band 0 farthest west ({[n for _, n in bands]})")
        boxes = sorted(placed_box(components[name], sizes) for _, name in bands)
        gaps = [boxes[k + 1][0] - boxes[k][2] for k in range(len(boxes) - 1)]
        check.expect(all(0 <= gap <= MAX_CHANNEL_UM for gap in gaps), f"channels between copies at most 30 um ({gaps})")
        orients = {components[name][3] for _, name in bands}
        check.expect(orients == {"N"}, f"every copy R0 ({orients})")
        in_channels = 0
        for master, x, y, orient in components.values():
            if classes.get(master) != "CORE" or x is None:
                continue
            for k in range(len(boxes) - 1):
                if boxes[k][2] <= x < boxes[k + 1][0]:
                    in_channels += 1
        check.expect(in_channels == 0, f"channels hold no cells ({in_channels} found)")


def driver_of(nets, net_of_pin, pin_key, components):
    net = net_of_pin.get(pin_key)
    if net is None:
        return None, None
    for inst, pin in nets[net]:
        if inst == "PIN":
            return ("PIN", pin), net
        master = components.get(inst, ("",))[0]
        if pin in ("X", "Q", "GCLK", "Y", "L_LO", "L_HI", "Q_N"):
            return (inst, pin), net
    return None, net


def unused_spares(flops, components, nets, net_of_pin):
    """Spare flip-flops still unused: named spare_* with CLK on a net that a tie cell drives."""
    tie_nets = {net for net, members in nets.items()
                if any(inst != "PIN" and TIE_PINS.get(components.get(inst, ("",))[0]) == pin for inst, pin in members)}
    return {name for name in flops if name.startswith(SPARE_PREFIX) and net_of_pin.get((name, "CLK")) in tie_nets}


def check_chains(check, role, partition, components, pins, nets):
    net_of_pin = {}
    for net, members in nets.items():
        for inst, pin in members:
            net_of_pin[(inst, pin)] = net
    all_scan_flops = {name for name, c in components.items() if c[0].startswith("sg13g2_sdfrbp")}
    spares = unused_spares(all_scan_flops, components, nets, net_of_pin)
    used_spares = {name for name in all_scan_flops - spares if name.startswith(SPARE_PREFIX)}
    # the flops that the chains must hold: every scan flop but the unused spares
    scan_flops = all_scan_flops - spares
    plain_flops = [name for name, c in components.items() if re.match(r"sg13g2_dfrbp|sg13g2_dfrbpq", c[0])]
    check.expect(not plain_flops, f"every flop is a scan flop ({len(plain_flops)} plain, {len(scan_flops)} scan, "
                 f"{len(used_spares)} of them used spares; {len(spares)} unused spares with a tied clock aside)")

    def clock_root(inst):
        key = (inst, "CLK")
        for _ in range(200):
            driver, net = driver_of(nets, net_of_pin, key, components)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            master = components[driver[0]][0]
            if "slgcp" in master or "lgcp" in master:
                key = (driver[0], "CLK")
            elif driver[1] in ("X", "Y"):
                key = (driver[0], "A")
            else:
                return None
        return None

    scan_in = "scan_w" if role == "das_band" else "scan_in"
    scan_out = "scan_e" if role == "das_band" else "scan_out"
    seen = set()
    for chain in range(SCAN_CHAINS):
        start = f"{scan_in}[{chain}]"
        end = f"{scan_out}[{chain}]"
        if end not in pins:
            check.expect(False, f"chain {chain} has its ports")
            continue
        # walk backwards from the scan output through buffers and flops
        members = []
        copies = []
        key = ("PIN", end)
        reached_start = False
        for _ in range(len(scan_flops) + 1000):
            net = net_of_pin.get(key)
            if net is None:
                break
            driver = None
            for inst, pin in nets[net]:
                if inst == "PIN" and pin != key[1]:
                    driver = ("PIN", pin)
                elif inst != "PIN" and (pin in ("X", "Q", "Y") or pin.startswith(("scan_e[", "scanft_w["))):
                    driver = (inst, pin)
            if driver is None:
                break
            if driver[0] == "PIN":
                reached_start = driver[1] == start
                break
            master = components[driver[0]][0]
            if driver[0] in all_scan_flops:
                members.append(driver[0])
                key = (driver[0], "SCD")
            elif master == partition:
                # a copy passes the chain from its scan_w to scan_e, and the outbound lane
                # from scanft_e to scanft_w; its own chains are checked at its level
                bit = driver[1][driver[1].index("["):]
                if driver[1].startswith("scan_e"):
                    copies.append(driver[0])
                    key = (driver[0], "scan_w" + bit)
                else:
                    key = (driver[0], "scanft_e" + bit)
            else:
                key = (driver[0], "A")
        domains = collections.Counter(clock_root(flop) for flop in members)
        want = "ring_clk" if chain == RING_CHAIN else "clk"
        want_copies = [] if role == "das_band" else [f"u_band{k}" for k in range(4)]
        check.expect(reached_start and members and set(domains) == {want} and sorted(copies) == want_copies,
                     f"chain {chain} runs from {start} to {end} through {len(members)} flops, all on {want} ({dict(domains)})"
                     + (f", and through copies {sorted(copies)}" if want_copies else ""))
        seen.update(members)
    missing = sorted(scan_flops - seen)
    check.expect(not missing, f"every scan flop sits on a chain ({len(missing)} left out{': ' if missing else ''}"
                 f"{', '.join(missing[:4])}{' ...' if len(missing) > 4 else ''})")


def check_settings(check, level, role, flow_dir):
    # the level's own floorplan script where it has one, as the layout flow picks it, else its role's
    script = pathlib.Path(flow_dir) / level / "floorplan.tcl"
    if not script.exists():
        script = pathlib.Path(flow_dir) / role / "floorplan.tcl"
    text = script.read_text()
    match = re.search(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)", text)
    check.expect(match is not None and match.group(2) == TOP_LAYER[role],
                 f"signals routed up to {TOP_LAYER[role]} in {script} "
                 f"({match.group(0) if match else 'no set_routing_layers'})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", required=True,
                        help="the placed DEF (place.def) or the final DEF with its spares (final.def)")
    parser.add_argument("--floorplan-def", help="the netlist as it enters the floorplan (default: floorplan.def "
                        "beside --def)")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--no-chains", action="store_true")
    args = parser.parse_args()

    sizes, classes = read_lef_sizes(args.lef)
    units, die, components, pins, nets, rows = read_def(args.def_file)
    floorplan_def = args.floorplan_def or str(pathlib.Path(args.def_file).with_name("floorplan.def"))
    netlist_components = read_def(floorplan_def)[2]
    unknown = {c[0] for c in list(components.values()) + list(netlist_components.values())} - set(sizes)
    check = Checker()
    check.expect(not unknown, f"every master has a LEF size ({sorted(unknown)[:4]})")
    if unknown:
        print("\n".join(check.notes))
        print("FLOORPLAN FAIL")
        return 1
    role, partition = LEVELS[args.level]
    check_outline(check, role, die)
    check_utilization(check, role, netlist_components, components, sizes, classes, rows, units)
    check_keepouts(check, components, sizes, classes)
    check_pins(check, role, pins, die)
    check_macros(check, role, partition, components, sizes, classes, die)
    if not args.no_chains:
        check_chains(check, role, partition, components, pins, nets)
    check_settings(check, args.level, role, args.flow)
    print("\n".join(check.notes))
    print("FLOORPLAN PASS" if not check.failures else f"FLOORPLAN FAIL ({len(check.failures)})")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
