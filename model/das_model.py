"""Bit-exact reference model of the DAS demodulator core.

Entry points for the case generator (names and fields stay stable):

* ``BandConfig``, ``Config``, ``Segment``: one configuration set and the span of shot cycles it runs.
* ``check_config(config, taps, running)`` returns the failed rules of the top's check (empty when accepted).
* ``bin0_clocks(config, taps, delay)`` gives B_k of every band, ``stagger_weights(config, taps)`` W[k].
* ``switch_hazards(old, new, taps)`` lists what the specification leaves open at that change.
* ``run_epoch(samples, segments, taps)`` runs one epoch from ``rst_n`` and returns an ``Epoch``:
  ``shots[k][cycle]`` (``Shot``: mark and bin0 clocks, switch, enable, dok, xok and per bin phase, dphi,
  xphi) and ``words[k]``, the stream words of band k as (cycle, bin, out_phase), without those that
  ``LIVE_ONLY`` keeps out. ``samples_needed`` gives the length of sample stream that it reads. It raises
  ``ModelError`` where the specification leaves the outcome open.
* Unit arithmetic on numpy arrays: ``nco_sin_cos``, ``mix``, ``cic_integrate``, ``cic_comb``,
  ``comp_fir``, ``cordic``.
* Ring frames and registers are in ``ring_model`` and re-exported here.
* Products: ``bin_width`` is 11 for release 2.0's 2,048 bins a band (the default everywhere) and 12 for the
  4,096-bin derivative. ``max_bins``, ``reset_config``, ``startup_wait`` and ``first_launch`` give what
  differs between them, and ``check_config``, ``run_epoch`` and ``RingModel`` take it as a keyword.

``samples[t]`` is sample t of the epoch, t = 0 being sample 0 of band 0's first shot (adc_s0 of the pair
captured at the first clk edge after launch_strobe[0] rises). Shot cycle s of a segment starting at clock
T launches band k at clock T + s * P + O_k, which is sample 2 * (T + s * P + O_k).
"""

from dataclasses import dataclass, field
from functools import lru_cache

import numpy as np

from .gen_tables import comp_coeffs, cordic_angles, nco_table
from .ring_model import (BAND_REGISTERS, BIN_WIDTHS, BROADCAST, RING_NODES, TOP_REGISTERS, TOP_TARGET, Frame,
                         Register, RingModel, band_registers, decode_frame, encode_frame, ring_bytes,
                         top_registers)

COMP_TAPS = 15
MAX_BINS = 2048
# Clocks from the release of rst_n to the first rise of launch_strobe[0] beyond the start-up wait, for a
# set that the top holds from before the reset: two in the reset synchronizer (none in scan mode), the
# apply and the strobe register. The bench counts from the clock in which rst_n rises.
RELEASE_LAUNCH = 4
SYNC_STAGES = 2
MIN_DISTANCE = 12
ACC_MASK = (1 << 32) - 1
CIC_STAGES = 5
CIC_DECIMATION = 8
CIC_WIDTH = 27
CIC_SHIFT = 9
FIR_SHIFT = 15
FIR_WIDTH = 20
CORDIC_WIDTH = 26
CORDIC_STAGES = 16
PHASE_MASK = 0xFFFF
LOOP_ACC_MASK = 0xFFFFFF
WEIGHT_MAX = 255
QUARTER_TURN = 1 << 14
SETTLING_SHOTS = 2
# Clocks from a word's bin time B_k + 4b (with D = 0) to the first clock in which it can leave the stream,
# counted from the clock in which launch_strobe[0] rises for the epoch's first shot. The word may wait up to
# SLOT_WAIT more clocks for its lane's slot, whose phase the interface leaves open.
STREAM_DELAY = 35
SLOT_WAIT = 3


class ModelError(ValueError):
    """The request lies outside what the specification defines."""


def wrap(values, bits):
    half = 1 << (bits - 1)
    return ((values + half) & ((1 << bits) - 1)) - half


def group_delay(taps):
    return 4 * (taps - 1)


# Products

def _product(bin_width):
    if bin_width not in BIN_WIDTHS:
        raise ValueError(f"bin width {bin_width}, not one of {BIN_WIDTHS}")
    return bin_width


def max_bins(bin_width=11):
    """Largest N_BINS that the top accepts, 2,048 or 4,096."""
    return 1 << _product(bin_width)


