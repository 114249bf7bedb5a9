#!/usr/bin/env python3
"""Compares the 4,096-bin derivative with release 2.0 on one bench run: each run is split at each release
of rst_n and aligned at its first launch on the core side, and at the host's frames on the ring side."""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "compare_release"))
from compare import Outputs  # noqa: E402

SHOWN = 4

# Start-up: the clears' wait after a release of rst_n, in cycles (2^(BIN_W-2) + 16)
WAIT = {"release": 528, "derivative": 1040}
# Clocks from the first rising edge of clk that sees rst_n high to the rise of launch_strobe[0] beyond
# the wait: two in the reset synchronizer, which scan mode bypasses, and one to the strobe register
LAUNCH_AFTER_WAIT = 3
SYNC_STAGES = 2

# The sample lane carries the ADC pairs of the two clocks before, which the bench draws at random until
# the first launch
SAMPLE_LANE_CLOCKS = 2

# Stream timing: a word is ready 3 clocks after its result beat leaves copy 3 (res_e lane m carries band
# 3 - m), and leaves in the first clock of its lane's slot from then on
READY_AFTER_BEAT = 3
LANE_BITS = 36
STREAM = ("out_valid", "out_phase", "out_bin", "out_band")

# Ring: ring_in is sampled after the edge at which the entry register takes it, so a byte shows on band
# q's ring_e q + 1 cycles later and on ring_out 6 cycles later (7 edges from ring_in to ring_out)
TOP_TARGET = 4
BROADCAST = 7
RING_OUT_DELAY = 6

# The bench's clocks: clk at 8.000 ns in the comparison, ring_clk at 40 ns with its first rise at 13.3 ns
CLOCK_NS = 8.0
RING_NS = 40.0
RING_START_NS = 13.3

# A STATUS bit that the core sets reads back as set in a ring read more than STATUS_EARLY_NS later and
# as clear in one less than STATUS_LATE_NS later. In between either is taken, since the bit crosses two
# ring edges of synchronizer.
STATUS_EARLY_NS = 160.0
STATUS_LATE_NS = 40.0

# Read-back that differs between the products: N_BINS (band address 2, the top's shadows at 0x14 to
# 0x17) with its reset value and width, and SHOT_PERIOD (top address 0) with its reset value
N_BINS_RESET = {"release": 2048, "derivative": 4096}
N_BINS_MASK = {"release": 0xFFF, "derivative": 0x1FFF}
SHOT_PERIOD_RESET = {"release": 2064, "derivative": 4112}


def number(value):
    try:
        return int(value, 16)
    except ValueError:
        return value


def matches(expected, seen):
    """expected is a value's text or a set of the texts that may be seen."""
    if isinstance(expected, set):
        return any(number(value) == number(seen) for value in expected)
    return number(expected) == number(seen)


def shown(expected):
    return "/".join(sorted(expected)) if isinstance(expected, set) else expected


def table(path):
    """One dictionary a clock, from (label, port) to the value's text."""
    outputs = Outputs(path)
    return [{(label, name): value for label, _, values in group for name, value in values.items()}
            for group in outputs.clocks], outputs.names


