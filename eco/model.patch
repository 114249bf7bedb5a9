diff -ruN a/model/das_model.py b/model/das_model.py
--- a/model/das_model.py
+++ b/model/das_model.py
@@ -8,9 +8,9 @@
 * ``switch_hazards(old, new, taps)`` lists what the specification leaves open at that change.
 * ``run_epoch(samples, segments, taps)`` runs one epoch from ``rst_n`` and returns an ``Epoch``:
   ``shots[k][cycle]`` (``Shot``: mark and bin0 clocks, switch, enable, dok, xok and per bin phase, dphi,
-  xphi) and ``words[k]``, the stream words of band k as (cycle, bin, out_phase). ``samples_needed``
-  gives the length of sample stream that it reads. It raises ``ModelError`` where the specification
-  leaves the outcome open.
+  xphi) and ``words[k]``, the stream words of band k as (cycle, bin, out_phase), without those that
+  ``LIVE_ONLY`` keeps out. ``samples_needed`` gives the length of sample stream that it reads. It raises
+  ``ModelError`` where the specification leaves the outcome open.
 * Unit arithmetic on numpy arrays: ``nco_sin_cos``, ``mix``, ``cic_integrate``, ``cic_comb``,
   ``comp_fir``, ``cordic``.
 * Ring frames and registers are in ``ring_model`` and re-exported here.
@@ -46,6 +46,11 @@
 WEIGHT_MAX = 255
 QUARTER_TURN = 1 << 14
 SETTLING_SHOTS = 2
+# Clocks from a word's bin time B_k + 4b (with D = 0) to the first clock in which it can leave the stream,
+# counted from the clock in which launch_strobe[0] rises for the epoch's first shot. The word may wait up to
+# SLOT_WAIT more clocks for its lane's slot, whose phase the interface leaves open.
+STREAM_DELAY = 35
+SLOT_WAIT = 3
 
 
 class ModelError(ValueError):
@@ -210,6 +215,7 @@
     shot_period: int = 2064
     offsets: tuple = (12, 24, 36)
     strobe_width: int = 8
+    live_only: bool = False
 
     @property
     def period(self):
@@ -225,7 +231,8 @@
                                  enable=bool(r["CONTROL"] & 1)) for r in band_registers)
         return cls(bands=bands, shot_period=top_registers["SHOT_PERIOD"],
                    offsets=tuple(top_registers[f"OFFSET{k}"] for k in (1, 2, 3)),
-                   strobe_width=top_registers["STROBE_WIDTH"])
+                   strobe_width=top_registers["STROBE_WIDTH"],
+                   live_only=bool(top_registers["CONTROL"] & 2))
 
 
 def bin0_clocks(config, taps=COMP_TAPS, delay=0):
@@ -461,6 +468,8 @@
     ``check_spacing`` raises when two results of one bin reach the top less than 12 clocks apart.
     ``trace`` keeps every loop update in ``Epoch.updates`` as (cycle, band, bin, phi, xphi, off, U).
     ``correction=False`` takes every W[k] as 0, which gives the estimate without the own-step correction.