def clear_cycles(bin_width=11):
    """Cycles of the SRAM clears after a release of rst_n, one word of every bank a cycle."""
    return max_bins(bin_width) // 4


def startup_wait(bin_width=11):
    """Cycles after its own reset release before the top starts a shot: the clears and 16 more."""
    return clear_cycles(bin_width) + 16


def reset_config(bin_width=11):
    """The set that the registers hold after reset. Its SHOT_PERIOD leaves the last bin of a shot 73
    samples before the next launch, so that it passes the check."""
    bins = max_bins(bin_width)
    return Config(bands=(BandConfig(n_bins=bins),) * 4, shot_period=bins + 16)


def first_launch(released, start=None, bin_width=11, scan_mode=False):
    """Clock of the first rise of launch_strobe[0] after rst_n rises in clock ``released``: the later of
    the start-up wait and ``start``, the clock at which the accepted set would launch without the wait
    (None for a set that the core takes again from the ring well within the wait)."""
    ready = released + startup_wait(bin_width) + RELEASE_LAUNCH - (SYNC_STAGES if scan_mode else 0)
    return ready if start is None else max(ready, start)


# Tables

@lru_cache(maxsize=None)
def _quarter_table():
    return np.array(nco_table(), dtype=np.int64)


@lru_cache(maxsize=None)
def _angles():
    return tuple(int(a) for a in cordic_angles())


@lru_cache(maxsize=None)
def coefficients(taps=COMP_TAPS):
    return tuple(int(h) for h in comp_coeffs(taps))


def check_tables(table, angles, coeffs):
    """Return the ways in which the tables break the specification (empty when they hold)."""
    problems = []
    if len(table) != 256:
        problems.append(f"sine table has {len(table)} entries")
    else:
        for a, value in enumerate(table):
            expected = int(np.floor(2047 * np.sin(2 * np.pi * (a + 0.5) / 1024) + 0.5))
            if value != expected:
                problems.append(f"T[{a}] = {value}, formula gives {expected}")
        for a in range(255):
            if table[a] > table[a + 1]:
                problems.append(f"T falls at {a}")
        for a in range(256):
            radius = table[a] ** 2 + table[255 - a] ** 2 - 2047 ** 2
            if abs(radius) > 2 * 2047:
                problems.append(f"T[{a}] and T[{255 - a}] are not sine and cosine of one angle")
    if len(angles) != CORDIC_STAGES:
        problems.append(f"{len(angles)} CORDIC angles")
    else:
        for i, value in enumerate(angles):
            expected = int(np.floor(65536 * np.arctan(2.0 ** -i) / (2 * np.pi) + 0.5))
            if value != expected:
                problems.append(f"A[{i}] = {value}, formula gives {expected}")
    taps = len(coeffs)
    if taps % 2 == 0 or not 15 <= taps <= 31:
        problems.append(f"{taps} coefficients")
    if list(coeffs) != list(coeffs)[::-1]:
        problems.append("coefficients not symmetric")
    if sum(coeffs) != 1 << 15:
        problems.append(f"coefficient sum {sum(coeffs)}")
    if sum(abs(h) for h in coeffs) >= 1 << 16:
        problems.append(f"coefficient absolute sum {sum(abs(h) for h in coeffs)}")
    if any(not -(1 << 15) <= h < (1 << 15) for h in coeffs):
        problems.append("coefficient outside 16 bits")
    return problems


# Mixer

def nco_theta(offsets, freq):
    """Accumulator phase of samples ``offsets`` after the last launch mark."""
    return (np.asarray(offsets, dtype=np.int64) * (freq & ACC_MASK)) & ACC_MASK


def nco_sin_cos(theta, table=None):
    table = _quarter_table() if table is None else np.asarray(table, dtype=np.int64)
    index = (np.asarray(theta, dtype=np.int64) >> 22) & 0x3FF
    quadrant = index >> 8
    fine = index & 0xFF
    rising = table[fine]
    falling = table[255 - fine]
    sine = np.choose(quadrant, [rising, falling, -rising, -falling])
    cosine = np.choose(quadrant, [falling, -rising, -falling, rising])
    return sine, cosine


def mix(samples, theta, table=None):
    samples = np.asarray(samples, dtype=np.int64)
    sine, cosine = nco_sin_cos(theta, table)
    return (samples * cosine) >> 11, (samples * -sine) >> 11


# CIC decimator