class Core:
    """One run's core side: its releases of rst_n and first launches."""

    def __init__(self, path, product):
        self.product = product
        self.rows, self.names = table(path)
        self.releases = [i for i in range(1, len(self.rows)) if self.pin(i, "edge_rst_n") == "1" and
                         (self.pin(i - 1, "edge_rst_n") == "0" or self.pin(i, "fell_rst_n") == "1")]

    def pin(self, clock, name):
        return self.rows[clock][("pins", name)]

    def end(self, part):
        return self.releases[part + 1] if part + 1 < len(self.releases) else len(self.rows)

    def active_end(self, part):
        """The first clock after the release that sees rst_n low again, or the part's end."""
        for clock in range(self.releases[part] + 1, self.end(part)):
            if self.pin(clock, "rst_n") == "0" or self.pin(clock, "edge_rst_n") == "0" or \
                    self.pin(clock, "fell_rst_n") == "1":
                return clock
        return self.end(part)

    def launch(self, part):
        """The first clock of the part in which launch_strobe[0] has risen, or None."""
        for clock in range(self.releases[part] + 1, self.active_end(part)):
            if number(self.rows[clock][("top", "launch_strobe")]) & 1 and \
                    not number(self.rows[clock - 1][("top", "launch_strobe")]) & 1:
                return clock
        return None

    def beats(self, start, stop):
        """Clocks in which copy 3's res_e shows a valid result beat, by lane."""
        found = {lane: [] for lane in range(4)}
        for clock in range(start, stop):
            lanes = number(self.rows[clock][("copy 3", "res_e")])
            if isinstance(lanes, str):
                continue
            for lane in range(4):
                if lanes >> (LANE_BITS * lane + LANE_BITS - 1) & 1:
                    found[lane].append(clock)
        return found


class Report:
    def __init__(self, ignored):
        self.ignored = set(ignored)
        self.failures = []
        self.notes = []
        self.differing = 0
        self.compared = 0
        self.ring_values = 0
        self.read_backs = 0
        self.retimed = 0
        self.either = 0
        self.ports = []
        self.first = []

    def fail(self, text):
        self.failures.append(text)

    def compare(self, where, expected, seen, skip=()):
        """One clock: every port of seen against the expected values (release -> derivative)."""
        self.compared += 1
        changed = [key for key in seen if key[0] not in ("pins", "ring_pins") and key[1] not in self.ignored
                   and key[1] not in skip and not matches(expected[key], seen[key])]
        self.record(where, changed, expected, seen)

    def compare_one(self, where, key, expected, seen):
        """One port in one ring cycle."""
        if key[1] in self.ignored:
            return
        self.ring_values += 1
        self.record(where, [] if matches(expected[key], seen[key]) else [key], expected, seen)

    def record(self, where, changed, expected, seen):
        if not changed:
            return
        self.differing += 1
        for key in changed:
            if key[1] not in self.ports:
                self.ports.append(key[1])
        if len(self.first) < SHOWN:
            self.first.append(f"{where}: " + ", ".join(f"{label} {name} {shown(expected[(label, name)])} -> "
                                                     f"{seen[(label, name)]}" for label, name in changed[:3]))


def stream_words(core, start, stop):
    return [(clock, 3 - number(core.rows[clock][("top", "out_band")]))
            for clock in range(start, stop) if core.rows[clock][("top", "out_valid")] == "1"]


def retimed_stream(release, launch, stop, shift, report, part):
    """The derivative's stream words, by clock after the launch, from release 2.0's: each word leaves in
    the first clock of its lane's slot at or after its ready time, and the derivative's slot counter runs
    shift clocks later against the launch."""
    beats = release.beats(launch, stop)
    words = {}
    phase = None
    for clock, lane in stream_words(release, launch, stop):
        after = clock - launch
        found = [beat for beat in beats[lane] if 0 <= clock - beat - READY_AFTER_BEAT <= 3]
        if len(found) != 1:
            report.fail(f"part {part}: release 2.0's word at clock {after} after the launch has "
                        f"{len(found)} result beats of lane {lane} 3 to 6 clocks before it")
            continue
        ready = found[0] + READY_AFTER_BEAT - launch
        if phase is None:
            phase = (after - lane) % 4
        if (after - lane) % 4 != phase or any((ready + wait - lane) % 4 == phase for wait in range(after - ready)):
            report.fail(f"part {part}: release 2.0's word at clock {after} after the launch does not leave in "
                        f"the first slot of lane {lane} after its ready time {ready}")
            continue
        wait = (lane + phase - shift - ready) % 4
        words[ready + wait] = {("top", name): release.rows[clock][("top", name)] for name in STREAM}
        report.retimed += ready + wait != after
    return words


