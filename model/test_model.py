"""Checks of the reference model against properties stated in the specification."""

import math
import unittest

import numpy as np

from . import das_model as m

TAPS_ALL = range(15, 33, 2)


def short_config(**changes):
    band = m.BandConfig(n_bins=64)
    fields = dict(bands=(band,) * 4, shot_period=80, offsets=(12, 24, 36))
    fields.update(changes)
    return m.Config(**fields)


def random_samples(segments, seed=1, bin_width=11):
    count = m.samples_needed(segments, bin_width=bin_width)
    return np.random.default_rng(seed).integers(-2048, 2048, count)


def cic_by_clock(samples, phase):
    """Two samples per clock through 27-bit registers, the way the band takes them."""
    mask = (1 << 27) - 1
    integrators = [0] * 5
    combs = [0] * 5
    out = []
    for pair in range(len(samples) // 2):
        for slot in (0, 1):
            t = 2 * pair + slot
            value = int(samples[t])
            for stage in range(5):
                integrators[stage] = (integrators[stage] + value) & mask
                value = integrators[stage]
            if t % 8 == phase:
                for stage in range(5):
                    value, combs[stage] = (value - combs[stage]) & mask, value
                signed = value - (1 << 27) if value >> 26 else value
                out.append(signed >> 9)
    return out


class TablesTest(unittest.TestCase):

    def test_generated_tables_hold(self):
        for taps in TAPS_ALL:
            problems = m.check_tables(m.nco_table(), m.cordic_angles(), m.coefficients(taps))
            self.assertEqual(problems, [], f"COMP_TAPS {taps}")

    def test_checker_notices_bad_tables(self):
        table = list(m.nco_table())
        table[17] += 1
        self.assertTrue(any("T[17]" in p for p in m.check_tables(table, m.cordic_angles(), m.coefficients())))
        angles = list(m.cordic_angles())
        angles[3], angles[4] = angles[4], angles[3]
        self.assertTrue(any("A[3]" in p for p in m.check_tables(m.nco_table(), angles, m.coefficients())))
        coeffs = list(m.coefficients())
        coeffs[0] += 1
        problems = m.check_tables(m.nco_table(), m.cordic_angles(), coeffs)
        self.assertIn("coefficients not symmetric", problems)
        self.assertTrue(any("coefficient sum" in p for p in problems))

    def test_quarter_wave_symmetry(self):
        index = np.arange(1024)
        sine, cosine = m.nco_sin_cos(index << 22)
        self.assertTrue(np.array_equal(sine[(index + 512) % 1024], -sine))
        self.assertTrue(np.array_equal(sine[511 - index[:512]], sine[:512]))
        self.assertTrue(np.array_equal(cosine, sine[(index + 256) % 1024]))
        self.assertEqual(int(sine.max()), 2047)
        self.assertEqual(int(np.abs(sine).min()), m.nco_table()[0])
        radius = sine ** 2 + cosine ** 2 - 2047 ** 2
        self.assertLess(int(np.abs(radius).max()), 2 * 2047)

    def test_fir_coefficient_sums(self):
        for taps in TAPS_ALL:
            coeffs = m.coefficients(taps)
            self.assertEqual(len(coeffs), taps)
            self.assertEqual(sum(coeffs), 1 << 15)
            self.assertLess(sum(abs(h) for h in coeffs), 1 << 16)


class ArithmeticTest(unittest.TestCase):

    def test_mixer_range(self):
        theta = np.arange(0, 1 << 32, 1 << 22)
        for x in (-2048, 2047):
            in_i, in_q = m.mix(np.full(len(theta), x), theta)
            self.assertGreaterEqual(int(min(in_i.min(), in_q.min())), -2048)
            self.assertLessEqual(int(max(in_i.max(), in_q.max())), 2047)

    def test_cordic_known_vectors(self):
        angles = np.linspace(-math.pi, math.pi, 721)
        for radius in (3000.0, 1e5, 5.2e5, 7.4e5):
            in_i = np.clip(np.round(radius * np.cos(angles)), -(1 << 19), (1 << 19) - 1).astype(np.int64)
            in_q = np.clip(np.round(radius * np.sin(angles)), -(1 << 19), (1 << 19) - 1).astype(np.int64)
            phase = m.cordic(in_i, in_q)
            exact = np.arctan2(in_q, in_i) / (2 * math.pi) * 65536
            error = (phase - exact + 32768) % 65536 - 32768
            self.assertLess(float(np.abs(error).max()), 5.0, f"radius {radius}")
        self.assertEqual(int(m.cordic([1 << 18], [0])[0]) % 65536 in (0, 1, 65535), True)
        self.assertLess(abs(int(m.cordic([0], [1 << 18])[0]) - 16384), 3)
        self.assertLess(abs(int(m.cordic([-(1 << 18)], [0])[0]) - 32768), 3)

    def test_cic_dc_gain(self):
        for level in (1, 1000, 2046, -2047):
            stream = np.full(4000, level)
            integrated = m.cic_integrate(stream)
            combed = m.cic_comb(integrated[7::8])
            self.assertTrue(np.all(combed[5:] == level << 15), f"level {level}")
            self.assertTrue(np.all(m.cic(stream, 7)[5:] == level << 6))
        self.assertGreater(int(np.abs(m.cic_integrate(np.full(4000, 2046))).max()), 1 << 25)

    def test_cic_two_samples_per_clock(self):
        stream = np.random.default_rng(5).integers(-2047, 2047, 2000)
        for phase in (2, 7):
            self.assertEqual(m.cic(stream, phase).tolist(), cic_by_clock(stream, phase))

    def test_cic_matches_direct_sum(self):
        kernel = np.ones(1, dtype=np.int64)
        for _ in range(5):
            kernel = np.convolve(kernel, np.ones(8, dtype=np.int64))
        self.assertEqual(int(kernel.sum()), 1 << 15)
        stream = np.random.default_rng(6).choice([-2047, 2046], 3000)
        direct = np.convolve(stream, kernel)[:len(stream)][3::8] >> 9
        self.assertTrue(np.array_equal(m.cic(stream, 3), direct))

    def test_fir_rounding(self):
        coeffs = m.coefficients()
        impulse = np.zeros(40, dtype=np.int64)
        impulse[3] = -12345
        out = m.comp_fir(impulse, coeffs)
        expected = [math.floor((h * -12345 + (1 << 14)) / (1 << 15)) for h in coeffs]
        self.assertEqual(out[3:3 + len(coeffs)].tolist(), expected)
        half = [1 << 14] + [0] * 14
        self.assertEqual(m.comp_fir([1, -1, 3, -3], half).tolist(), [1, 0, 2, -1])


class ConfigurationTest(unittest.TestCase):

    def test_defaults_accepted(self):
        self.assertEqual(m.check_config(m.Config()), [])
        self.assertEqual(m.bin0_clocks(m.Config()), [31, 43, 55, 67])

    def test_stagger_refused(self):
        self.assertEqual(m.check_config(short_config(offsets=(12, 24, 36))), [])
        failed = m.check_config(short_config(offsets=(12, 23, 36)))
        self.assertEqual(len(failed), 1)
        self.assertIn("band 2", failed[0])
        band = m.BandConfig(n_bins=64)
        late_zero = m.BandConfig(n_bins=64, range_zero=10)
        failed = m.check_config(short_config(bands=(late_zero, band, band, band)))
        self.assertTrue(any("band 1" in f for f in failed))

    def test_wrap_refused(self):
        self.assertEqual(m.check_config(short_config(offsets=(12, 24, 308))), [])
        failed = m.check_config(short_config(offsets=(12, 24, 309)))
        self.assertTrue(any("wrap" in f for f in failed))
        band = m.BandConfig(n_bins=1024)
        wide = m.Config(bands=(band,) * 4, shot_period=1537, offsets=(2048, 4096, 6144))
        self.assertTrue(any("wrap" in f for f in m.check_config(wide)))
        far = m.BandConfig(n_bins=64, range_zero=560)
        failed = m.check_config(short_config(bands=(m.BandConfig(n_bins=64),) * 3 + (far,)))
        self.assertTrue(any("wrap" in f for f in failed))

    def test_other_rules(self):
        self.assertTrue(m.check_config(short_config(shot_period=65)))
        self.assertTrue(m.check_config(short_config(strobe_width=0)))
        self.assertTrue(m.check_config(short_config(offsets=(12, 24, 320))))
        mixed = (m.BandConfig(n_bins=64),) * 3 + (m.BandConfig(n_bins=63),)
        self.assertTrue(m.check_config(short_config(bands=mixed)))
        self.assertTrue(m.check_config(short_config(bands=(m.BandConfig(n_bins=0),) * 4)))


class EpochTest(unittest.TestCase):

    def test_flags_and_invariant(self):
        segments = [m.Segment(short_config(), 5)]
        epoch = m.run_epoch(random_samples(segments), segments, trace=True)
        self.assertEqual([(s.dok, s.xok) for s in epoch.shots[0]], [(0, 0), (0, 1)] + [(1, 1)] * 3)
        for k in (1, 2, 3):
            self.assertEqual([(s.dok, s.xok) for s in epoch.shots[k]], [(0, 0), (0, 0)] + [(1, 1)] * 3)
        for cycle, band, _, phi, _, offset, value in epoch.updates:
            self.assertEqual(value, (phi - offset) & 0xFFFF)
        self.assertTrue(epoch.order_follows_cycles)
        for k in range(4):
            self.assertEqual(len(epoch.words[k]), 5 * 64)
            self.assertEqual([w[2] >> 16 for w in epoch.words[k]], [0] * 128 + [1] * 192)

    def test_disabled_upstream(self):
        bands = (m.BandConfig(n_bins=64), m.BandConfig(n_bins=64, enable=False)) + (m.BandConfig(n_bins=64),) * 2
        segments = [m.Segment(short_config(bands=bands), 5)]
        epoch = m.run_epoch(random_samples(segments), segments, trace=True)
        self.assertEqual(epoch.words[1], [])
        for k in (2, 3):
            self.assertEqual([(s.dok, s.xok) for s in epoch.shots[k]], [(0, 0), (0, 0)] + [(1, 0)] * 3)
            self.assertFalse(any(w[2] >> 16 for w in epoch.words[k]))
            self.assertEqual(epoch.acc[k], 0)
        self.assertEqual([(s.dok, s.xok) for s in epoch.shots[0]], [(0, 0), (0, 1)] + [(1, 1)] * 3)
        live = [u for u in epoch.updates if u[1] == 0 and u[0] >= 2]
        self.assertTrue(live and all(u[6] == u[3] for u in live))
        broken = [u for u in epoch.updates if u[1] == 2 and u[6] != (u[3] - u[5]) & 0xFFFF]
        self.assertTrue(broken)

    def test_band3_disabled(self):
        bands = (m.BandConfig(n_bins=64),) * 3 + (m.BandConfig(n_bins=64, enable=False),)
        segments = [m.Segment(short_config(bands=bands), 5)]
        epoch = m.run_epoch(random_samples(segments), segments)
        self.assertEqual(epoch.words[3], [])
        for k in (0, 1, 2):
            self.assertFalse(any(s.xok for s in epoch.shots[k]))
            self.assertFalse(any(w[2] >> 16 for w in epoch.words[k]))
        self.assertEqual(epoch.acc, [0, 0, 0, 0])

    def test_switch_keeps_loop_state(self):
        first = short_config()
        moved = m.BandConfig(n_bins=40, range_zero=9)
        second = short_config(bands=(moved,) * 4, shot_period=90)
        segments = [m.Segment(first, 3), m.Segment(second, 3)]
        samples = random_samples(segments)
        epoch = m.run_epoch(samples, segments)
        alone = m.run_epoch(samples, segments[:1])
        for k in range(4):
            flags = [(s.dok, s.xok) for s in epoch.shots[k]]
            self.assertEqual([dok for dok, _ in flags], [0, 0, 1] * 2)
            self.assertEqual([xok for _, xok in flags], [0, 1, 1, 1, 1, 1] if k == 0 else [0, 0, 1, 0, 0, 1])
            self.assertEqual([s.mark for s in epoch.shots[k]][3], 3 * 320 + first.offset(k))
        self.assertEqual(epoch.words[2][:3 * 64], alone.words[2])
        self.assertNotEqual(epoch.acc[1:], [0, 0, 0])
        restarted = m.run_epoch(samples[2 * 960:], [m.Segment(second, 3)])
        for k in range(4):
            self.assertTrue(np.array_equal(epoch.shots[k][3].phase, restarted.shots[k][0].phase))
            self.assertTrue(np.array_equal(epoch.shots[k][4].phase, restarted.shots[k][1].phase))
            self.assertNotEqual(epoch.words[k][3 * 64:], restarted.words[k])

    def test_bins_cut_by_switch(self):
        short = m.Config(shot_period=2054)
        self.assertEqual(len(m.check_config(short)), 4)
        self.assertEqual(m.check_config(m.Config()), [])
        self.assertEqual(m.switch_hazards(m.Config(), m.Config()), [])
        with self.assertRaises(m.ModelError):
            m.samples_needed([m.Segment(short, 2), m.Segment(short, 1)])

    def test_switch_cuts_running_shot(self):
        late = m.Config(offsets=(12, 24, 399))
        early = m.Config(offsets=(12, 24, 51))
        self.assertEqual(m.check_config(late) + m.check_config(early), [])
        self.assertEqual(m.check_config(late, running=early), [])
        failed = m.check_config(early, running=late)
        self.assertEqual(len(failed), 1)
        self.assertIn("band 3's last running bin", failed[0])

    def test_switch_meets_running_strobe(self):
        single = (m.BandConfig(n_bins=1),) * 4
        wide = m.Config(shot_period=15, offsets=(20, 32, 44), strobe_width=59, bands=single)
        early = m.Config(shot_period=15, offsets=(12, 32, 44), strobe_width=59, bands=single)
        self.assertEqual(m.check_config(wide) + m.check_config(early), [])
        failed = m.check_config(early, running=wide)
        self.assertEqual(len(failed), 1)
        self.assertIn("band 1's running strobe", failed[0])

    def test_running_strobe_of_later_bands(self):
        # band 2's running strobe, 255 clocks from its launch at 320, would fall at 575 = 400 + 175, so a
        # launch at 175 shows no rising edge and one at 176 does; band 3's likewise at 195 and 196
        short = (m.BandConfig(n_bins=8),) * 4
        running = m.Config(shot_period=100, offsets=(300, 320, 340), strobe_width=255, bands=short)
        for k, offsets in ((2, (160, 175, 340)), (3, (160, 176, 195))):
            new = m.Config(shot_period=100, offsets=offsets, strobe_width=255, bands=short)
            self.assertEqual(m.check_config(new), [])
            self.assertEqual(m.check_config(new, running=running),
                             [f"switch: band {k}'s running strobe still high at its first new launch"])
        later = m.Config(shot_period=100, offsets=(160, 176, 340), strobe_width=255, bands=short)
        self.assertEqual(m.check_config(later, running=running), [])

    def test_order_across_switch(self):
        def ranged(zeros, offsets):
            return m.Config(bands=tuple(m.BandConfig(range_zero=r, n_bins=100) for r in zeros), offsets=offsets)
        old = ranged([5000] * 4, (2000, 4000, 6000))
        early = ranged([0, 5000, 5000, 5000], (2000, 4000, 5000))
        clash = ranged([487, 5000, 5000, 5000], (2000, 4000, 5000))
        self.assertEqual(m.check_config(old) + m.check_config(early) + m.check_config(clash), [])
        self.assertEqual(len(m.check_config(clash, running=old)), 1)
        self.assertEqual(len(m.check_config(early, running=old)), 1)
        self.assertEqual(m.switch_hazards(old, old), [])
        self.assertEqual(len(m.switch_hazards(old, early)), 1)
        segments = [m.Segment(old, 2), m.Segment(early, 2)]
        samples = random_samples([m.Segment(old, 2), m.Segment(old, 2)])
        with self.assertRaises(m.ModelError):
            m.run_epoch(samples, segments)
        self.assertTrue(m.run_epoch(samples, [m.Segment(old, 2), m.Segment(old, 2)]).order_follows_cycles)
        self.assertIn("0 clocks apart", m.switch_hazards(old, clash)[0])
        with self.assertRaises(m.ModelError):
            m.run_epoch(samples, [m.Segment(old, 2), m.Segment(clash, 2)])

    def test_window_of_reference(self):
        quiet = (m.BandConfig(n_bins=64, enable=False),) + (m.BandConfig(n_bins=64),) * 3
        segments = [m.Segment(short_config(bands=quiet), 3), m.Segment(short_config(), 4)]
        epoch = m.run_epoch(random_samples(segments), segments)
        self.assertEqual([s.xok for s in epoch.shots[1]], [0, 0, 0, 0, 0, 1, 1])
        self.assertEqual([s.xok for s in epoch.shots[0]], [0, 1, 1, 1, 1, 1, 1])
        self.assertEqual([s.dok for s in epoch.shots[0]], [0, 0, 1, 0, 0, 1, 1])

    def test_live_only(self):
        plain = short_config(shot_period=120)
        live_only = short_config(shot_period=120, live_only=True)
        segments = [m.Segment(plain, 3), m.Segment(live_only, 3), m.Segment(plain, 3)]
        samples = random_samples(segments)
        epoch = m.run_epoch(samples, segments)
        every = m.run_epoch(samples, [m.Segment(plain, 3), m.Segment(plain, 3), m.Segment(plain, 3)])
        for k in range(4):
            kept = [w for w in every.words[k] if not 3 <= w[0] < 6 or w[2] >> 16]
            self.assertEqual(epoch.words[k], kept)
            self.assertEqual(len(epoch.words[k]), 9 * 64 - 2 * 64)
        self.assertEqual(epoch.acc, every.acc)

    def test_live_only_within_slot_wait(self):
        # Band 0's last word of shot 1 (not live) may leave 318 to 321 clocks into that shot, across the
        # next launch at 320. With range zeros of 3 every word leaves 4 clocks apart from the launch, and
        # the last ones of shot 1 leave after it, so the new value judges them.
        plain = short_config()
        samples = random_samples([m.Segment(plain, 4)])
        with self.assertRaises(m.ModelError):
            m.run_epoch(samples, [m.Segment(plain, 2), m.Segment(short_config(live_only=True), 2)])
        bands = (m.BandConfig(n_bins=64, range_zero=3),) * 4
        segments = [m.Segment(short_config(bands=bands), 2), m.Segment(short_config(bands=bands, live_only=True), 2)]
        epoch = m.run_epoch(random_samples(segments), segments)
        kept = [len([w for w in epoch.words[k] if w[0] == 1]) for k in range(4)]
        self.assertEqual(kept, [63, 60, 57, 54])
        self.assertEqual([len(words) for words in epoch.words], [64 + count for count in kept])

    def test_refused_segment(self):
        segments = [m.Segment(short_config(offsets=(12, 23, 36)), 2)]
        with self.assertRaises(m.ModelError):
            m.run_epoch(random_samples([m.Segment(short_config(), 2)]), segments)


class ToneTest(unittest.TestCase):

    def test_tones_track_phase(self):
        taps = m.COMP_TAPS
        freqs = [((2 * k + 1) << 28) + 1234567 for k in range(4)]
        config = m.Config(bands=tuple(m.BandConfig(freq=f) for f in freqs))
        segments = [m.Segment(config, 4)]
        count = m.samples_needed(segments)
        index = np.arange(count)
        band_offsets = [0.0, 1.1, -2.0, 2.9]
        samples = np.zeros(count)
        for k in range(4):
            mark = 2 * (index // (2 * config.period) * config.period + config.offset(k))
            mark = np.where(mark > index, mark - 2 * config.period, mark)
            slow = 0.1 * np.sin(2 * math.pi * (index - mark) / 700.0) * np.cos(mark / 30000.0)
            phase = 2 * math.pi * (freqs[k] * (index - mark) / 2.0 ** 32 + slow) + band_offsets[k]
            samples += np.where(mark >= 0, 480 * np.cos(phase), 0.0)
        samples = np.round(samples).astype(np.int64)
        self.assertLess(int(np.abs(samples).max()), 2048)
        epoch = m.run_epoch(samples, segments)

        bins = np.arange(40, 2040)
        for k in range(4):
            for shot in epoch.shots[k][1:]:
                centre = bins * 8 - 10.5
                slow = 0.1 * np.sin(2 * math.pi * centre / 700.0) * np.cos(2 * shot.mark / 30000.0)
                expected = (slow + band_offsets[k] / (2 * math.pi)) * 65536
                error = (shot.phase[bins] - expected + 32768) % 65536 - 32768
                self.assertLess(float(np.abs(error).max()), 100)

        settled = [[w for w in epoch.words[k] if w[0] == 3 and 20 <= w[1] < 2040] for k in range(4)]
        for k in (1, 2, 3):
            steps = [((b[2] - a[2]) & 0xFFFF) for a, b in zip(settled[k - 1], settled[k])]
            steps = [s - 65536 if s >= 32768 else s for s in steps]
            self.assertLess(max(abs(s) for s in steps), 200)
            self.assertTrue(all(w[2] >> 16 for w in settled[k]))


def drifting_tones(segments, rate, offsets, ramp_from=None, ramp_rate=None):
    """Four tones, each on its band's NCO frequency from the band's launch, with static phase offsets
    (turns) and a common phase that drifts by ``rate`` turns per shot period, then by ``ramp_rate`` from
    sample ``ramp_from`` on."""
    count = m.samples_needed(segments)
    index = np.arange(count)
    period = 2 * segments[0].config.period
    drift = rate * index / period
    if ramp_from is not None:
        drift = np.where(index < ramp_from, drift, (rate * ramp_from + ramp_rate * (index - ramp_from)) / period)
    starts = m._schedule(segments, m.COMP_TAPS)
    samples = np.zeros(count)
    for k in range(4):
        marks = np.array([2 * (start + segments[seg].config.offset(k)) for seg, _, start in starts])
        last = np.searchsorted(marks, index, side="right") - 1
        mark = np.where(last >= 0, marks[np.maximum(last, 0)], -1)
        freq = segments[0].config.bands[k].freq
        phase = 2 * math.pi * (freq * (index - mark) / 2.0 ** 32 + offsets[k] + drift)
        samples += np.where(mark >= 0, 480 * np.cos(phase), 0.0)
    return np.round(samples).astype(np.int64)


class DriftTest(unittest.TestCase):
    """Wide staggers of 200, 240 and 160 clocks in a period of 800 give W = 64, 76 and 51."""

    FREQS = [((2 * k + 1) << 28) + 1234567 for k in range(4)]
    OFFSETS = (0.0, 0.3, 0.55, 0.8)

    def wide_config(self):
        bands = tuple(m.BandConfig(freq=f, n_bins=64) for f in self.FREQS)
        return m.Config(bands=bands, shot_period=200, offsets=(200, 440, 600))

    @staticmethod
    def estimates(epoch):
        return [(acc >> 8) & 0xFFFF for acc in epoch.acc]

    @staticmethod
    def distance(a, b):
        return abs((a - b + 32768) % 65536 - 32768)

    def test_weights(self):
        self.assertEqual(m.stagger_weights(self.wide_config()), [0, 64, 76, 51])
        self.assertEqual(m.stagger_weights(m.Config()), [0, 0, 0, 0])
        bands = (m.BandConfig(n_bins=1),) * 3 + (m.BandConfig(n_bins=1, range_zero=4),)
        near = m.Config(bands=bands, shot_period=4, offsets=(1, 2, 28))
        self.assertEqual(m.stagger_weights(near), [0, 16, 16, 255])

    def test_drift_corrected(self):
        config = self.wide_config()
        self.assertEqual(m.check_config(config), [])
        segments = [m.Segment(config, 48)]
        static = self.estimates(m.run_epoch(drifting_tones(segments, 0.0, self.OFFSETS), segments))
        samples = drifting_tones(segments, 0.05, self.OFFSETS)
        corrected = self.estimates(m.run_epoch(samples, segments))
        plain = self.estimates(m.run_epoch(samples, segments, correction=False))
        for k in (1, 2, 3):
            self.assertLess(self.distance(corrected[k], static[k]), 256)
            self.assertGreater(self.distance(plain[k], static[k]), 512 * k)

    def test_fast_ramp_holds_estimates(self):
        config = self.wide_config()
        segments = [m.Segment(config, 40)]
        ramp_from = 2 * 30 * config.period
        samples = drifting_tones(segments, 0.05, self.OFFSETS, ramp_from=ramp_from, ramp_rate=0.6)
        epoch = m.run_epoch(samples, segments)
        for k in (1, 2, 3):
            held = [offset for cycle, band, offset in epoch.offsets if band == k and cycle >= 32]
            self.assertEqual(len(set(held)), 1)
            self.assertEqual(held[-1], self.estimates(epoch)[k])


class ProductTest(unittest.TestCase):
    """Release 2.0's 2,048 bins a band (bin width 11) and the derivative's 4,096 (bin width 12)."""

    PRODUCTS = ((11, 2048, 2064, 528), (12, 4096, 4112, 1040))

    def test_reset_values(self):
        for width, bins, period, wait in self.PRODUCTS:
            self.assertEqual(m.max_bins(width), bins)
            self.assertEqual(m.clear_cycles(width), bins // 4)
            self.assertEqual(m.startup_wait(width), wait)
            config = m.reset_config(width)
            self.assertEqual((config.bands[3].n_bins, config.shot_period, config.offsets), (bins, period, (12, 24, 36)))
            self.assertEqual(m.check_config(config, bin_width=width), [])
            last = m.group_delay(m.COMP_TAPS) + 7 + 8 * (bins - 1)
            self.assertEqual(2 * config.period - last, 73)
        self.assertEqual(m.reset_config(11), m.Config())
        with self.assertRaises(ValueError):
            m.max_bins(13)

    def test_register_widths(self):
        for width, bins, period, _ in self.PRODUCTS:
            ring = m.RingModel(width)
            self.assertEqual([b["N_BINS"] for b in ring.bands], [bins] * 4)
            self.assertEqual(ring.top["SHOT_PERIOD"], period)
            self.assertEqual(m.decode_frame(ring.send(m.encode_frame(False, m.TOP_TARGET, 0x17))).data, bins)
            ring.send(m.encode_frame(True, 1, 0x02, (1 << 35) - 1))
            self.assertEqual(ring.bands[1]["N_BINS"], 2 * bins - 1)
            self.assertEqual(m.decode_frame(ring.send(m.encode_frame(False, m.TOP_TARGET, 0x15))).data, 2 * bins - 1)
            self.assertEqual(m.Config.from_registers(ring.bands, ring.top_view()).shot_period, period)
        self.assertEqual(m.RingModel().top_map, m.TOP_REGISTERS)

    def test_bin_count_limits(self):
        full = m.reset_config(12)
        self.assertEqual(m.check_config(full, bin_width=11), ["n_bins 4096 outside 1 to 2048"])
        too_many = m.Config(bands=(m.BandConfig(n_bins=4097),) * 4, shot_period=4104)
        self.assertEqual(m.check_config(too_many, bin_width=12), ["n_bins 4097 outside 1 to 4096"])
        band = m.BandConfig(n_bins=4096)
        tight = m.Config(bands=(band,) * 4, shot_period=4103)
        self.assertEqual(m.check_config(tight, bin_width=12), [])
        reaching = m.Config(bands=(band,) * 3 + (m.BandConfig(n_bins=4096, range_zero=1),), shot_period=4103)
        self.assertEqual(m.check_config(reaching, bin_width=12),
                         ["band 3: last bin at sample 32824, not before the next launch at 32824"])
        for width in (11, 12):
            self.assertEqual(m.check_config(m.Config(shot_period=2055), bin_width=width), [])
            self.assertEqual(len(m.check_config(m.Config(shot_period=2054), bin_width=width)), 4)

    def test_first_launch(self):
        self.assertEqual(m.first_launch(100), 632)
        self.assertEqual(m.first_launch(100, bin_width=12), 1144)
        self.assertEqual(m.first_launch(100, bin_width=12, scan_mode=True), 1142)
        # a set taken near clock 870 launches then in release 2.0, and only after the wait in the derivative
        self.assertEqual(m.first_launch(20, 870), 870)
        self.assertEqual(m.first_launch(20, 870, bin_width=12), 1064)
        self.assertEqual(m.first_launch(20, 1500, bin_width=12), 1500)

    def test_same_words_up_to_2048_bins(self):
        segments = [m.Segment(short_config(), 4)]
        samples = random_samples(segments)
        narrow = m.run_epoch(samples, segments)
        wide = m.run_epoch(samples, segments, bin_width=12)
        self.assertEqual(narrow.words, wide.words)
        self.assertEqual(narrow.acc, wide.acc)
        self.assertEqual(m.samples_needed(segments), m.samples_needed(segments, bin_width=12))

    def test_bins_beyond_2048(self):
        segments = [m.Segment(m.Config(bands=(m.BandConfig(n_bins=2100),) * 4, shot_period=2107), 3)]
        with self.assertRaises(m.ModelError):
            m.samples_needed(segments)
        samples = random_samples(segments, bin_width=12)
        epoch = m.run_epoch(samples, segments, trace=True, bin_width=12)
        for k in range(4):
            self.assertEqual([w[1] for w in epoch.words[k]], list(range(2100)) * 3)
        # every band reads the reference that the band before it left for the same bin, so bins 2048 and up
        # keep stores of their own rather than those of bins 0 and up
        for _, _, _, phi, _, offset, value in epoch.updates:
            self.assertEqual(value, (phi - offset) & 0xFFFF)
        high = [u for u in epoch.updates if u[0] == 1 and u[2] >= 2048]
        self.assertEqual(len(high), 4 * 52)
        self.assertTrue(any(u[4] != u[3] for u in high))


class RingTest(unittest.TestCase):

    def test_frame_round_trip(self):
        frame = m.encode_frame(True, 3, 0x02, 0x7_1234_5678 & ((1 << 35) - 1))
        self.assertEqual(frame[0], 0x80 | 0x40 | (3 << 3))
        self.assertEqual(m.decode_frame(frame), m.Frame(True, 3, 0, 0x02, 0x7_1234_5678 & ((1 << 35) - 1)))
        with self.assertRaises(ValueError):
            m.decode_frame(bytes([0x01] * 7))

    def test_register_access(self):
        ring = m.RingModel()
        out = ring.send(m.encode_frame(True, 2, 0x02, 0xFFF_F800))
        self.assertEqual(out[0] & 7, m.RING_NODES)
        self.assertEqual(ring.bands[2]["N_BINS"], 0x800)
        self.assertEqual(ring.shadows["N_BINS_2"], 0x800)
        read = ring.send(m.encode_frame(False, m.TOP_TARGET, 0x16))
        self.assertEqual(m.decode_frame(read).data, 0x800)
        ring.send(m.encode_frame(True, m.BROADCAST, 0x01, 300))
        self.assertEqual([b["RANGE_ZERO"] for b in ring.bands], [300] * 4)
        self.assertEqual(ring.top["OFFSET1"], 300)
        self.assertEqual(m.decode_frame(ring.send(m.encode_frame(False, 0, 0x7F, 5))).data, 0)
        self.assertEqual(m.decode_frame(ring.send(m.encode_frame(False, 1, 0x33, 5))).data, 0)
        self.assertEqual(ring.send(m.encode_frame(False, 1, 0x04))[2:], [None] * 5)
        ring.send(m.encode_frame(True, m.BROADCAST, 0x7F))
        bands, top = ring.committed()
        config = m.Config.from_registers(bands, top)
        self.assertEqual(config.bands[0].range_zero, 300)
        self.assertFalse(config.live_only)
        ring.send(m.encode_frame(True, m.TOP_TARGET, 0x05, 0x7))
        self.assertEqual(m.decode_frame(ring.send(m.encode_frame(False, m.TOP_TARGET, 0x05))).data, 3)
        ring.send(m.encode_frame(True, m.TOP_TARGET, 0x7F))
        self.assertTrue(m.Config.from_registers(*ring.committed()).live_only)
        self.assertEqual(top["RANGE_ZERO_3"], 300)
        ring.reset()
        self.assertEqual(ring.top["SHOT_PERIOD"], 2064)
        self.assertEqual(ring.shadows["N_BINS_2"], 2048)


if __name__ == "__main__":
    unittest.main()
