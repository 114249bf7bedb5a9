#!/usr/bin/env python3
"""Shot windows and register changes from a value change dump of the workload run."""

import argparse
import bisect
import re
import sys

TOP_SCOPE = "dump_probe.bench.dut"
SHOTS_NEEDED = 4
CHUNK = 1 << 26


class DumpError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_header(stream):
    """Returns the time step in ns and each scope's signals as {name: (id, msb, lsb)}, bits by name too."""
    scopes = {}
    path = []
    step_ns = None
    text = ""
    for line in stream:
        line = line.decode("ascii", "replace")
        text += line
        if "$end" not in line:
            continue
        words = text.split()
        text = ""
        keyword = words[0]
        if keyword == "$timescale":
            match = re.fullmatch(r"(\d+)\s*(s|ms|us|ns|ps|fs)", "".join(words[1:-1]))
            if not match:
                raise DumpError(f"unparsed time scale: {' '.join(words)}")
            scale = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
            step_ns = int(match.group(1)) * scale
        elif keyword == "$scope":
            path.append(plain(words[2]))
        elif keyword == "$upscope":
            path.pop()
        elif keyword == "$var":
            width, code, name = int(words[2]), words[3], plain(words[4])
            signals = scopes.setdefault(".".join(path), {})
            bounds = re.fullmatch(r"\[(\d+)(?::(\d+))?\]", words[5]) if len(words) > 6 else None
            if bounds and bounds.group(2) is not None:
                msb, lsb = int(bounds.group(1)), int(bounds.group(2))
                if abs(msb - lsb) + 1 != width:
                    raise DumpError(f"width and range disagree: {' '.join(words)}")
                add(signals, name, (code, msb, lsb))
                for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                    add(signals, f"{name}[{bit}]", (code, msb, lsb, bit))
            elif bounds:
                add(signals, f"{name}[{bounds.group(1)}]", (code, 0, 0))
            elif width == 1:
                add(signals, name, (code, 0, 0))
            else:
                raise DumpError(f"vector without a range: {' '.join(words)}")
        elif keyword == "$enddefinitions":
            break
    else:
        raise DumpError("no end of definitions")
    if step_ns is None:
        raise DumpError("no time scale")
    return step_ns, scopes


def add(signals, name, entry):
    if name in signals and signals[name][0] != entry[0]:
        raise DumpError(f"two signals named {name}")
    signals[name] = entry


def bit_value(value, entry):
    """One bit of a vector's value as written, which is extended on the left to the full width."""
    if len(entry) == 3:
        return value[-1] if value else "x"
    code, msb, lsb, bit = entry
    width = abs(msb - lsb) + 1
    if len(value) < width:
        value = (value[0] if value[0] in "xz" else "0") * (width - len(value)) + value
    return value[width - 1 - (bit - min(msb, lsb)) if msb >= lsb else bit - min(msb, lsb)]


def scan(path, codes):
    """Value changes of a few signals, read in large pieces: yields (time, code, value)."""
    names = b"|".join(re.escape(code.encode()) for code in codes)
    pattern = re.compile(rb"\n(?:([01xz])|b([01xz]+) )(" + names + rb")(?=\n)")
    time = 0
    with open(path, "rb") as stream:
        for line in stream:
            if line.startswith(b"$enddefinitions"):
                break
        rest = b"\n"
        while True:
            piece = stream.read(CHUNK)
            block = rest + piece
            if piece:
                cut = block.rfind(b"\n")
                block, rest = block[:cut + 1], block[cut:]
            else:
                block += b"\n"
            stamps = [(match.start(), int(match.group(1))) for match in re.finditer(rb"\n#(\d+)", block)]
            starts = [start for start, _ in stamps]
            for match in pattern.finditer(block):
                index = bisect.bisect_left(starts, match.start()) - 1
                at = stamps[index][1] if index >= 0 else time
                value = (match.group(1) or match.group(2)).decode()
                yield at, match.group(3).decode(), value
            if stamps:
                time = stamps[-1][1]
            if not piece:
                yield time, None, None
                return


def signal(scopes, scope, name):
    try:
        return scopes[scope][name]
    except KeyError:
        raise DumpError(f"no signal {scope}.{name} in the dump") from None