def compare_core(release, derivative, report):
    """Core side, part by part. Returns each part's first launch in clocks after its release, in both runs."""
    if len(release.releases) != len(derivative.releases) or not release.releases:
        report.fail(f"rst_n is released {len(release.releases)} times in release 2.0's run and "
                    f"{len(derivative.releases)} times in the derivative's")
        return []

    # Before the first release both runs see the same pins in the same clocks
    first = release.releases[0]
    if derivative.releases[0] != first:
        report.fail(f"the first release of rst_n is at clock {first} in release 2.0's run and "
                    f"{derivative.releases[0]} in the derivative's")
        return []
    for clock in range(first):
        report.compare(f"clock {clock}", release.rows[clock], derivative.rows[clock])

    launches = []
    zero = {("top", name): "0" for name in STREAM}
    for part in range(len(release.releases)):
        start = {"release": release.releases[part], "derivative": derivative.releases[part]}
        launch = {"release": release.launch(part), "derivative": derivative.launch(part)}
        if launch["release"] is None or launch["derivative"] is None:
            report.fail(f"part {part}: no launch after the release of rst_n in "
                        + " and ".join(f"{name}'s run" for name in launch if launch[name] is None))
            continue

        # The first launch: the later of the set's start and the wait, which the derivative's shows
        scan = release.pin(start["release"], "edge_scan_mode") == "1"
        after_wait = LAUNCH_AFTER_WAIT - (SYNC_STAGES if scan else 0)
        spans = {name: launch[name] - start[name] for name in launch}
        expected = max(spans["release"], WAIT["derivative"] + after_wait)
        launches.append((spans["release"], spans["derivative"]))
        if spans["release"] < WAIT["release"] + after_wait:
            report.fail(f"part {part}: release 2.0 launches {spans['release']} clocks after the release, "
                        f"before its wait of {WAIT['release']} cycles")
        if spans["derivative"] != expected:
            report.fail(f"part {part}: the derivative launches {spans['derivative']} clocks after the release, "
                        f"expected {expected} (release 2.0 {spans['release']})")

        # Before the launch the derivative holds what release 2.0 shows until its own launch
        held(release, derivative, start, spans, f"part {part} clock {{}} after the release", report,
             skip=("smp_w",))

        # From the launch every clock, until rst_n is asserted again, a run ends or the bench's pins differ.
        # In the last 3 clocks a word that waits for its slot may leave in one product and be cut by the
        # reset in the other, so the stream is left out there.
        ends = {"release": release.active_end(part), "derivative": derivative.active_end(part)}
        length = min(ends[name] - launch[name] for name in ends)
        shift = spans["derivative"] - spans["release"]
        words = retimed_stream(release, launch["release"], ends["release"], shift, report, part)
        for offset in range(length):
            old = release.rows[launch["release"] + offset]
            new = derivative.rows[launch["derivative"] + offset]
            if any(old[key] != new[key] for key in old if key[0] == "pins"):
                report.notes.append(f"part {part}: the bench's pins differ from clock {offset} after the launch on, "
                                    f"{length - offset} clocks left out")
                break
            skip = ("smp_w",) if offset < SAMPLE_LANE_CLOCKS else ()
            if offset >= length - 3:
                skip += STREAM
            expected_row = dict(old)
            expected_row.update(words.get(offset, zero))
            report.compare(f"part {part} clock {offset} after the launch", expected_row, new, skip=skip)

        # While rst_n is asserted, aligned at the assertion
        spans = {"release": release.end(part) - ends["release"], "derivative": derivative.end(part) - ends["derivative"]}
        if spans["release"] and spans["derivative"]:
            held(release, derivative, ends, spans, f"part {part} clock {{}} of the reset", report)
    return launches