def cic_integrate(values):
    """Five 27-bit integrators over a stream with zero history; element t holds the state after sample t."""
    state = np.asarray(values, dtype=np.int64)
    for _ in range(CIC_STAGES):
        state = wrap(np.cumsum(state), CIC_WIDTH)
    return state


def cic_comb(values):
    """Five 27-bit combs over the integrator state at successive decimation instants (zero history)."""
    state = np.asarray(values, dtype=np.int64)
    for _ in range(CIC_STAGES):
        delayed = np.concatenate(([0], state[:-1]))
        state = wrap(state - delayed, CIC_WIDTH)
    return state


def cic(values, phase):
    """CIC output (18 bits) at the instants t = phase + 8m of a stream with zero history."""
    integrated = cic_integrate(values)
    return cic_comb(integrated[phase::CIC_DECIMATION]) >> CIC_SHIFT


# Compensation FIR

def comp_fir(values, coeffs):
    values = np.asarray(values, dtype=np.int64)
    full = np.convolve(values, np.asarray(coeffs, dtype=np.int64))[:len(values)]
    return wrap((full + (1 << 14)) >> FIR_SHIFT, FIR_WIDTH)


# CORDIC

def cordic(in_i, in_q, angles=None):
    angles = _angles() if angles is None else angles
    in_i = np.asarray(in_i, dtype=np.int64)
    in_q = np.asarray(in_q, dtype=np.int64)
    negative = in_i < 0
    x = wrap(np.where(negative, -in_i, in_i) << 2, CORDIC_WIDTH)
    y = wrap(np.where(negative, -in_q, in_q) << 2, CORDIC_WIDTH)
    z = np.where(negative, 32768, 0).astype(np.int64)
    for i in range(CORDIC_STAGES):
        up = y >= 0
        x_step = y >> i
        y_step = x >> i
        x, y = (wrap(np.where(up, x + x_step, x - x_step), CORDIC_WIDTH),
                wrap(np.where(up, y - y_step, y + y_step), CORDIC_WIDTH))
        z = np.where(up, z + angles[i], z - angles[i]) & PHASE_MASK
    return z


# Configuration

@dataclass(frozen=True)
class BandConfig:
    freq: int = 0
    range_zero: int = 0
    n_bins: int = 2048
    enable: bool = True


@dataclass(frozen=True)
class Config:
    bands: tuple = (BandConfig(),) * 4
    shot_period: int = 2064
    offsets: tuple = (12, 24, 36)
    strobe_width: int = 8
    live_only: bool = False

    @property
    def period(self):
        return 4 * self.shot_period

    def offset(self, band):
        return 0 if band == 0 else self.offsets[band - 1]

    @classmethod
    def from_registers(cls, band_registers, top_registers):
        """Build a set from register values keyed by name (as held by ``RingModel``)."""
        bands = tuple(BandConfig(freq=r["NCO_FREQ"], range_zero=r["RANGE_ZERO"], n_bins=r["N_BINS"],
                                 enable=bool(r["CONTROL"] & 1)) for r in band_registers)
        return cls(bands=bands, shot_period=top_registers["SHOT_PERIOD"],
                   offsets=tuple(top_registers[f"OFFSET{k}"] for k in (1, 2, 3)),
                   strobe_width=top_registers["STROBE_WIDTH"],
                   live_only=bool(top_registers["CONTROL"] & 2))


def bin0_clocks(config, taps=COMP_TAPS, delay=0):
    """B_k in clocks from the shot counter's start, D = ``delay``."""
    return [config.offset(k) + (config.bands[k].range_zero + 7 + group_delay(taps)) // 2 + delay
            for k in range(4)]


