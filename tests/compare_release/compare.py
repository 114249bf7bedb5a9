#!/usr/bin/env python3
"""Compares two files of das_top and das_band outputs from compare_probe.sv, clock by clock and port by port."""

import argparse
import bisect
import copy
import re
import sys

SHOWN = 3
VALUE = re.compile(r"[0-9a-fA-FxXzZ]+")
HEX = re.compile(r"[0-9a-fA-F]+")

# Ring frames as they leave ring_out
FRAME_BYTES = 7
TOP_TARGET = 4
BROADCAST = 7
TOP_CONTROL = 0x05
COMMIT = 0x7F

# A taken set waits 64 clocks before a shot end may apply it, so a commit whose frame leaves ring_out
# within 64 clocks of a launch can only act at a later one
APPLY_AGE = 64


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


def hex_value(text):
    return int(text, 16) if HEX.fullmatch(text) else None


def ring_bytes(tops, benches):
    """The byte that leaves ring_out after each ring edge (None while the ring is in reset or unknown), the
    first clock of each edge, and whether ring_rst_n is asserted within it."""
    edges = {}
    for clock, (top, bench) in enumerate(zip(tops, benches)):
        edge = int(bench["ring_edge"])
        entry = edges.setdefault(edge, {"clock": clock, "byte": None, "reset": False})
        if bench["ring_rst_n"] != "1":
            entry["reset"] = True
        elif entry["byte"] is None and not entry["reset"]:
            entry["byte"] = hex_value(top["ring_out"])
    numbers = sorted(edges)
    if numbers != list(range(numbers[0], numbers[-1] + 1)):
        raise SystemExit("a ring edge has no clock in the files, so its byte is unknown")
    return [(number, edges[number]) for number in numbers]