def held(release, derivative, start, spans, where, report, skip=()):
    """A stretch that the derivative may hold longer: its clock n after its start is release 2.0's clock n
    after its own, or release 2.0's last clock of the stretch."""
    for offset in range(spans["derivative"]):
        reference = release.rows[start["release"] + min(offset, spans["release"] - 1)]
        seen = derivative.rows[start["derivative"] + offset]
        if any(reference[key] != seen[key] for key in reference if key[0] == "pins"):
            break
        report.compare(where.format(offset), reference, seen, skip=skip)


def frames(rows):
    """Host events: a byte with bit 7 set at ring_in, or a change of ring_rst_n."""
    found = []
    for cycle, row in enumerate(rows):
        byte = number(row[("ring_pins", "ring_in")])
        if isinstance(byte, int) and byte & 0x80:
            found.append((cycle, "frame", tuple(number(rows[c][("ring_pins", "ring_in")])
                                                for c in range(cycle, min(cycle + 7, len(rows))))))
        if cycle and row[("ring_pins", "ring_rst_n")] != rows[cycle - 1][("ring_pins", "ring_rst_n")]:
            found.append((cycle, "ring_rst_n " + row[("ring_pins", "ring_rst_n")], ()))
    return found


def byte_ports(target=None):
    """The ring's byte outputs with their delay after ring_in, or those that carry a read's data."""
    ports = [(f"copy {copy}", "ring_e", 1 + copy) for copy in range(4)] + [("ring_top", "ring_out", RING_OUT_DELAY)]
    if target is None:
        return ports + [(f"copy {copy}", "ringft_w", 0) for copy in range(4)]
    return [port for port in ports if port[0] == "ring_top" or int(port[0].split()[1]) >= target]


def core_time(clock):
    """When the probe reads core clock n, in ns."""
    return (clock + 1) * CLOCK_NS + 1.0


def status_bit(event, read):
    """A STATUS bit set at core clock event, as the ring reads it at read (ns): 1, 0, or None for either,
    since it crosses a synchronizer of two ring edges first."""
    if event is None:
        return 0
    if core_time(event) < read - STATUS_EARLY_NS:
        return 1
    if core_time(event) > read - STATUS_LATE_NS:
        return 0
    return None


def status_events(core, clock):
    """Core clocks at which the top's clears done and running bits were last set before clock, or None."""
    parts = [part for part, start in enumerate(core.releases) if start <= clock]
    if not parts:
        return None, None
    part = parts[-1]
    start = core.releases[part]
    scan = core.pin(start, "edge_scan_mode") == "1"
    done = start + WAIT[core.product] + LAUNCH_AFTER_WAIT - (SYNC_STAGES if scan else 0) - 1
    launch = core.launch(part)
    return done, None if launch is None else launch - 1