def windows(path):
    """The whole run and the steady window, from the rises of launch_strobe[0] after the reset's release."""
    with open(path, "rb") as stream:
        step_ns, scopes = read_header(stream)
    clock = signal(scopes, TOP_SCOPE, "clk")
    reset = signal(scopes, TOP_SCOPE, "rst_n")
    strobe = signal(scopes, TOP_SCOPE, "launch_strobe[0]")
    entries = {clock[0]: clock, reset[0]: reset, strobe[0]: strobe}

    values = {}
    rises = {"clk": [], "rst_n": [], "strobe": []}
    falls = []
    end = 0
    for time, code, value in scan(path, entries):
        if code is None:
            end = time
            break
        for name, entry in (("clk", clock), ("rst_n", reset), ("strobe", strobe)):
            if code != entry[0]:
                continue
            bit = bit_value(value, entry)
            if values.get(name) == "0" and bit == "1":
                rises[name].append(time)
            if name == "rst_n" and values.get(name) == "1" and bit == "0":
                falls.append(time)
            values[name] = bit

    if not rises["clk"]:
        raise DumpError("no clock edge in the dump")
    if not rises["rst_n"]:
        raise DumpError("no release of rst_n in the dump")
    release = rises["rst_n"][0]
    shots = [time for time in rises["strobe"] if time > release]
    if len(shots) < SHOTS_NEEDED:
        raise DumpError(f"{len(shots)} shots after the reset, {SHOTS_NEEDED} needed for shots 1 to 3")
    if any(release < time < (shots[4] if len(shots) > 4 else end) for time in falls):
        raise DumpError("rst_n is asserted again before the end of shot 3")

    # Each shot starts at the clock edge that raises its strobe, so both runs get the same clocks
    edges = rises["clk"]

    def edge(time):
        count = bisect.bisect_right(edges, time)
        if count == 0:
            raise DumpError(f"launch at {time} before the first clock edge")
        return edges[count - 1], count

    starts = [edge(time) for time in shots]
    begin, begin_clock = starts[1]
    if len(starts) > 4:
        finish, finish_clock = starts[4]
        finish_by = "start of shot 4"
    else:
        finish, finish_clock = end, bisect.bisect_left(edges, end) + 1
        finish_by = "end of the run"
    return {
        "step_ns": step_ns,
        "run_end": end,
        "run_clocks": len(edges),
        "shots": len(shots),
        "shot_starts": starts,
        "steady_begin": begin,
        "steady_begin_clock": begin_clock,
        "steady_end": finish,
        "steady_end_clock": finish_clock,
        "steady_end_by": finish_by,
    }


def write_windows(found, stream):
    for key in ("step_ns", "run_end", "run_clocks", "shots", "steady_begin", "steady_begin_clock", "steady_end",
                "steady_end_clock"):
        print(f"{key} {found[key]}", file=stream)
    print(f"steady_end_by {found['steady_end_by']}", file=stream)
    for index, (time, clock) in enumerate(found["shot_starts"]):
        print(f"shot {index} {time} {clock}", file=stream)


def read_windows(path):
    found = {"shot_starts": []}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "shot" and len(words) == 4:
                found["shot_starts"].append((int(words[2]), int(words[3])))
            elif words[0] == "steady_end_by":
                found["steady_end_by"] = " ".join(words[1:])
            elif words[0] == "step_ns" and len(words) == 2:
                found["step_ns"] = float(words[1])
            elif len(words) == 2 and words[0] in ("run_end", "run_clocks", "shots", "steady_begin",
                                                 "steady_begin_clock", "steady_end", "steady_end_clock"):
                found[words[0]] = int(words[1])
            else:
                raise DumpError(f"unparsed line in {path}: {line.rstrip()}")
    return found


def bank(instance):
    """The register bank of a flip-flop: its name without the synthesis suffix and the last bit index."""
    name = instance.split("$", 1)[0]
    return re.sub(r"\[\d+\]$", "", name)