def stagger_weights(config, taps=COMP_TAPS):
    """W[k], band k-1's bin 0 to band k's bin 0 in 256ths of the shot period, rounded down and held
    at 255; W[0] is not used and given as 0."""
    bin0 = bin0_clocks(config, taps)
    return [0] + [min(WEIGHT_MAX, (256 * (bin0[k] - bin0[k - 1])) // config.period) for k in (1, 2, 3)]


def check_config(config, taps=COMP_TAPS, running=None, bin_width=11):
    """Rules of the top's configuration check that the set fails; an empty list means accepted.

    ``running`` is the set that is launching shots when this one is committed, or None when the launch
    generator is stopped.
    """
    failed = []
    counts = {band.n_bins for band in config.bands}
    n_bins = config.bands[0].n_bins
    largest = max_bins(bin_width)
    if len(counts) != 1:
        failed.append("n_bins differ between bands")
    elif not 1 <= n_bins <= largest:
        failed.append(f"n_bins {n_bins} outside 1 to {largest}")
    period = config.period
    lag = group_delay(taps) + 7
    for k, band in enumerate(config.bands):
        last = band.range_zero + lag + 8 * (band.n_bins - 1)
        if last >= 2 * period:
            failed.append(f"band {k}: last bin at sample {last}, not before the next launch at {2 * period}")
    for k in (1, 2, 3):
        if config.offset(k) >= period:
            failed.append(f"offset {k} not below the period")
    bins = bin0_clocks(config, taps)
    for k in range(3):
        if bins[k + 1] - bins[k] < MIN_DISTANCE:
            failed.append(f"bin 0 of band {k + 1} only {bins[k + 1] - bins[k]} clocks after band {k}")
    if bins[0] + period - bins[3] < MIN_DISTANCE:
        failed.append(f"wrap from band 3 to band 0 only {bins[0] + period - bins[3]} clocks")
    if not 1 <= config.strobe_width <= 255 or config.strobe_width >= period:
        failed.append(f"strobe width {config.strobe_width}")
    if running is not None:
        old = bin0_clocks(running, taps)
        if bins[0] + running.period - old[3] < MIN_DISTANCE:
            failed.append(f"switch: new band 0 only {bins[0] + running.period - old[3]} clocks after band 3")
        for k, band in enumerate(running.bands):
            last = band.range_zero + lag + 8 * (band.n_bins - 1)
            room = 2 * (running.period + config.offset(k) - running.offset(k))
            if last >= room:
                failed.append(f"switch: band {k}'s last running bin at sample {last}, not before its new launch at {room}")
            if running.strobe_width >= running.period + config.offset(k) - running.offset(k):
                failed.append(f"switch: band {k}'s running strobe still high at its first new launch")
    return failed


def switch_hazards(old, new, taps=COMP_TAPS):
    """Cases that the specification leaves open when ``new`` follows ``old`` at a shot start, as text.

    Bins of the last old shot at or after the band's switch mark are cut by the restart, and results of
    one bin from the last old cycle and the first new cycle must reach the top at least 12 clocks apart
    and in cycle order. ``run_epoch`` raises on the first two by default and notes the third.
    """
    found = []
    lag = group_delay(taps) + 7
    for k in range(4):
        band = old.bands[k]
        last = band.range_zero + lag + 8 * (band.n_bins - 1)
        room = 2 * (old.period + new.offset(k) - old.offset(k))
        if last >= room:
            found.append(f"band {k}: {(last - room) // 8 + 1} bins of the last old shot cut by the switch")
    before = [b - old.period for b in bin0_clocks(old, taps)]
    after = bin0_clocks(new, taps)
    common = min(old.bands[0].n_bins, new.bands[0].n_bins)
    for j in range(4):
        for k in range(4):
            distance = after[j] - before[k]
            if abs(distance) < MIN_DISTANCE and common:
                found.append(f"bin 0 of new band {j} and old band {k} only {abs(distance)} clocks apart")
            elif distance < 0 and common:
                found.append(f"bins of new band {j} reach the top before those of old band {k}")
    return found


# Epoch

@dataclass
class Segment:
    """A configuration running for ``cycles`` shot cycles from clock ``start`` (default: right after the
    previous segment, or 0 for the first). Its first cycle carries switch marks."""
    config: Config
    cycles: int
    start: int = None


@dataclass
class Shot:
    """One shot of one band. Clocks count from the epoch's t = 0, phases are 16-bit unsigned values."""
    band: int
    cycle: int
    segment: int
    switch: bool
    enable: bool
    mark: int
    bin0: int
    phase: np.ndarray
    dphi: np.ndarray = None
    xphi: np.ndarray = None
    dok: int = 0
    xok: int = 0

    @property
    def n_bins(self):
        return len(self.phase)


@dataclass
class Epoch:
    """Results of ``run_epoch``; ``unwrapped`` and ``acc`` hold U and acc[k] at the end."""
    shots: list
    words: list
    unwrapped: np.ndarray
    acc: list
    offsets: list = field(default_factory=list)
    notes: list = field(default_factory=list)
    order_follows_cycles: bool = True
    updates: list = field(default_factory=list)

    def stream(self, band):
        """Stream words of a band as an array of rows (cycle, bin, out_phase)."""
        return np.array(self.words[band], dtype=np.int64).reshape(-1, 3)


def _schedule(segments, taps, bin_width=11):
    cycles = []
    clock = 0
    for number, segment in enumerate(segments):
        running = segments[number - 1].config if number else None
        failed = check_config(segment.config, taps, running, bin_width)
        if failed:
            raise ModelError(f"segment {number} is refused by the top: {'; '.join(failed)}")
        if segment.cycles < 1:
            raise ModelError(f"segment {number} has no shot cycle")
        if segment.start is not None:
            if number == 0 and segment.start != 0:
                raise ModelError("the first segment starts at clock 0 by definition")
            if segment.start < clock:
                raise ModelError(f"segment {number} starts at {segment.start}, before clock {clock}")
            clock = segment.start
        for local in range(segment.cycles):
            cycles.append((number, local, clock + local * segment.config.period))
        clock += segment.cycles * segment.config.period
    return cycles


def _band_phases(samples, band, cycles, segments, taps, coeffs, delay, cut_policy, notes):
    """Phase per bin of every shot of one band, one filter run per segment."""
    shots = []
    lag = group_delay(taps) + 7
    for number, segment in enumerate(segments):
        config = segment.config.bands[band]
        own = [(index, start) for index, (seg, _, start) in enumerate(cycles) if seg == number]
        marks = np.array([start + segment.config.offset(band) for _, start in own], dtype=np.int64)
        first_sample = 2 * int(marks[0])
        relative = 2 * (marks - marks[0])
        limit = None
        if number + 1 < len(segments):
            following = next(start for seg, _, start in cycles if seg == number + 1)
            limit = 2 * (following + segments[number + 1].config.offset(band)) - first_sample

        instants = []
        for number_in_run, shot_start in enumerate(relative):
            times = shot_start + config.range_zero + lag + 8 * np.arange(config.n_bins, dtype=np.int64)
            if number_in_run + 1 < len(relative) and times[-1] >= relative[number_in_run + 1]:
                late = int(np.count_nonzero(times >= relative[number_in_run + 1]))
                if number_in_run == 0:
                    notes.append(f"band {band}, segment {number}: the last {late} bins of every shot "
                                 f"fall after the next launch mark")
            if limit is not None and times[-1] >= limit:
                cut = int(np.count_nonzero(times >= limit))
                message = (f"band {band}: {cut} bins of the shot at sample {first_sample + int(shot_start)} "
                           f"fall at or after the next switch mark")
                if cut_policy == "error":
                    raise ModelError(message)
                notes.append(message + " and are dropped")
                times = times[times < limit]
            instants.append(times)
        length = max(int(t[-1]) for t in instants if len(t)) + 1 if any(len(t) for t in instants) else 0
        if first_sample + length > len(samples):
            raise ModelError(f"band {band} needs samples up to {first_sample + length - 1}, "
                             f"only {len(samples)} given")

        stream = np.asarray(samples[first_sample:first_sample + length], dtype=np.int64)
        sample_index = np.arange(length, dtype=np.int64)
        last_mark = relative[np.searchsorted(relative, sample_index, side="right") - 1]
        theta = nco_theta(sample_index - last_mark, config.freq)
        in_i, in_q = mix(stream, theta)
        phase = (config.range_zero + lag) % CIC_DECIMATION
        fir_i = comp_fir(cic(in_i, phase), coeffs)
        fir_q = comp_fir(cic(in_q, phase), coeffs)

        for (index, start), mark, times in zip(own, marks, instants):
            decimated = (times - phase) // CIC_DECIMATION
            shots.append(Shot(band=band, cycle=index, segment=number, switch=start == own[0][1],
                              enable=bool(config.enable), mark=int(mark),
                              bin0=int(mark) + (config.range_zero + lag) // 2 + delay,
                              phase=cordic(fir_i[decimated], fir_q[decimated])))
    return shots


def samples_needed(segments, taps=COMP_TAPS, bin_width=11):
    """Length of the sample stream that ``run_epoch`` reads for these segments."""
    cycles = _schedule(segments, taps, bin_width)
    last = 0
    for number, segment in enumerate(segments):
        starts = [start for seg, _, start in cycles if seg == number]
        for k in range(4):
            band = segment.config.bands[k]
            last = max(last, 2 * (starts[-1] + segment.config.offset(k)) + band.range_zero + 7
                       + group_delay(taps) + 8 * (band.n_bins - 1))
    return last + 1


def run_epoch(samples, segments, taps=COMP_TAPS, coeffs=None, delay=0, cut_policy="error",
              check_spacing=True, trace=False, correction=True, bin_width=11):
    """Run one epoch from reset: band arithmetic, phase stores, flags and the continuity loop.

    ``bin_width`` (11 or 12) sets the product, whose check takes up to 2,048 or 4,096 bins a shot. Stores
    start cleared, as the start-up clears leave them.

    ``cut_policy`` says what happens to bins of a segment's last shot that fall at or after the band's
    next switch mark: "error" raises ``ModelError``, "drop" leaves them out (noted in ``Epoch.notes``).
    ``check_spacing`` raises when two results of one bin reach the top less than 12 clocks apart.
    ``trace`` keeps every loop update in ``Epoch.updates`` as (cycle, band, bin, phi, xphi, off, U).
    ``correction=False`` takes every W[k] as 0, which gives the estimate without the own-step correction.
    A word of live = 0 is left out of ``words`` when ``LIVE_ONLY`` is in force in the clock in which it
    leaves, and it raises when a set that changes the bit starts inside the word's slot wait.
    """
    samples = np.asarray(samples, dtype=np.int64)
    if len(samples) and (samples.min() < -2048 or samples.max() > 2047):
        raise ModelError("samples outside 12 bits")
    if cut_policy not in ("error", "drop"):
        raise ValueError(cut_policy)
    coeffs = coefficients(taps) if coeffs is None else tuple(coeffs)
    if len(coeffs) != taps:
        raise ValueError("coefficient count differs from taps")
    cycles = _schedule(segments, taps, bin_width)
    notes = []
    shots = [_band_phases(samples, k, cycles, segments, taps, coeffs, delay, cut_policy, notes)
             for k in range(4)]

    # flags, band 0 first: a reference beat to band 1, 2 or 3 carries first = 1 only from a live result
    for k in range(4):
        upstream = [shot.bin0 for shot in shots[(k - 1) % 4]
                    if shot.enable and shot.n_bins and (k == 0 or (shot.dok and shot.xok))]
        previous = None
        settling = 0
        for shot in shots[k]:
            if not shot.n_bins:
                continue
            settling = SETTLING_SHOTS if shot.switch else max(settling - 1, 0)
            shot.dok = 0 if settling else 1
            seen = previous is not None and any(previous < t < shot.bin0 for t in upstream)
            shot.xok = int(seen)
            previous = shot.bin0

    # results in arrival order
    times, bands, indices, bins = [], [], [], []
    for k in range(4):
        for index, shot in enumerate(shots[k]):
            count = shot.n_bins
            times.append(shot.bin0 + 4 * np.arange(count, dtype=np.int64))
            bands.append(np.full(count, k))
            indices.append(np.full(count, index))
            bins.append(np.arange(count))
    times = np.concatenate(times)
    bands = np.concatenate(bands)
    indices = np.concatenate(indices)
    bins = np.concatenate(bins)

    by_bin = np.lexsort((times, bins))
    same_bin = bins[by_bin][1:] == bins[by_bin][:-1]
    gaps = np.diff(times[by_bin])[same_bin]
    if len(gaps) and gaps.min() < MIN_DISTANCE:
        where = int(np.flatnonzero(same_bin & (np.diff(times[by_bin]) < MIN_DISTANCE))[0])
        first, second = by_bin[where], by_bin[where + 1]
        message = (f"bin {bins[first]}: band {bands[first]} at clock {times[first]} and band "
                   f"{bands[second]} at clock {times[second]} are closer than {MIN_DISTANCE} clocks")
        if check_spacing:
            raise ModelError(message)
        notes.append(message)
    cycle_of = np.array([shots[k][i].cycle for k, i in zip(bands, indices)]) if len(bands) else bands
    order_key = cycle_of * 4 + bands
    order_follows_cycles = bool(np.all(np.diff(order_key[by_bin])[same_bin] > 0))

    # phase stores and loop
    bins_stored = max_bins(bin_width)
    previous_store = np.zeros((4, bins_stored), dtype=np.int64).tolist()
    reference_store = np.zeros((4, bins_stored), dtype=np.int64).tolist()
    unwrapped = [0] * bins_stored
    acc = [0, 0, 0, 0]
    words = [[], [], [], []]
    offsets = []
    updates = []
    phase_lists = [[shot.phase.tolist() for shot in band_shots] for band_shots in shots]
    dphi_lists = [[[0] * shot.n_bins for shot in band_shots] for band_shots in shots]
    xphi_lists = [[[0] * shot.n_bins for shot in band_shots] for band_shots in shots]
    weights = [stagger_weights(segment.config, taps) for segment in segments]
    starts = [(clock, segments[number].config.live_only) for number, local, clock in cycles if local == 0]

    def live_only_at(clock):
        return ([False] + [value for start, value in starts if start <= clock])[-1]

    order = np.lexsort((bins, times))
    for k_value, i_value, b_value, t_value in zip(bands[order].tolist(), indices[order].tolist(),
                                                  bins[order].tolist(), times[order].tolist()):
        shot = shots[k_value][i_value]
        phi = phase_lists[k_value][i_value][b_value]
        reference = reference_store[k_value][b_value]
        dphi_lists[k_value][i_value][b_value] = (phi - previous_store[k_value][b_value]) & PHASE_MASK
        xphi = (phi - reference) & PHASE_MASK
        xphi_lists[k_value][i_value][b_value] = xphi
        previous_store[k_value][b_value] = phi
        if not shot.enable:
            continue
        offset = (acc[k_value] >> 8) & PHASE_MASK
        if b_value == 0:
            offsets.append((shot.cycle, k_value, offset))
        error = (xphi - offset) & PHASE_MASK
        value = (unwrapped[b_value] + error) & PHASE_MASK
        unwrapped[b_value] = value
        if trace:
            updates.append((shot.cycle, k_value, b_value, phi, xphi, offset, value))
        live = shot.xok & shot.dok
        dphi = dphi_lists[k_value][i_value][b_value]
        dphi_signed = dphi - 65536 if dphi & 0x8000 else dphi
        if k_value and live and abs(dphi_signed) < QUARTER_TURN:
            weight = weights[shot.segment][k_value] if correction else 0
            learned = (error - ((weight * dphi_signed) >> 8)) & PHASE_MASK
            signed = learned - 65536 if learned & 0x8000 else learned
            acc[k_value] = (acc[k_value] + signed) & LOOP_ACC_MASK
        reference_store[(k_value + 1) % 4][b_value] = value
        if not live:
            leaves = t_value - delay + STREAM_DELAY
            dropped = live_only_at(leaves)
            if live_only_at(leaves + SLOT_WAIT) != dropped:
                raise ModelError(f"band {k_value}, bin {b_value} of shot {shot.cycle}: LIVE_ONLY changes within "
                                 f"the word's slot wait, clocks {leaves} to {leaves + SLOT_WAIT}")
            if dropped:
                continue
        words[k_value].append((shot.cycle, b_value, (live << 16) | value))

    for k in range(4):
        for index, shot in enumerate(shots[k]):
            shot.dphi = np.array(dphi_lists[k][index], dtype=np.int64)
            shot.xphi = np.array(xphi_lists[k][index], dtype=np.int64)
    return Epoch(shots=shots, words=words, unwrapped=np.array(unwrapped, dtype=np.int64), acc=acc,
                 offsets=offsets, notes=notes, order_follows_cycles=order_follows_cycles, updates=updates)


__all__ = [
    "BAND_REGISTERS", "BIN_WIDTHS", "BROADCAST", "RING_NODES", "TOP_REGISTERS", "TOP_TARGET", "Frame", "Register",
    "RingModel", "band_registers", "decode_frame", "encode_frame", "ring_bytes", "top_registers",
    "COMP_TAPS", "MAX_BINS", "MIN_DISTANCE", "STREAM_DELAY", "SLOT_WAIT", "RELEASE_LAUNCH", "SYNC_STAGES",
    "ModelError", "BandConfig", "Config", "Segment", "Shot", "Epoch",
    "max_bins", "clear_cycles", "startup_wait", "reset_config", "first_launch",
    "bin0_clocks", "stagger_weights", "check_config", "switch_hazards", "check_tables", "coefficients", "nco_theta", "nco_sin_cos", "mix",
    "cic_integrate", "cic_comb", "cic", "comp_fir", "cordic", "run_epoch", "samples_needed", "wrap",
]