def ring_predicted(rows, events, cores, report):
    """Release 2.0's ring outputs, each a set of the values that the derivative may show: the read-back
    of N_BINS and SHOT_PERIOD with the derivative's reset values and widths, and the top's STATUS with
    the clears done and running bits of the derivative's own start-up."""
    predicted = [{key: {value} for key, value in row.items()} for row in rows]
    written = {}
    in_reset = False
    for index, (cycle, kind, data) in enumerate(events):
        if kind.startswith("ring_rst_n"):
            written = {}
            in_reset = kind.endswith("0")
            continue
        if in_reset or len(data) < 7 or any(byte & 0x80 for byte in data[1:]):
            continue
        write = data[0] >> 6 & 1
        target = data[0] >> 3 & 7
        address = data[1]
        value = sum((data[2 + group] & 0x7F) << (7 * group) for group in range(5))
        if write:
            for node in range(5):
                if target in (node, BROADCAST):
                    written[(node, address)] = value
            continue
        if cycle + RING_OUT_DELAY + 6 >= len(rows):
            continue
        returned = sum((number(rows[cycle + RING_OUT_DELAY + 2 + group][("ring_top", "ring_out")]) & 0x7F)
                       << (7 * group) for group in range(5))
        if target == TOP_TARGET and address == 6:
            # The top node puts the value into byte 2 as it passes, 7 edges after ring_in
            reads = {name: RING_START_NS + RING_NS * (cycles[index] + 7) for name, cycles in
                     (("release", [event[0] for event in events]), ("derivative", cores["derivative_cycles"]))}
            bits = {}
            for name in ("release", "derivative"):
                core = cores[name]
                clock = int((reads[name] - core_time(0)) // CLOCK_NS)
                bits[name] = [status_bit(event, reads[name]) for event in status_events(core, clock)]
                report.either += bits[name].count(None)
            for bit, seen in zip((1, 2), bits["release"]):
                if seen is not None and returned >> bit & 1 != seen:
                    report.fail(f"ring cycle {cycle}: release 2.0's STATUS {returned:#x} has bit {bit} at "
                                f"{returned >> bit & 1}, its start-up gives {seen}")
            values = {returned & ~0b110}
            for bit, state in zip((1, 2), bits["derivative"]):
                values = {value | (1 << bit) for value in values} if state == 1 else \
                    values | {value | (1 << bit) for value in values} if state is None else values
            report.read_backs += values != {returned}
            predicted[cycle + RING_OUT_DELAY + 2][("ring_top", "ring_out")] = {f"{value:02x}" for value in values}
            continue
        if target == TOP_TARGET and 0x14 <= address < 0x18:
            band, register = address - 0x14, "N_BINS"
        elif target < TOP_TARGET and address == 2:
            band, register = target, "N_BINS"
        elif target == TOP_TARGET and address == 0:
            band, register = None, "SHOT_PERIOD"
        else:
            continue
        if register == "N_BINS":
            held_value = written.get((band, 2))
            values = {name: N_BINS_RESET[name] if held_value is None else held_value & N_BINS_MASK[name]
                      for name in N_BINS_RESET}
        else:
            held_value = written.get((TOP_TARGET, 0))
            values = {name: SHOT_PERIOD_RESET[name] if held_value is None else held_value & 0xFFFF
                      for name in SHOT_PERIOD_RESET}
        if returned != values["release"]:
            report.fail(f"ring cycle {cycle}: release 2.0 reads {register} back as {returned}, "
                        f"{values['release']} from the host's writes")
            continue
        report.read_backs += values["derivative"] != values["release"]
        for label, port, delay in byte_ports(target):
            for group in range(5):
                row = predicted[cycle + delay + 2 + group]
                if row[(label, port)] != {f"{values['release'] >> (7 * group) & 0x7F:02x}"}:
                    report.fail(f"ring cycle {cycle}: release 2.0's {register} read-back is not on {label} {port} "
                                f"{delay} cycles after ring_in")
                row[(label, port)] = {f"{values['derivative'] >> (7 * group) & 0x7F:02x}"}
    return predicted


def compare_ring(release_rows, derivative_rows, cores, report):
    """Ring side. Every byte output is compared frame by frame: byte n of a host frame at its own delay
    on each output, and every other cycle idle. The clock and reset pass-throughs are compared cycle by
    cycle from each host event to the next, up to the shorter stretch."""
    release_events = frames(release_rows)
    derivative_events = frames(derivative_rows)
    if [(kind, data) for _, kind, data in release_events] != [(kind, data) for _, kind, data in derivative_events]:
        report.fail("the host's frames and ring resets differ between the runs")
        return
    if not release_events:
        report.fail("no host frame on the ring")
        return
    cores["derivative_cycles"] = [cycle for cycle, _, _ in derivative_events]
    predicted = ring_predicted(release_rows, release_events, cores, report)

    # Bytes of each frame, up to the next frame's start
    starts = {"release": [(cycle, data) for cycle, kind, data in release_events if kind == "frame"],
              "derivative": [(cycle, data) for cycle, kind, data in derivative_events if kind == "frame"]}
    carried = {"release": set(), "derivative": set()}
    for index, ((old, _), (new, _)) in enumerate(zip(starts["release"], starts["derivative"])):
        lengths = [7]
        for name, start in (("release", old), ("derivative", new)):
            if index + 1 < len(starts[name]):
                lengths.append(starts[name][index + 1][0] - start)
        for label, port, delay in byte_ports():
            for byte in range(min(lengths)):
                if new + delay + byte >= len(derivative_rows) or old + delay + byte >= len(release_rows):
                    continue
                carried["release"].add((old + delay + byte, label, port))
                carried["derivative"].add((new + delay + byte, label, port))
                report.compare_one(f"ring cycle {byte} of frame {index}", (label, port),
                                   predicted[old + delay + byte], derivative_rows[new + delay + byte])

    # Idle bytes everywhere else, in both runs
    for name, rows in (("release", release_rows), ("derivative", derivative_rows)):
        for cycle, row in enumerate(rows):
            for label, port, _ in byte_ports():
                if (cycle, label, port) not in carried[name] and row[(label, port)] != "00":
                    report.fail(f"ring cycle {cycle} of {name}'s run: {label} {port} {row[(label, port)]} "
                                f"outside any host frame")

    # Pass-throughs, from each host event to the next
    passed = [key for key in release_rows[0] if key[1] in ("ring_clk_w", "ring_rst_n_w")]
    spans = [(0, 0)] + [(old, new) for (old, _, _), (new, _, _) in zip(release_events, derivative_events)]
    ends = [(old, new) for old, new in spans[1:]] + [(len(release_rows), len(derivative_rows))]
    for (old, new), (old_end, new_end) in zip(spans, ends):
        for offset in range(min(old_end - old, new_end - new)):
            for key in passed:
                report.compare_one(f"ring cycle {old + offset}", key, predicted[old + offset],
                                   derivative_rows[new + offset])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("release", help="folder of release 2.0's core.txt and ring.txt")
    parser.add_argument("derivative", help="folder of the derivative's core.txt and ring.txt")
    parser.add_argument("--ignore", action="append", default=[], metavar="PORT",
                        help="a port left out of the comparison (repeatable)")
    args = parser.parse_args()
    report = Report(args.ignore)

    release = Core(pathlib.Path(args.release) / "core.txt", "release")
    derivative = Core(pathlib.Path(args.derivative) / "core.txt", "derivative")
    if release.names != derivative.names:
        raise SystemExit("the two core files name different ports")
    launches = compare_core(release, derivative, report)
    release_ring, release_names = table(pathlib.Path(args.release) / "ring.txt")
    derivative_ring, derivative_names = table(pathlib.Path(args.derivative) / "ring.txt")
    if release_names != derivative_names:
        raise SystemExit("the two ring files name different ports")
    compare_ring(release_ring, derivative_ring, {"release": release, "derivative": derivative}, report)

    spans = ", ".join(f"{old}/{new}" for old, new in launches)
    summary = (f"{len(launches)} part{'s' if len(launches) != 1 else ''}, first launch {spans} clocks after the "
               f"release (release 2.0/derivative), {report.compared} clocks and {report.ring_values} ring values "
               f"compared, {report.retimed} stream words retimed, {report.read_backs} read-backs predicted "
               f"({report.either} STATUS bits near a change taken either way)")
    if report.ignored:
        summary += f" but {', '.join(sorted(report.ignored))}"
    if report.failures or report.differing:
        print(f"{summary}: {len(report.failures)} rule failures, outputs differ in {report.differing}")
        for text in report.failures[:SHOWN]:
            print(f"  {text}")
        if report.ports:
            print(f"  ports that differ: {', '.join(report.ports)}")
        for text in report.first:
            print(f"  {text}")
        for text in report.notes:
            print(f"  {text}")
        return 1
    print(f"{summary}, every output equal as predicted")
    for text in report.notes:
        print(f"  {text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