def changes(path, scope, registers, found):
    """Clocks of the steady window on which each bank's outputs change, by the bank's own clock, and the
    rising edges at its clock pins, fewer than the clock's behind a clock gate."""
    with open(path, "rb") as stream:
        step_ns, scopes = read_header(stream)
    begin, end = found["steady_begin"], found["steady_end"]

    watched = {}
    banks = {}
    pin_edges = {}
    for instance, net, clock, clock_net in registers:
        if "-" in (net, clock, clock_net) or "," in clock:
            raise DumpError(f"register {instance} has net {net}, clock {clock} and clock pin net {clock_net}, "
                            "one of each needed")
        entry = signal(scopes, scope, plain(net))
        watched.setdefault(entry[0], []).append((entry, bank(instance), clock))
        record = banks.setdefault(bank(instance), {"bits": 0, "clock": clock, "changes": [], "pin_nets": set()})
        if record["clock"] != clock:
            raise DumpError(f"bank {bank(instance)} has registers on {record['clock']} and {clock}")
        record["bits"] += 1
        pin = signal(scopes, scope, plain(clock_net))
        if len(pin) != 3:
            raise DumpError(f"clock pin net {clock_net} is a bit of a vector")
        record["pin_nets"].add(pin[0])
        pin_edges[pin[0]] = 0
    clocks = {name: signal(scopes, scope, name) for name in {record["clock"] for record in banks.values()}}
    clock_codes = {entry[0]: name for name, entry in clocks.items()}
    edges = {name: [] for name in clocks}
    clock_values = {}

    pin_values = {}
    values = {}
    time = 0
    with open(path, "rb") as stream:
        for line in stream:
            if line.startswith(b"$enddefinitions"):
                break
        for line in stream:
            first = line[0]
            if first == 35:
                time = int(line[1:])
                if time >= end:
                    break
                continue
            if first == 98:
                text, code = line[1:].decode().split()
            elif first in (48, 49, 120, 122):
                text, code = chr(first), line[1:].decode().strip()
            else:
                continue
            if code in clock_codes:
                name = clock_codes[code]
                bit = text[-1]
                if clock_values.get(name) == "0" and bit == "1" and time >= begin:
                    edges[name].append(time)
                clock_values[name] = bit
            if code in pin_edges:
                if pin_values.get(code) == "0" and text == "1" and time >= begin:
                    pin_edges[code] += 1
                pin_values[code] = text
            for entry, name, clock in watched.get(code, ()):
                bit = bit_value(text, entry)
                key = (code, entry[-1] if len(entry) == 4 else None)
                if values.get(key) != bit and time >= begin and key in values:
                    banks[name]["changes"].append(time)
                values[key] = bit

    # Without delays every output changes at its own clock's edge
    results = []
    for name, record in banks.items():
        times = edges[record["clock"]]
        off_edge = [time for time in record["changes"] if bisect.bisect_left(times, time) == len(times)
                    or times[bisect.bisect_left(times, time)] != time]
        if off_edge:
            raise DumpError(f"bank {name} changes at {off_edge[0]}, on no edge of {record['clock']}")
        changed = len(set(record["changes"]))
        edges_at_pins = max(pin_edges[code] for code in record["pin_nets"])
        results.append((name, record["bits"], record["clock"], len(times), changed, edges_at_pins))
    return step_ns, results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    window = commands.add_parser("windows", help="whole run and steady window of a dump")
    window.add_argument("dump")
    change = commands.add_parser("changes", help="clocks on which each register bank changes, steady window")
    change.add_argument("dump")
    change.add_argument("scope", help="the level's scope in the dump, dots between names")
    change.add_argument("registers", help="registers.tsv of the level's power session")
    change.add_argument("windows", help="the windows file of the same dump")
    args = parser.parse_args()

    try:
        if args.command == "windows":
            write_windows(windows(args.dump), sys.stdout)
            return 0
        found = read_windows(args.windows)
        registers = []
        with open(args.registers) as stream:
            if stream.readline().rstrip("\n").split("\t") != ["instance", "net", "clock", "clock_net"]:
                raise DumpError(f"{args.registers} does not start with its header")
            for line in stream:
                words = line.rstrip("\n").split("\t")
                if len(words) != 4:
                    raise DumpError(f"unparsed line in {args.registers}: {line.rstrip()}")
                registers.append(words)
        _, results = changes(args.dump, args.scope, registers, found)
    except (OSError, DumpError) as error:
        print(f"glitch-power: FAIL, {error}", file=sys.stderr)
        return 1
    print("bank\tbits\tclock\tclocks\tchanged\tpin_edges")
    for row in sorted(results):
        print("\t".join(str(word) for word in row))
    return 0


if __name__ == "__main__":
    sys.exit(main())