+    A word of live = 0 is left out of ``words`` when ``LIVE_ONLY`` is in force in the clock in which it
+    leaves, and it raises when a set that changes the bit starts inside the word's slot wait.
     """
     samples = np.asarray(samples, dtype=np.int64)
     if len(samples) and (samples.min() < -2048 or samples.max() > 2047):
@@ -531,8 +540,14 @@
     dphi_lists = [[[0] * shot.n_bins for shot in band_shots] for band_shots in shots]
     xphi_lists = [[[0] * shot.n_bins for shot in band_shots] for band_shots in shots]
     weights = [stagger_weights(segment.config, taps) for segment in segments]
+    starts = [(clock, segments[number].config.live_only) for number, local, clock in cycles if local == 0]
+
+    def live_only_at(clock):
+        return ([False] + [value for start, value in starts if start <= clock])[-1]
+
     order = np.lexsort((bins, times))
-    for k_value, i_value, b_value in zip(bands[order].tolist(), indices[order].tolist(), bins[order].tolist()):
+    for k_value, i_value, b_value, t_value in zip(bands[order].tolist(), indices[order].tolist(),
+                                                  bins[order].tolist(), times[order].tolist()):
         shot = shots[k_value][i_value]
         phi = phase_lists[k_value][i_value][b_value]
         reference = reference_store[k_value][b_value]
@@ -558,8 +573,16 @@
             learned = (error - ((weight * dphi_signed) >> 8)) & PHASE_MASK
             signed = learned - 65536 if learned & 0x8000 else learned
             acc[k_value] = (acc[k_value] + signed) & LOOP_ACC_MASK
-        words[k_value].append((shot.cycle, b_value, (live << 16) | value))
         reference_store[(k_value + 1) % 4][b_value] = value
+        if not live:
+            leaves = t_value - delay + STREAM_DELAY
+            dropped = live_only_at(leaves)
+            if live_only_at(leaves + SLOT_WAIT) != dropped:
+                raise ModelError(f"band {k_value}, bin {b_value} of shot {shot.cycle}: LIVE_ONLY changes within "
+                                 f"the word's slot wait, clocks {leaves} to {leaves + SLOT_WAIT}")
+            if dropped:
+                continue
+        words[k_value].append((shot.cycle, b_value, (live << 16) | value))
 
     for k in range(4):
         for index, shot in enumerate(shots[k]):
@@ -572,7 +595,8 @@
 __all__ = [
     "BAND_REGISTERS", "BROADCAST", "RING_NODES", "TOP_REGISTERS", "TOP_TARGET", "Frame", "Register",
     "RingModel", "decode_frame", "encode_frame", "ring_bytes",
-    "COMP_TAPS", "MAX_BINS", "MIN_DISTANCE", "ModelError", "BandConfig", "Config", "Segment", "Shot", "Epoch",
+    "COMP_TAPS", "MAX_BINS", "MIN_DISTANCE", "STREAM_DELAY", "SLOT_WAIT", "ModelError", "BandConfig", "Config",
+    "Segment", "Shot", "Epoch",
     "bin0_clocks", "stagger_weights", "check_config", "switch_hazards", "check_tables", "coefficients", "nco_theta", "nco_sin_cos", "mix",
     "cic_integrate", "cic_comb", "cic", "comp_fir", "cordic", "run_epoch", "samples_needed", "wrap",
 ]
diff -ruN a/model/ring_model.py b/model/ring_model.py
--- a/model/ring_model.py
+++ b/model/ring_model.py
@@ -20,7 +20,7 @@
     Register("OFFSET2", 0x02, 16, "RW", 24),
     Register("OFFSET3", 0x03, 16, "RW", 36),
     Register("STROBE_WIDTH", 0x04, 8, "RW", 8),
-    Register("CONTROL", 0x05, 1, "RW", 0),
+    Register("CONTROL", 0x05, 2, "RW", 0),
     Register("STATUS", 0x06, 4, "RO", 0),
     *(Register(f"RANGE_ZERO_{k}", 0x10 + k, 16, "RO", 0) for k in range(4)),
     *(Register(f"N_BINS_{k}", 0x14 + k, 12, "RO", 2048) for k in range(4)),
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -302,6 +302,34 @@
         self.assertEqual([s.xok for s in epoch.shots[0]], [0, 1, 1, 1, 1, 1, 1])
         self.assertEqual([s.dok for s in epoch.shots[0]], [0, 0, 1, 0, 0, 1, 1])
 
+    def test_live_only(self):
+        plain = short_config(shot_period=120)
+        live_only = short_config(shot_period=120, live_only=True)
+        segments = [m.Segment(plain, 3), m.Segment(live_only, 3), m.Segment(plain, 3)]
+        samples = random_samples(segments)
+        epoch = m.run_epoch(samples, segments)
+        every = m.run_epoch(samples, [m.Segment(plain, 3), m.Segment(plain, 3), m.Segment(plain, 3)])
+        for k in range(4):
+            kept = [w for w in every.words[k] if not 3 <= w[0] < 6 or w[2] >> 16]
+            self.assertEqual(epoch.words[k], kept)
+            self.assertEqual(len(epoch.words[k]), 9 * 64 - 2 * 64)
+        self.assertEqual(epoch.acc, every.acc)
+
+    def test_live_only_within_slot_wait(self):
+        # Band 0's last word of shot 1 (not live) may leave 318 to 321 clocks into that shot, across the
+        # next launch at 320. With range zeros of 3 every word leaves 4 clocks apart from the launch, and
+        # the last ones of shot 1 leave after it, so the new value judges them.
+        plain = short_config()
+        samples = random_samples([m.Segment(plain, 4)])
+        with self.assertRaises(m.ModelError):
+            m.run_epoch(samples, [m.Segment(plain, 2), m.Segment(short_config(live_only=True), 2)])
+        bands = (m.BandConfig(n_bins=64, range_zero=3),) * 4
+        segments = [m.Segment(short_config(bands=bands), 2), m.Segment(short_config(bands=bands, live_only=True), 2)]
+        epoch = m.run_epoch(random_samples(segments), segments)
+        kept = [len([w for w in epoch.words[k] if w[0] == 1]) for k in range(4)]
+        self.assertEqual(kept, [63, 60, 57, 54])
+        self.assertEqual([len(words) for words in epoch.words], [64 + count for count in kept])
+
     def test_refused_segment(self):
         segments = [m.Segment(short_config(offsets=(12, 23, 36)), 2)]
         with self.assertRaises(m.ModelError):
@@ -444,6 +472,11 @@
         bands, top = ring.committed()
         config = m.Config.from_registers(bands, top)
         self.assertEqual(config.bands[0].range_zero, 300)
+        self.assertFalse(config.live_only)
+        ring.send(m.encode_frame(True, m.TOP_TARGET, 0x05, 0x7))
+        self.assertEqual(m.decode_frame(ring.send(m.encode_frame(False, m.TOP_TARGET, 0x05))).data, 3)
+        ring.send(m.encode_frame(True, m.TOP_TARGET, 0x7F))
+        self.assertTrue(m.Config.from_registers(*ring.committed()).live_only)
         self.assertEqual(top["RANGE_ZERO_3"], 300)
         ring.reset()
         self.assertEqual(ring.top["SHOT_PERIOD"], 2064)