def predict_live_only(release):
    """Release 1.3's change applied to the release's outputs. The top's CONTROL bit 1 reads back as last
    written through the ring (0 after ring_rst_n), and every word of live = 0 leaves no trace while
    LIVE_ONLY is in force. The bit takes effect at the launch of a set's first shot (the launch whose lane
    mark lasts two clocks), with the value of the last commit before it, or of the ring's registers at a
    release of rst_n, and rst_n takes it out of force. Events come only from the release's outputs and the
    bench's resets and ring edges."""
    groups = release.clocks
    tops = [next(values for _, kind, values in group if kind == "top") for group in groups]
    benches = [next(values for _, kind, values in group if kind == "bench") for group in groups]
    lanes = [next(values for label, _, values in group if label == "copy 1")["lch_w"] for group in groups]

    # frames at ring_out: the written bit, commits and read-backs of the top's CONTROL
    image = 0
    image_changes = [(0, 0)]
    requests = []
    readbacks = {}
    frame = []

    def frame_seen(complete):
        head = frame[0][1]
        write = bool(head & 0x40)
        target = (head >> 3) & 7
        address = frame[1][1] if len(frame) > 1 else None
        if target not in (TOP_TARGET, BROADCAST) or address is None:
            return
        if not write and address == TOP_CONTROL and len(frame) > 2:
            readbacks[frame[2][0]] = (image, frame[2][1])
        if write and address == TOP_CONTROL and complete:
            image_changes.append((frame[6][2], (frame[2][1] >> 1) & 1))
        if write and address == COMMIT:
            requests.append((frame[-1][2], image, complete))

    for number, edge in ring_bytes(tops, benches):
        value = edge["byte"]
        if value is not None and value & 0x80:
            if len(frame) > 1:
                frame_seen(False)
            frame = [(number, value, edge["clock"])]
        elif value is not None and frame:
            frame.append((number, value, edge["clock"]))
        if len(frame) == FRAME_BYTES:
            frame_seen(True)
            image = image_changes[-1][1]
            frame = []
        if edge["reset"]:
            if len(frame) > 1:
                frame_seen(False)
            frame = []
            image = 0
            image_changes.append((edge["clock"], 0))
    change_clocks = [clock for clock, _ in image_changes]

    def image_at(clock):
        return image_changes[bisect.bisect_right(change_clocks, clock) - 1][1]

    # resets of the core, launches and the switches among them
    count = len(groups)
    in_reset = [bench["rst_n"] != "1" for bench in benches]
    releases = [clock for clock in range(1, count) if in_reset[clock - 1] and not in_reset[clock]]
    requests += [(clock, image_at(clock), True) for clock in releases]
    requests.sort()
    assertions = [clock for clock in range(count) if in_reset[clock] and (clock == 0 or not in_reset[clock - 1])]
    strobe = [(hex_value(top["launch_strobe"]) or 0) & 1 for top in tops]
    lane = [(hex_value(value) or 0) & 1 for value in lanes]
    switches = [clock for clock in range(1, count - 3)
                if strobe[clock] and not strobe[clock - 1] and lane[clock + 2] and lane[clock + 3]]

    # The set that starts at a switch is the last one committed since the switch before, or the ring's
    # registers at a release of rst_n. A commit cut by ring_rst_n may have been taken or dropped, so one
    # after the last whole commit must carry the same bit, or the bit cannot be predicted.
    changes = [(clock, 0) for clock in assertions]
    previous = None
    for launch in switches:
        low = max([clock for clock in assertions if clock < launch] + [-1])
        if previous is not None:
            low = max(low, previous - APPLY_AGE)
        candidates = [(clock, bit, certain) for clock, bit, certain in requests if low < clock <= launch - APPLY_AGE]
        if not candidates:
            raise SystemExit(f"the set that starts at clock {launch} follows no commit or release of rst_n")
        certain = [index for index, (_, _, sure) in enumerate(candidates) if sure]
        start = certain[-1] if certain else 0
        bits = {bit for _, bit, _ in candidates[start:]}
        if len(bits) != 1:
            raise SystemExit(f"LIVE_ONLY of the set that starts at clock {launch} cannot be predicted: the commits "
                             f"since the last set carry both values, and some were cut by ring_rst_n")
        changes.append((launch, bits.pop()))
        previous = launch
    changes.sort()

    # the predicted outputs
    predicted = copy.deepcopy(groups)
    in_force = 0
    position = 0
    removed = 0
    kept = 0
    spans = 0
    distances = []
    non_live = []
    for clock, group in enumerate(predicted):
        while position < len(changes) and changes[position][0] <= clock:
            spans += changes[position][1] and not in_force
            in_force = changes[position][1]
            position += 1
        top = next(values for _, kind, values in group if kind == "top")
        phase = hex_value(top["out_phase"])
        if top["out_valid"] == "1" and phase is not None and not phase >> 16:
            non_live.append(clock)
            if in_force:
                removed += 1
                for name in ("out_valid", "out_phase", "out_bin", "out_band"):
                    top[name] = "0" * len(top[name])
            else:
                kept += 1
    turns = [clock for (clock, bit), (_, before) in zip(changes[1:], changes) if bit != before and clock in switches]
    for launch in turns:
        index = bisect.bisect_left(non_live, launch)
        if index:
            distances.append(launch - non_live[index - 1])
        if index < len(non_live):
            distances.append(non_live[index] - launch)

    set_bits = 0
    for number, edge in ring_bytes(tops, benches):
        if number not in readbacks or not readbacks[number][0]:
            continue
        for clock in range(edge["clock"], count):
            bench = benches[clock]
            if int(bench["ring_edge"]) != number:
                break
            top = next(values for _, kind, values in predicted[clock] if kind == "top")
            value = hex_value(top["ring_out"])
            if value != readbacks[number][1] or bench["ring_rst_n"] != "1":
                continue
            if value & 2:
                raise SystemExit(f"the release's read-back of CONTROL at clock {clock} has bit 1 set")
            top["ring_out"] = f"{value | 2:0{len(top['ring_out'])}x}"
        set_bits += 1

    summary = (f"{removed} words of live = 0 removed while LIVE_ONLY was in force (from {spans} "
               f"{'launch' if spans == 1 else 'launches'}) and {kept} kept, {set_bits} of {len(readbacks)} "
               "read-backs of CONTROL with bit 1 set")
    if distances:
        summary += f", nearest word of live = 0 {min(distances)} clocks from a launch that changes the bit"
    return predicted, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("release", help="outputs of the release's RTL")
    parser.add_argument("candidate", help="outputs of the RTL or netlist under test")
    parser.add_argument("--ignore", action="append", default=[], metavar="PORT",
                        help="a port left out of the comparison, in every line kind that has it (repeatable)")
    parser.add_argument("--change", choices=["live_only"],
                        help="compare with the release's outputs as this change of release 1.3 predicts them")
    args = parser.parse_args()

    release = Outputs(args.release)
    candidate = Outputs(args.candidate)
    prediction = None
    if args.change:
        release.clocks, prediction = predict_live_only(release)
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
        if prediction:
            print(f"{total} clocks, every output of das_top and of the four copies as predicted{left_out}: {prediction}")
        else:
            print(f"{total} clocks, every output of das_top and of the four copies equal{left_out}")
        return 0
    summary = f"outputs differ in {differing} of {min(total, length)} clocks"
    if length != total:
        summary += f", and the run takes {length} clocks against the release's {total}"
    print(summary)
    if prediction:
        print(f"predicted from the release: {prediction}")
    if changed_ports:
        print(f"ports that differ: {', '.join(changed_ports)}")
    if first["copies"] or first["top"]:
        print(f"first differences ({'predicted' if prediction else 'release'} -> under test):")
        for line in first["copies"] + first["top"]:
            print(f"  {line}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
